import argparse
import csv
import os
import sys

SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
BANK_SESSIONS = ["func_ss", "func_ff"]
STAGES = ["lane request register to request station", "request station to bank port register",
          "bank port register to SRAM", "SRAM to bank output register", "bank output register to group return register",
          "group return register to return station", "return station to lane data register"]
LANES = 4
BANKS = 16


def read_session(folder, name):
    path = os.path.join(folder, name + ".txt")
    if not os.path.exists(path):
        return None, [f"{name}: no result ({path} is missing)"]
    session = {"parasitics": {}, "paths": [], "banks": {}}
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
            else:
                problems.append(f"{name} line {number}: not read: {line.strip()}")
        except (IndexError, ValueError):
            problems.append(f"{name} line {number}: not read: {line.strip()}")
    for key in ("name", "sdc", "clocks", "setup", "hold", "unannotated"):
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


def format_slack(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["flat", "banks"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--sessions", nargs="+")
    parser.add_argument("--table", help="the per-bank table to write")
    args = parser.parse_args()
    if args.kind == "flat":
        args.sessions = args.sessions or SESSIONS
        failures = flat(args)
    else:
        args.sessions = args.sessions or BANK_SESSIONS
        if not args.table:
            parser.error("banks needs --table")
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
