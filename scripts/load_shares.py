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


def read_log(path):
    groups = collections.defaultdict(dict)
    order = []
    passed = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if "BENCH FAIL" in line:
            fail(f"{path}:{number}: the workload run failed: {line.strip()}")
        if line.strip() == "BENCH PASS":
            passed = True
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
    registers = [group for group in order if group not in srams]

    # each flip-flop must fall in exactly one group
    patterns = {group: name_patterns(first[group]["name"]) for group in registers}

    def place(instances, source):
        found = collections.defaultdict(list)
        unplaced = []
        for instance, master in instances.items():
            if not REGISTER_MASTER.match(master):
                continue
            key = instance.split("$")[0]
            owners = [group for group in registers if patterns[group].match(key)]
            if len(owners) > 1:
                fail(f"{instance} falls in {len(owners)} groups: {', '.join(first[group]['name'] for group in owners)}")
            if not owners:
                unplaced.append(instance)
                continue
            found[owners[0]].append(instance)
        if unplaced:
            fail(f"{len(unplaced)} flip-flops of {source} are in no group, such as {unplaced[:5]}")
        empty = [first[group]["name"] for group in registers if not found[group]]
        if empty:
            fail(f"groups without a flip-flop in {source}: {empty}")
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

    # the flip-flops' own power in sign-off's run, whose activity is one lane's
    milliwatts = collections.Counter()
    if args.instances:
        powers = read_instances(args.instances)
        placed = place({name: row[0] for name, row in powers.items()}, args.instances)
        for group, names in placed.items():
            milliwatts[group] = sum(powers[name][4] for name in names) * 1e3
        if args.netlist and any(len(placed[group]) != flops[group] for group in registers):
            fail(f"{args.netlist} and {args.instances} hold different flip-flops")

    def share(group, key):
        return 100 * sum(groups[lane][group][key] for lane in lanes) / (cycles * len(lanes))

    rows = []
    weighted = 0.0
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
                    + ([f"{milliwatts[group]:.3f}"] if args.instances else []))
        weighted += weights[group] * load
    total_bits = sum(first[group]["bits"] for group in registers)
    rule = "weighted by flip-flops" if args.netlist else "weighted by bits"
    rows.append(["total", "", f"{sum(flops.values()):,}" if args.netlist else "", f"{total_bits:,}", rule,
                 f"{weighted / sum(weights.values()):.2f}", "", "", ""]
                + ([f"{sum(milliwatts.values()):.3f}"] if args.instances else []))
    table(f"Load shares of the lane's register groups, mean of {len(lanes)} lanes over {cycles:,} cycles each",
          ["Unit", "Registers", "Flip-flops", "RTL bits", "Load condition", "Load (%)", "Lanes (%)", "Member (%)",
           "Changes (%)"] + (["Power (mW)"] if args.instances else []), rows)
    if not args.netlist:
        print("flip-flops not counted: no netlist given")
    if args.instances:
        print(f"power of each group's flip-flops from {args.instances}, whose activity is that of one lane")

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
