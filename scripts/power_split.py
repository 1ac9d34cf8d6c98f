import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    sys.exit(f"power_split: {message}")


def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    rows = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            fail(f"{path}: header not understood: {first}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: power not understood: {line.strip()}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_cells(path):
    header = "instance\tmaster\tgroup\torigin\tkind\tunit\tarea_um2\tstage\tlaunch\tcapture"
    cells = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            fail(f"{path}: header not understood: {first}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            cells[fields[0]] = dict(zip(header.split("\t"), fields))
    if not cells:
        fail(f"{path}: no cell")
    return cells


# pin activity as the sign-off's annotation gives it: transitions per second and the share of
# time high
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("set "):
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: activity line not understood: {line}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity not understood: {line}")
        elif line.startswith("foreach ") or not activity:
            # the annotation procedure that follows the table
            if not line.startswith("foreach "):
                fail(f"{path}:{number}: line not understood: {line}")
            break
        else:
            fail(f"{path}:{number}: line not understood: {line}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def liberty_block(text, opening):
    start = text.find(opening)
    if start < 0:
        return None
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    return None


# energy of one clock edge at the macro's clock pin, in joules
def clock_edge_energy(path, pin):
    text = Path(path).read_text()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([0-9.]+)(\w+)"?', text)
    if not capacitance or not voltage:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = float(capacitance.group(1)) * {"pf": 1e-12, "ff": 1e-15}[capacitance.group(2).lower()]
    volts = float(voltage.group(1)) * {"V": 1.0, "mV": 1e-3}[voltage.group(2)]
    block = liberty_block(text, f"pin({pin})")
    if block is None:
        fail(f"{path}: no pin({pin})")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        table = liberty_block(block, edge)
        if table is None:
            fail(f"{path}: pin({pin}) has no {edge}")
        values = re.search(r'values\s*\(\s*"([^"]+)"\s*\)', table)
        if not values:
            fail(f"{path}: pin({pin}) {edge} values not understood")
        numbers = {float(value) for value in values.group(1).split(",")}
        if len(numbers) != 1:
            fail(f"{path}: pin({pin}) {edge} depends on the slew ({sorted(numbers)}), which this script does not read")
        energies[edge] = numbers.pop() * farads * volts * volts
    return energies


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).rjust(width) if re.fullmatch(r"[-0-9.,%]+", str(text)) else str(text).ljust(width)
                        for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


# what differs between the levels: the SRAMs' groups, the rows and the columns
LEVELS = {
    "ept_tile": {
        "name": "the top",
        "sram_group": lambda cell: "reorder SRAMs" if cell["unit"] == "reorder SRAMs" else "row store SRAMs",
        "sram_kinds": [("Liberty", "Liberty"), ("assumed per macro", "assumed per macro")],
        "kinds": ["lanes", "row store SRAMs, Liberty", "row store SRAMs, assumed per macro", "reorder SRAMs, Liberty",
                  "reorder SRAMs, assumed per macro", "clock tree", "clock gates", "registers", "combinational logic",
                  "added, path buffers", "added, hold padding", "added, remapped logic"],
        "units": ["front end", "memory interface", "stager", "request stations", "bank groups", "return stations",
                  "result buffers", "scheduler", "reorder SRAMs", "output queue", "stations", "port buffer",
                  "register block", "resets", "lanes' ports", "scan", "top ports", "clock tree", "tie cells", "lanes"],
        "columns": ["registers", "logic", "added cells", "clock gates", "clock tree", "SRAMs", "lanes"],
        "valid": "bag_valid",
    },
    "ept_lane": {
        "name": "the lane",
        "sram_group": lambda cell: "weight SRAMs",
        "sram_kinds": [("clock pin in enabled cycles", "clock pin, enabled cycles"),
                       ("clock pin in idle cycles", "clock pin, idle cycles"),
                       ("other Liberty power", "other Liberty power"), ("assumed per macro", "assumed per macro")],
        "kinds": ["weight SRAMs, clock pin in enabled cycles", "weight SRAMs, clock pin in idle cycles",
                  "weight SRAMs, other Liberty power", "weight SRAMs, assumed per macro", "clock tree", "clock gates",
                  "registers", "combinational logic", "added, path buffers", "added, hold padding",
                  "added, remapped logic"],
        "units": ["ports", "queue", "scanner", "reader", "tracker", "projection", "weights", "pool", "formatter", "scan",
                  "pins", "clock tree", "tie cells"],
        "columns": ["registers", "logic", "added cells", "clock gates", "clock tree", "SRAMs"],
        "valid": "res_valid",
    },
}

# kinds and columns that only some layouts hold, printed where present
OPTIONAL_KINDS = {"clock gates"}
OPTIONAL_COLUMNS = {"clock gates"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power of each instance (instances.tsv)")
    parser.add_argument("--report", required=True, help="sign-off's report of the level (report.json)")
    parser.add_argument("--block-report", default=[], action="append",
                        help="NAME=report.json of a hardened block that the top counts at its own run's power")
    parser.add_argument("--limits", required=True, help="the level's limits, with [power] macro_mw")
    parser.add_argument("--cells", required=True, help="cell table written by repair_classes.py --cells-out")
    parser.add_argument("--activity", required=True, help="sign-off's activity annotation of the workload")
    parser.add_argument("--sram-liberty", required=True, help="Liberty of the SRAM macro")
    parser.add_argument("--sram", default="fakeram_256x128", help="SRAM macro name")
    args = parser.parse_args()

    block_reports = {}
    for item in args.block_report:
        name, _, path = item.partition("=")
        if not name or not path:
            fail(f"--block-report wants NAME=report.json, not {item}")
        block_reports[name] = path
    for path in [args.instances, args.report, args.limits, args.cells, args.activity, args.sram_liberty,
                 *block_reports.values()]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    instances = read_instances(args.instances)
    cells = read_cells(args.cells)
    activity = read_activity(args.activity)
    edges = clock_edge_energy(args.sram_liberty, "clk")
    report = json.loads(Path(args.report).read_text())
    level = LEVELS.get(report.get("top"))
    if level is None:
        fail(f"{args.report}: top {report.get('top')} is neither of {sorted(LEVELS)}")
    figures = report.get("figures", {})
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    if any(key not in figures for key in needed):
        fail(f"{args.report}: figures {needed} not all present")
    block_power = {}
    for name, path in block_reports.items():
        block_figures = json.loads(Path(path).read_text()).get("figures", {})
        if "power_mw" not in block_figures:
            fail(f"{path}: no power_mw")
        block_power[name] = block_figures["power_mw"]
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw", {})

    # every placed cell of the layout must have its power, and every powered instance its cell
    powered = {name for name, row in instances.items() if not row[0].startswith(("FILLER", "TAPCELL"))}
    if powered != set(cells):
        only_power = sorted(powered - set(cells))[:5]
        only_cells = sorted(set(cells) - powered)[:5]
        fail(f"instances and cells differ: {len(powered - set(cells))} only in the power table (such as {only_power}),"
             f" {len(set(cells) - powered)} only in the cell table (such as {only_cells})")
    unpowered = sum(row[4] for name, row in instances.items() if name not in powered)
    if unpowered != 0:
        fail(f"fill and tap cells draw {unpowered} W")

    # the clock port's activity gives the cycles; its transitions are two a cycle
    if "clk" not in activity:
        fail(f"{args.activity}: no activity for the clk port")
    frequency = activity["clk"][0] / 2
    if frequency <= 0:
        fail(f"{args.activity}: the clk port does not toggle")
    cycle_energy = edges["rise_power"] + edges["fall_power"]

    # SRAM clock edges: the Liberty charges the clock pin on every edge it gets, enabled or not. The
    # enabled cycles take one cycle's energy each, and whatever the pin gets beyond them is idle
    # clocking, which a gate in front of the macro removes.
    def sram_parts(name):
        master, internal, switching, leakage, power = instances[name]
        clock = activity.get(name + ".clk")
        enable = activity.get(name + ".ce_in")
        if clock is None or enable is None:
            fail(f"no activity for {name} clk or ce_in")
        pin_cycles = clock[0] / 2
        clock_pin = cycle_energy * pin_cycles * 1e3
        duty = enable[1]
        enabled = cycle_energy * frequency * duty * 1e3
        idle = max(0.0, clock_pin - enabled)
        return {
            "duty": duty,
            "pin cycles": pin_cycles / frequency,
            "clock pin": clock_pin,
            "clock pin, enabled cycles": enabled,
            "clock pin, idle cycles": idle,
            "other internal and switching": (internal + switching) * 1e3 - enabled - idle,
            "leakage": leakage * 1e3,
            "assumed per macro": macro_mw.get(master, 0.0),
            "Liberty": power * 1e3,
            "other Liberty power": power * 1e3 - enabled - idle,
        }

    # kind of every instance
    milliwatts = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    srams = {}
    blocks = collections.Counter()
    for name in powered:
        cell = cells[name]
        master = instances[name][0]
        power = instances[name][4] * 1e3
        if cell["group"] == "macro" and master in block_power:
            if power != 0:
                fail(f"{name}: {master} has {power} mW in the table and its own run's figure too")
            blocks[master] += 1
            milliwatts["lanes"] += block_power[master]
            by_unit["lanes"]["lanes"] += block_power[master]
            continue
        if master == args.sram:
            srams[name] = sram_parts(name)
            kind = level["sram_group"](cell)
            for label, key in level["sram_kinds"]:
                milliwatts[f"{kind}, {label}"] += srams[name][key]
            by_unit[cell["unit"]]["SRAMs"] += power + srams[name]["assumed per macro"]
            continue
        if cell["group"] == "macro":
            fail(f"{name}: macro {master} has no figure")
        if cell["kind"] == "clock tree":
            kind = "clock tree"
            column = "clock tree"
        elif cell["group"] == "register" and master.startswith("ICG"):
            kind = "clock gates"
            column = "clock gates"
        elif cell["group"] == "register":
            kind = "registers"
            column = "registers"
        elif cell["origin"] == "added" and cell["kind"] != "tie cells":
            kind = "added, hold padding" if cell["kind"] == "hold padding" else (
                "added, remapped logic" if cell["group"] == "logic" else "added, path buffers")
            column = "added cells"
        else:
            kind = "combinational logic"
            column = "logic"
        milliwatts[kind] += power
        by_unit[cell["unit"]][column] += power

    total = sum(milliwatts.values())
    order = [kind for kind in level["kinds"] if kind not in OPTIONAL_KINDS or kind in milliwatts]
    if set(milliwatts) - set(order):
        fail(f"kinds without a row: {sorted(set(milliwatts) - set(order))}")
    lane_note = ", ".join(f"{count} x {block_power[name]:.2f} mW" for name, count in blocks.items())
    rows = []
    for kind in order:
        label = f"{kind} ({lane_note})" if kind == "lanes" else kind
        rows.append([label, f"{milliwatts[kind]:.2f}", f"{100 * milliwatts[kind] / total:.1f}"])
    rows.append(["total", f"{total:.2f}", "100.0"])
    table(f"Power of {level['name']} by kind", ["Kind", "Power (mW)", "Share (%)"], rows)

    # the sign-off's own groups, from the same rows; it counts clock gates as clock power
    added_power = milliwatts["added, path buffers"] + milliwatts["added, hold padding"] + milliwatts["added, remapped logic"]
    sram_power = sum(value for kind, value in milliwatts.items() if "SRAMs" in kind)
    checks = [
        ("power_mw", total),
        ("clock_power_mw", milliwatts["clock tree"] + milliwatts["clock gates"]),
        ("sequential_power_mw", milliwatts["registers"]),
        ("combinational_power_mw", milliwatts["combinational logic"] + added_power),
        ("macro_power_mw", milliwatts["lanes"] + sram_power),
    ]
    rows = []
    mismatch = []
    for key, value in checks:
        rows.append([key, f"{figures[key]:.3f}", f"{value:.3f}"])
        if abs(figures[key] - value) > 0.005:
            mismatch.append(key)
    table("Sign-off's figures against this split", ["Figure", "Report (mW)", "Here (mW)"], rows)
    if mismatch:
        fail(f"the split does not add up to the report's {', '.join(mismatch)}")

    # by unit
    units = level["units"]
    if set(by_unit) - set(units):
        fail(f"units without a row: {sorted(set(by_unit) - set(units))}")
    columns = [column for column in level["columns"]
               if column not in OPTIONAL_COLUMNS or any(by_unit[unit][column] for unit in by_unit)]
    rows = []
    for unit in units:
        if unit not in by_unit:
            continue
        values = by_unit[unit]
        rows.append([unit] + [f"{values[column]:.2f}" if values[column] else "" for column in columns]
                    + [f"{sum(values.values()):.2f}"])
    rows.append(["total"] + [f"{sum(by_unit[unit][column] for unit in by_unit):.2f}" for column in columns]
                + [f"{total:.2f}"])
    table(f"Power of {level['name']} by unit (mW)", ["Unit", *columns, "Total"], rows)

    # SRAMs in enabled and idle cycles
    summary = collections.defaultdict(collections.Counter)
    for name in sorted(srams):
        totals = summary[level["sram_group"](cells[name])]
        totals["macros"] += 1
        for key in ["duty", "pin cycles", "clock pin", "clock pin, enabled cycles", "clock pin, idle cycles",
                    "other internal and switching", "leakage", "assumed per macro", "Liberty"]:
            totals[key] += srams[name][key]
    keys = ["clock pin, enabled cycles", "clock pin, idle cycles", "other internal and switching", "leakage",
            "assumed per macro"]
    rows = []
    for group, totals in summary.items():
        rows.append([group, str(totals["macros"]), f"{100 * totals['duty'] / totals['macros']:.2f}",
                     f"{100 * totals['pin cycles'] / totals['macros']:.2f}"]
                    + [f"{totals[key]:.2f}" for key in keys]
                    + [f"{totals['Liberty'] + totals['assumed per macro']:.2f}"])
    table(f"SRAMs of {level['name']}: clock-pin power in enabled and idle cycles (mW)",
          ["SRAMs", "Macros", "Enabled (%)", "Pin edges (%)", *keys, "Total"], rows)
    print(f"clock pin energy per cycle: {cycle_energy * 1e12:.3f} pJ (rise and fall)")
    print(f"enabled cycles: energy per cycle x {frequency / 1e6:.1f} MHz (clk port) x the enable's duty; idle cycles: the"
          f" pin's clock power at its own edge rate less that, never below zero; pin edges: the pin's clock cycles"
          f" against clk's")
    for name in sorted(srams):
        short = srams[name]["clock pin, enabled cycles"] - srams[name]["clock pin"]
        if short > 0.005:
            print(f"{name}: the clock pin gets {short:.2f} mW less than its enabled cycles take, so its idle cycles"
                  f" count as zero and its other power as {srams[name]['other Liberty power']:.2f} mW")
    idle = sum(totals["clock pin, idle cycles"] for totals in summary.values())
    whole = sum(totals["Liberty"] + totals["assumed per macro"] for totals in summary.values())
    print(f"clock pin in idle cycles: {idle:.2f} mW of {level['name']} SRAMs' {whole:.2f} mW")
    valid = level["valid"]
    print(f"clk runs at {frequency / 1e6:.1f} MHz in the workload; {valid} is high {100 * activity[valid][1]:.2f} % of the time"
          if valid in activity else f"clk runs at {frequency / 1e6:.1f} MHz in the workload; no activity for {valid}")


if __name__ == "__main__":
    main()
