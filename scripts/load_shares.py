import argparse
import collections
import re
import sys
from pathlib import Path

from power_split import read_instances, table
from repair_classes import REGISTER_MASTER, ParseError, read_synthesized


def fail(message):
    sys.exit(f"load_shares: {message}")


FIELDS = ["path", "name", "rule", "bits", "members", "cycles", "loaded", "member_loads", "changes"]

UNITS = [
    (r"^u_projection\.u_weights\.", "weights"),
    (r"^u_projection\.", "projection"),
    (r"^u_reader\.", "reader"),
    (r"^u_queue\.", "queue"),
    (r"^u_pool\.", "pool"),
    (r"^u_formatter\.", "formatter"),
    (r"^u_scanner\.", "scanner"),
    (r"^u_tracker\.", "tracker"),
    (r"^[a-z_]+$", "ports"),
]
UNIT_ORDER = ["ports", "queue", "scanner", "reader", "tracker", "projection", "weights", "pool", "formatter"]


# a counter's clock and the count of each of its members, on a line after its counts
def read_members(path, number, line, groups):
    words = line.split("\t")[1:]
    if len(words) != 3:
        fail(f"{path}:{number}: line not understood: {line}")
    lane, separator, group = words[0].partition(".u_loads.")
    record = groups.get(lane, {}).get(group)
    if not separator or record is None or "clock" in record:
        fail(f"{path}:{number}: members of no counted group: {words[0]}")
    try:
        counts = [int(count) for count in words[2].split()]
    except ValueError:
        fail(f"{path}:{number}: counts not understood: {line}")
    if len(counts) != record["members"] or sum(counts) != record["member_loads"]:
        fail(f"{path}:{number}: {len(counts)} members counting {sum(counts)} loads, against {record['members']}"
             f" and {record['member_loads']} on the group's line")
    record["clock"] = words[1]
    record["counts"] = counts


def read_log(path):
    groups = collections.defaultdict(dict)
    order = []
    passed = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if "BENCH FAIL" in line:
            fail(f"{path}:{number}: the workload run failed: {line.strip()}")
        if line.strip() == "BENCH PASS":
            passed = True
        if line.startswith("MEMBERS"):
            read_members(path, number, line, groups)
            continue
        if not line.startswith("LOADS"):
            continue
        words = line.split("\t")[1:]
        if len(words) != len(FIELDS):
            fail(f"{path}:{number}: line not understood: {line}")
        record = dict(zip(FIELDS, words))
        try:
            for key in FIELDS[3:]:
                record[key] = int(record[key])
        except ValueError:
            fail(f"{path}:{number}: counts not understood: {line}")
        lane, separator, group = record["path"].partition(".u_loads.")
        if not separator:
            fail(f"{path}:{number}: counter outside a lane: {record['path']}")
        if group in groups[lane]:
            fail(f"{path}:{number}: {group} of {lane} counted twice")
        groups[lane][group] = record
        if group not in order:
            order.append(group)
    if not passed:
        fail(f"{path}: no BENCH PASS")
    if not groups:
        fail(f"{path}: no LOADS line")
    # release 1.1's counters print no member lines; where one counter does, all must
    with_members = {"clock" in record for lane in groups.values() for record in lane.values()}
    if len(with_members) != 1:
        fail(f"{path}: some groups have no MEMBERS line")
    return groups, order


# names of a group: the first names its hierarchy, and the others share it
def name_patterns(name):
    items = [item.strip() for item in name.split(",")]
    prefix = items[0].rpartition(".")[0]
    patterns = []
    for position, item in enumerate(items):
        full = item if position == 0 or not prefix else f"{prefix}.{item}"
        parts = [re.escape(part).replace(r"\*", r"\w*") + r"(\[\d+\])*" for part in full.split(".")]
        patterns.append(r"\.".join(parts))
    return re.compile("^(" + "|".join(patterns) + ")$")


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name.split(",")[0]):
            return unit
    fail(f"no unit for the group {name}")


