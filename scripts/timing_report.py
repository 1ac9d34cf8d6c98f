import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
BANK_SESSIONS = ["func_ss", "func_ff"]
STAGES = ["lane request register to request station", "request station to bank port register",
          "bank port register to SRAM", "SRAM to bank output register", "bank output register to group return register",
          "group return register to return station", "return station to lane data register"]
LANES = 4
BANKS = 16
LANE_PLACEMENTS = [("u_lane0", "R0"), ("u_lane1", "MY"), ("u_lane2", "MX"), ("u_lane3", "R180")]
PORT_GROUPS = ["lkp_", "stg_", "st_", "res_", "wgt_", "scan_", "rst_n"]


def read_session(folder, name):
    path = os.path.join(folder, name + ".txt")
    if not os.path.exists(path):
        return None, [f"{name}: no result ({path} is missing)"]
    session = {"parasitics": {}, "paths": [], "banks": {}, "ports": {}}
    problems = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "session":
                session["name"] = " ".join(words[1:])
            elif key == "sdc":
                session["sdc"] = words[1]
            elif key == "parasitics":
                session["parasitics"][words[1]] = " ".join(words[2:])
            elif key == "clocks":
                session["clocks"] = words[1]
            elif key == "unannotated":
                session["unannotated"] = int(words[1])
            elif key == "unchecked":
                session["unchecked"] = int(words[1])
            elif key in ("setup", "hold"):
                if words[1] == "none":
                    problems.append(f"{name}: no {key} path was timed")
                else:
                    session[key] = (float(words[1]), float(words[2]), int(words[3]))
            elif key == "path":
                session["paths"].append((words[1], float(words[2]), words[3], words[4]))
            elif key == "bank":
                lane, bank, edge = int(words[1]), int(words[2]), int(words[3])
                setup = None if words[5] == "none" else float(words[5])
                hold = None if words[8] == "none" else float(words[8])
                session["banks"][(lane, bank, edge)] = (setup, words[6], words[7], hold, words[9], words[10])
            elif key == "port":
                lane, group, direction, pins = words[1], words[2], words[3], int(words[4])
                setup = None if words[5] == "none" else float(words[5])
                hold = None if words[8] == "none" else float(words[8])
                session["ports"][(lane, group, direction)] = (pins, setup, words[6], words[7], hold, words[9], words[10])
            else:
                problems.append(f"{name} line {number}: not read: {line.strip()}")
        except (IndexError, ValueError):
            problems.append(f"{name} line {number}: not read: {line.strip()}")
    for key in ("name", "sdc", "clocks", "setup", "hold", "unannotated", "unchecked"):
        if key not in session:
            problems.append(f"{name}: no {key} line")
    return session, problems


def flat(args):
    failures = []
    for name in args.sessions:
        session, problems = read_session(args.results, name)
        failures += problems
        if session is None or problems:
            continue
        print(f"{session['name']}: constraints {session['sdc']}, clocks {session['clocks']}")
        for level, source in sorted(session["parasitics"].items()):
            print(f"  parasitics of {level}: {source}")
        print(f"  {session['unannotated']} drivers without parasitics (ideal clocks, constants, unloaded nets)")
        unchecked = session["unchecked"]
        verdict = "ok  " if unchecked == 0 else "FAIL"
        print(f"{verdict}  {session['name']}: {unchecked} endpoints without a check or clock pins without a clock "
              f"(see {os.path.join(args.results, name + '.txt.unchecked')})")
        if unchecked > 0:
            failures.append(f"{session['name']}: {unchecked} endpoints or clock pins untimed")
        for side in ("setup", "hold"):
            worst, total, count = session[side]
            verdict = "ok  " if worst >= 0 else "FAIL"
            print(f"{verdict}  {session['name']} {side}: worst {worst:.2f} ps, total {total:.2f} ps over {count} endpoints")
            if worst < 0:
                failures.append(f"{session['name']} {side} worst slack {worst:.2f} ps")
            for path_side, slack, start, end in session["paths"]:
                if path_side == side:
                    print(f"        {slack:8.2f}  {start} -> {end}")
    return failures


def banks(args):
    failures = []
    if not args.run.strip():
        failures.append("no run named: give the run that built the views with --run (make: TABLE_RUN=...)")
    sessions = {}
    for name in args.sessions:
        session, problems = read_session(args.results, name)
        failures += problems
        if session is not None:
            sessions[name] = session
    rows = []
    summary = {}
    for lane in range(LANES):
        for bank in range(BANKS):
            for edge in range(len(STAGES)):
                row = {"lane": lane, "bank": bank, "group": bank // 4, "edges": f"{edge}-{edge + 1}",
                       "stage": STAGES[edge]}
                for name, session in sessions.items():
                    corner = name.split("_")[1]
                    found = session["banks"].get((lane, bank, edge))
                    if found is None:
                        failures.append(f"lane {lane} bank {bank} edges {edge}-{edge + 1}: not timed in {name}")
                        continue
                    setup, setup_start, setup_end, hold, hold_start, hold_end = found
                    for side, value in (("setup", setup), ("hold", hold)):
                        row[f"{side}_{corner}_ps"] = "none" if value is None else f"{value:.2f}"
                        if value is None:
                            failures.append(f"lane {lane} bank {bank} edges {edge}-{edge + 1}: no {side} path at {corner}")
                        elif value < 0:
                            failures.append(f"lane {lane} bank {bank} edges {edge}-{edge + 1}: {side} {value:.2f} ps at {corner}")
                    if corner == "ss":
                        row["setup_start"], row["setup_end"] = setup_start, setup_end
                    if corner == "ff":
                        row["hold_start"], row["hold_end"] = hold_start, hold_end
                    worst = summary.setdefault((lane, bank), {"setup": None, "hold": None})
                    for side, value in (("setup", setup), ("hold", hold)):
                        if value is not None and (worst[side] is None or value < worst[side]):
                            worst[side] = value
                rows.append(row)

    sources = sorted({f"{level}: {text}" for session in sessions.values() for level, text in session["parasitics"].items()})
    clocks = sorted({session["clocks"] for session in sessions.values()})
    columns = ["lane", "bank", "group", "edges", "stage"]
    columns += [f"{side}_{name.split('_')[1]}_ps" for name in sessions for side in ("setup", "hold")]
    columns += ["setup_start", "setup_end", "hold_start", "hold_end"]
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w", newline="") as file:
        file.write(f"# generated by 'make bank-table' (scripts/timing_report.py banks) from flat timing of the routed "
                   f"levels of {describe_run(args.run)}\n")
        file.write(f"# flat timing of the row-store read, sessions {', '.join(sessions)}; clocks {', '.join(clocks)}\n")
        for source in sources:
            file.write(f"# parasitics {source}\n")
        writer = csv.DictWriter(file, fieldnames=columns, restval="")
        writer.writeheader()
        writer.writerows(rows)

    print(f"row-store read, worst slack of its seven stages in ps (setup / hold) from {', '.join(sessions)}")
    for source in sources:
        print(f"  parasitics {source}")
    print(f"  clocks {', '.join(clocks)}; every stage and path in {args.table}")
    print("bank  " + "  ".join(f"{'lane ' + str(lane):>15}" for lane in range(LANES)))
    for bank in range(BANKS):
        cells = []
        for lane in range(LANES):
            worst = summary.get((lane, bank), {"setup": None, "hold": None})
            cells.append(f"{format_slack(worst['setup'])} / {format_slack(worst['hold'])}".rjust(15))
        print(f"{bank:4d}  " + "  ".join(cells))
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more")
    if not failures:
        print(f"ok    every lane reaches every bank in seven cycles: all {LANES * BANKS * len(STAGES)} stages meet setup and hold")
    return failures


def read_budgets(path):
    # the sign-off configuration and the files that it includes
    clocks, ports = [], []
    files = [path]
    while files:
        with open(files.pop(0), "rb") as file:
            part = tomllib.load(file)
        included = part.get("include", [])
        files += [included] if isinstance(included, str) else included
        clocks += part.get("timing", {}).get("clock", [])
        ports += part.get("timing", {}).get("port", [])

    # budgets in ps by mode, port group and direction
    periods = {}
    for clock in clocks:
        if clock.get("name") in ("clk", "*"):
            for mode in clock.get("modes", []):
                periods.setdefault(mode, clock["period_ns"] * 1000.0)
    budgets = {}
    for port in ports:
        names = port.get("name", "*")
        names = [names] if isinstance(names, str) else names
        for mode in port.get("modes", []):
            for direction in ("input", "output"):
                if f"{direction}_pct" in port:
                    if mode not in periods:
                        raise ValueError(f"{path}: a budget in percent for mode {mode}, which has no clock period")
                    low, high = (value / 100.0 * periods[mode] for value in port[f"{direction}_pct"])
                elif f"{direction}_ns" in port:
                    low, high = (value * 1000.0 for value in port[f"{direction}_ns"])
                else:
                    continue
                for group in PORT_GROUPS:
                    if any(fnmatch.fnmatchcase(group, name) for name in names):
                        budgets.setdefault((mode, group, direction), (low, high))
    return budgets


def describe_run(run):
    match = re.fullmatch(r"([0-9a-f]{7,40})(-dirty)?", run.strip())
    if match:
        return f"commit {match.group(1)}" + (" with local changes" if match.group(2) else "")
    return run.strip()