def strip_indices(name):
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the workload run with the load counters bound in")
    parser.add_argument("--lanes", type=int, default=4, help="lanes that the run must hold")
    parser.add_argument("--netlist", help="synthesized netlist of the lane, to count each group's flip-flops")
    parser.add_argument("--instances", help="sign-off's power of each instance of the lane (instances.tsv)")
    args = parser.parse_args()

    if not Path(args.log).is_file():
        fail(f"missing input {args.log}")
    groups, order = read_log(args.log)
    lanes = sorted(groups)
    if len(lanes) != args.lanes:
        fail(f"{len(lanes)} lanes counted ({', '.join(lanes)}), not {args.lanes}")
    for lane in lanes:
        if set(groups[lane]) != set(order):
            fail(f"{lane} lacks the groups {sorted(set(order) - set(groups[lane]))}")
    cycles = {record["cycles"] for lane in lanes for record in groups[lane].values()}
    if len(cycles) != 1 or 0 in cycles:
        fail(f"the counters disagree on the cycles: {sorted(cycles)}")
    cycles = cycles.pop()

    first = {group: groups[lanes[0]][group] for group in order}
    srams = [group for group in order if first[group]["name"].endswith(".u_macro")]
    gates = [group for group in order if first[group]["name"].endswith(".u_cell")]
    registers = [group for group in order if group not in srams and group not in gates]

    # a gated group names its gates, which a gate counter must count, one member a gate
    gate_names = {strip_indices(first[group]["name"]): group for group in gates}
    for group in registers:
        clock = first[group].get("clock", "clk")
        if clock != "clk" and strip_indices(clock) + ".u_cell" not in gate_names:
            fail(f"{first[group]['name']} is behind {clock}, which no gate counter counts")

    # each flip-flop must fall in exactly one group, and each clock gate in exactly one gate counter
    patterns = {group: name_patterns(first[group]["name"]) for group in registers + gates}

    def place(instances, source):
        found = collections.defaultdict(list)
        unplaced = []
        for instance, master in instances.items():
            if not REGISTER_MASTER.match(master):
                continue
            key = instance.split("$")[0]
            candidates = gates if master.startswith("ICG") else registers
            owners = [group for group in candidates if patterns[group].match(key)]
            if len(owners) > 1:
                fail(f"{instance} falls in {len(owners)} groups: {', '.join(first[group]['name'] for group in owners)}")
            if not owners:
                unplaced.append(instance)
                continue
            found[owners[0]].append(instance)
        if unplaced:
            fail(f"{len(unplaced)} flip-flops and clock gates of {source} are in no group, such as {unplaced[:5]}")
        empty = [first[group]["name"] for group in registers + gates if not found[group]]
        if empty:
            fail(f"groups without a flip-flop or gate in {source}: {empty}")
        miscounted = [f"{first[group]['name']} ({len(found[group])} cells, {first[group]['members']} counted)"
                      for group in gates if len(found[group]) != first[group]["members"]]
        if miscounted:
            fail(f"gate counters that do not count every gate of {source}: {miscounted}")
        return found

    for path in [args.netlist, args.instances]:
        if path and not Path(path).is_file():
            fail(f"missing input {path}")
    flops = collections.Counter()
    if args.netlist:
        try:
            synthesized = read_synthesized(args.netlist)
        except ParseError as error:
            fail(str(error))
        flops.update({group: len(names) for group, names in place(synthesized, args.netlist).items()})
        # a gated group has one member for each gate that its clock names
        for group in registers:
            clock = first[group].get("clock", "clk")
            if clock == "clk":
                continue
            pattern = name_patterns(clock + ".u_cell")
            behind = [name for name, master in synthesized.items() if master.startswith("ICG") and pattern.match(name)]
            if len(behind) != first[group]["members"]:
                fail(f"{first[group]['name']}: {len(behind)} gates in {args.netlist} match {clock},"
                     f" against {first[group]['members']} counted")

    # the flip-flops' and gates' own power in sign-off's run, whose activity is one lane's
    milliwatts = collections.Counter()
    if args.instances:
        powers = read_instances(args.instances)
        placed = place({name: row[0] for name, row in powers.items()}, args.instances)
        for group, names in placed.items():
            milliwatts[group] = sum(powers[name][4] for name in names) * 1e3
        if args.netlist and any(len(placed[group]) != flops[group] for group in registers + gates):
            fail(f"{args.netlist} and {args.instances} hold different flip-flops or gates")

    def share(group, key):
        return 100 * sum(groups[lane][group][key] for lane in lanes) / (cycles * len(lanes))

    # a gated group's flip-flops take an edge in the cycles in which their gate is open, and its
    # gates each drive as many of them
    gated = bool(gates)

    def clocked(group):
        record = first[group]
        if record.get("clock", "clk") == "clk":
            return 100.0
        return share(group, "member_loads") / record["members"]

    rows = []
    weighted = 0.0
    weighted_clock = 0.0
    weights = flops if args.netlist else {group: first[group]["bits"] for group in registers}
    ordered = sorted(registers, key=lambda group: UNIT_ORDER.index(unit_of(first[group]["name"])))
    for group in ordered:
        record = first[group]
        enabled = record["rule"] != "changes"
        load = share(group, "loaded" if enabled else "changes")
        members = record["members"]
        member = (100 * sum(groups[lane][group]["member_loads"] for lane in lanes)
                  / (cycles * len(lanes) * members)) if enabled and members > 1 else None
        by_lane = [100 * groups[lane][group]["loaded" if enabled else "changes"] / cycles for lane in lanes]
        rows.append([unit_of(record["name"]), record["name"], f"{flops[group]:,}" if args.netlist else "",
                     f"{record['bits']:,}", record["rule"] if enabled else "any bit changes", f"{load:.2f}",
                     f"{min(by_lane):.2f} to {max(by_lane):.2f}", f"{member:.2f}" if member is not None else "",
                     f"{share(group, 'changes'):.2f}" if enabled else ""]
                    + ([f"{clocked(group):.2f}"] if gated else [])
                    + ([f"{milliwatts[group]:.3f}"] if args.instances else []))
        weighted += weights[group] * load
        weighted_clock += weights[group] * clocked(group)
    total_bits = sum(first[group]["bits"] for group in registers)
    rule = "weighted by flip-flops" if args.netlist else "weighted by bits"
    rows.append(["total", "", f"{sum(flops[group] for group in registers):,}" if args.netlist else "", f"{total_bits:,}",
                 rule, f"{weighted / sum(weights[group] for group in registers):.2f}", "", "", ""]
                + ([f"{weighted_clock / sum(weights[group] for group in registers):.2f}"] if gated else [])
                + ([f"{sum(milliwatts[group] for group in registers):.3f}"] if args.instances else []))
    table(f"Load shares of the lane's register groups, mean of {len(lanes)} lanes over {cycles:,} cycles each",
          ["Unit", "Registers", "Flip-flops", "RTL bits", "Load condition", "Load (%)", "Lanes (%)", "Member (%)",
           "Changes (%)"] + (["Clocked (%)"] if gated else []) + (["Power (mW)"] if args.instances else []), rows)
    if not args.netlist:
        print("flip-flops not counted: no netlist given")
    if gated:
        print("a gated group's load is the share of cycles in which any of its gates is open, its member share that"
              " of each gate, and its clocked share that of its flip-flops' clock edges (100 on the free clock)")
    if args.instances:
        print(f"power of each group's flip-flops from {args.instances}, whose activity is that of one lane")
    if gated:
        print()

    # the share of cycles in which each gate is open
    if gated:
        rows = []
        for group in gates:
            record = first[group]
            members = record["members"]
            each = [100 * sum(groups[lane][group]["counts"][member] for lane in lanes) / (cycles * len(lanes))
                    for member in range(members)]
            by_lane = [100 * groups[lane][group]["member_loads"] / (cycles * members) for lane in lanes]
            rows.append([unit_of(record["name"]), record["name"], f"{members}", record["rule"],
                         f"{share(group, 'member_loads') / members:.2f}", f"{min(each):.2f} to {max(each):.2f}",
                         f"{min(by_lane):.2f} to {max(by_lane):.2f}", f"{share(group, 'loaded'):.2f}"]
                        + ([f"{milliwatts[group]:.3f}"] if args.instances else []))
        rows.append(["total", "", f"{sum(first[group]['members'] for group in gates)}", "", "", "", "", ""]
                    + ([f"{sum(milliwatts[group] for group in gates):.3f}"] if args.instances else []))
        table(f"Open shares of the lane's clock gates, mean of {len(lanes)} lanes over {cycles:,} cycles each",
              ["Unit", "Gates", "Count", "Enable", "Open (%)", "Gates (%)", "Lanes (%)", "Any (%)"]
              + (["Power (mW)"] if args.instances else []), rows)
        print("open: the enable or the test enable is high at the edge; open (%) is the mean of the gates, gates (%)"
              " the range of the gates' own shares and any (%) the share in which any of them is open")
        if args.instances:
            print(f"power of the gate cells themselves from {args.instances}, without the clock tree behind them")
        print()

    for group in srams:
        record = first[group]
        members = record["members"]
        for lane in lanes:
            each = 100 * groups[lane][group]["member_loads"] / (cycles * members)
            any_of = 100 * groups[lane][group]["loaded"] / cycles
            print(f"{lane}: {record['name']} {record['rule']}: enabled in {each:.2f} % of cycles (mean of {members}),"
                  f" any of them in {any_of:.2f} %")
        print(f"mean of {len(lanes)} lanes: enabled in {share(group, 'member_loads') / members:.2f} % of cycles,"
              f" any of them in {share(group, 'loaded'):.2f} %")


if __name__ == "__main__":
    main()