def port_budgets(args):
    failures = []
    if not args.run.strip():
        failures.append("no run named: give the run that built the views with --run (make: TABLE_RUN=...)")
    try:
        budgets = read_budgets(args.budgets)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        failures.append(f"the budgets could not be read from {args.budgets}: {error}")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return failures
    sessions = {}
    for name in args.sessions:
        session, problems = read_session(args.results, name)
        failures += problems
        if session is not None:
            sessions[name] = session
    modes = sorted({name.split("_")[0] for name in sessions}, key=["func", "shift"].index)

    rows = []
    for group in PORT_GROUPS:
        directions = [direction for direction in ("input", "output")
                      if any((lane, group, direction) in session["ports"]
                             for session in sessions.values() for lane, _ in LANE_PLACEMENTS)]
        if not directions:
            failures.append(f"{group}: no lane pin of the group was found in any session")
        for direction in directions:
            row = {"group": group, "direction": direction}
            holds = set()
            for mode in modes:
                budget = budgets.get((mode, group, direction))
                if budget is None:
                    failures.append(f"{group} {direction}: no budget for mode {mode} in {args.budgets}")
                    continue
                row[f"budget_{mode}_ps"] = f"{budget[1]:.2f}"
                holds.add(budget[0])
            if len(holds) > 1:
                failures.append(f"{group} {direction}: the minimum budgets of the modes differ ({sorted(holds)})")
            row["budget_hold_ps"] = f"{min(holds):.2f}" if holds else ""
            pins = set()
            for name, session in sessions.items():
                for lane, placement in LANE_PLACEMENTS:
                    found = session["ports"].get((lane, group, direction))
                    where = f"{lane} ({placement}) {group} {direction} in {name}"
                    if found is None:
                        failures.append(f"{where}: no timed path (the group's pins were not reported)")
                        continue
                    count, setup, _, _, hold, _, _ = found
                    pins.add(count)
                    for side, value in (("setup", setup), ("hold", hold)):
                        row[f"{side}_{name}_{lane}_{placement}_ps"] = "none" if value is None else f"{value:.2f}"
                        if value is None:
                            failures.append(f"{where}: no timed {side} path through the group's pins")
                        elif value < 0:
                            failures.append(f"{where}: {side} slack {value:.2f} ps")
            if len(pins) > 1:
                failures.append(f"{group} {direction}: the lanes or sessions report different pin counts {sorted(pins)}")
            row["pins"] = min(pins) if pins else ""
            rows.append(row)

    columns = ["group", "direction", "pins"] + [f"budget_{mode}_ps" for mode in modes] + ["budget_hold_ps"]
    columns += [f"{side}_{name}_{lane}_{placement}_ps" for name in sessions for lane, placement in LANE_PLACEMENTS
                for side in ("setup", "hold")]
    sources = sorted({f"{level}: {text}" for session in sessions.values() for level, text in session["parasitics"].items()})
    clocks = sorted({session["clocks"] for session in sessions.values()})
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w", newline="") as file:
        file.write(f"# generated by 'make budget-table' (scripts/timing_report.py budgets) from flat timing of the routed "
                   f"levels of {describe_run(args.run)}\n")
        file.write(f"# sessions {', '.join(sessions)}; clocks {', '.join(clocks)}\n")
        for source in sources:
            file.write(f"# parasitics {source}\n")
        file.write(f"# budget: the top's share of the period ahead of a lane input or behind a lane output, from "
                   f"{args.budgets}; slack: the worst path through the group's pins of each lane\n")
        writer = csv.DictWriter(file, fieldnames=columns, restval="", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    print(f"lane port groups, worst slack in ps over the four lanes (setup / hold) from {', '.join(sessions)}")
    for source in sources:
        print(f"  parasitics {source}")
    print(f"  clocks {', '.join(clocks)}; every lane in {args.table}")
    print(f"{'group':<16}" + "".join(f"{'budget ' + mode:>14}" for mode in modes) + "".join(f"{name:>18}" for name in sessions))
    for row in rows:
        cells = [f"{row.get(f'budget_{mode}_ps', '-'):>14}" for mode in modes]
        for name in sessions:
            worst = []
            for side in ("setup", "hold"):
                values = [row[key] for key in row if key.startswith(f"{side}_{name}_")]
                timed = [float(value) for value in values if value not in ("none", "")]
                worst.append(format_slack(min(timed)) if timed and len(timed) == len(values) else "none")
            cells.append(f"{worst[0] + ' / ' + worst[1]:>18}")
        print(f"{row['group'] + ' ' + row['direction']:<16}" + "".join(cells))
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more")
    if not failures:
        print(f"ok    every port group of every lane has timed paths, and all meet setup and hold")
    return failures


def format_slack(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["flat", "banks", "budgets"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--sessions", nargs="+")
    parser.add_argument("--table", help="the per-bank or budgets table to write")
    parser.add_argument("--budgets", default="signoff/ept_lane.toml", help="the lane's sign-off configuration")
    parser.add_argument("--run", help="the run that built the views, named in the table")
    args = parser.parse_args()
    if args.kind == "flat":
        args.sessions = args.sessions or SESSIONS
        failures = flat(args)
    elif args.kind == "budgets":
        args.sessions = args.sessions or SESSIONS
        if not args.table or args.run is None:
            parser.error("budgets needs --table and --run")
        failures = port_budgets(args)
    else:
        args.sessions = args.sessions or BANK_SESSIONS
        if not args.table or args.run is None:
            parser.error("banks needs --table and --run")
        failures = banks(args)
    if args.kind == "flat":
        for failure in failures:
            print(f"FAIL  {failure}")
    print(f"{len(failures)} failed" if failures else f"{args.kind} timing check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(2)
