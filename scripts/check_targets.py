import argparse
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import BAND_PITCH, BAND_WIDTH, KIT_LEFS, PLATFORM_LEF, box_um, plain

SLVT_SHARE = 0.35
ASPECT = 1.2
IR_DROP_PCT = 3.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def note(text):
    print("note  " + text)


def load(def_file, extra_lefs):
    tech = Tech()
    for name in KIT_LEFS:
        tech.readLef(os.path.join(PLATFORM_LEF, name))
    for path in extra_lefs:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_file)
    # the block lives only as long as its design and technology
    return tech, design, design.getBlock()


def cell_counts(block):
    cells, slvt, lanes = 0, 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name == "ept_lane":
            lanes += 1
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or name.startswith(PHYSICAL):
            continue
        cells += 1
        slvt += name.endswith("_SL")
    return cells, slvt, lanes


def check_slvt(levels):
    top_cells, top_slvt, lanes = levels["ept_tile"]
    for level, (cells, slvt, _) in levels.items():
        share = slvt / cells if cells else 1.0
        check(share <= SLVT_SHARE, f"{level}: {slvt} of {cells} cells are SLVT ({100 * share:.1f}%, at most {100 * SLVT_SHARE:.0f}%)")
    lane_cells, lane_slvt, _ = levels.get("ept_lane", (0, 0, 0))
    cells = top_cells + lanes * lane_cells
    slvt = top_slvt + lanes * lane_slvt
    share = slvt / cells if cells else 1.0
    check(share <= SLVT_SHARE, f"tile: {slvt} of {cells} cells are SLVT with {lanes} lanes ({100 * share:.1f}%)")


def check_outline(block, level, judged):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    polygon = block.getDieAreaPolygon() if hasattr(block, "getDieAreaPolygon") else None
    # the polygon repeats its first point at the end
    corners = len({(point.getX(), point.getY()) for point in polygon.getPoints()}) if polygon is not None else 4
    text = f"{level}: outline {width:.3f} by {height:.3f} um, aspect {aspect:.3f}:1"
    if judged:
        check(corners == 4 and aspect <= ASPECT, text + f" (at most {ASPECT}:1), rectangular ({corners} corners)")
    else:
        note(text + ", not held to the tile's limit")


def bands_of(die):
    bands, left = [], die[0]
    while left < die[2] - 1e-6:
        bands.append((left, min(left + BAND_WIDTH, die[2])))
        left += BAND_PITCH
    return bands


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, piece = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getTopLayer().getName(), via.getBottomLayer().getName()} if via else set()
            else:
                layers = {shape.getTechLayer().getName()}
            yield layers, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def check_band_wires(block):
    # signal wires and vias only, since the floorplan check covers the straps
    die = box_um(block, block.getDieArea())
    bands = bands_of(die)
    units = block.getDbUnitsPerMicron()
    routed, shapes_on_m7, intruders = 0, 0, set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        for layers, box in wire_shapes(net.getWire()):
            if "M7" not in layers:
                continue
            shapes_on_m7 += 1
            left_edge, right_edge = box[0] / units, box[2] / units
            if any(left_edge < right - 1e-6 and right_edge > left + 1e-6 for left, right in bands):
                intruders.add(plain(net.getName()))
    if routed == 0:
        note("ept_tile: the database has no routed signal wire, so the reserved M7 bands are checked for straps alone")
    check(not intruders, f"ept_tile: no signal wire or via of {routed} routed nets ({shapes_on_m7} shapes on M7) "
          f"in the {len(bands)} reserved M7 bands" + (f" ({len(intruders)} nets, such as {sorted(intruders)[0]})" if intruders else ""))


def ir_drops(path):
    report = json.load(open(path))
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise ValueError(f"{path} has no ir check")
    ir = report["checks"]["ir"]
    # open is a failure that signoff/pending lists, and still gives its figures
    if ir.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"{path}: the ir check ended as {ir.get('status')}")
    drops = {}
    for item in ir.get("items", []):
        rail = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if rail and value:
            drops[rail.group(1)] = float(value.group(1))
    if not drops:
        figure = ir.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
        value = figure.get("value") if isinstance(figure, dict) else figure
        if value is None:
            raise ValueError(f"{path}: the ir check gives no drop")
        drops["worst rail"] = float(value)
    return drops


def check_ir(reports):
    found = {}
    for level, path in reports.items():
        try:
            found[level] = ir_drops(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            check(False, f"{level}: static IR drop read from {path}: {error}")
    if len(found) != 2:
        return
    top, lane = found["ept_tile"], found["ept_lane"]
    rails = sorted(set(top) & set(lane)) or ["worst rail"]
    for rail in rails:
        top_drop = top.get(rail, max(top.values()))
        lane_drop = lane.get(rail, max(lane.values()))
        total = top_drop + lane_drop
        check(total <= IR_DROP_PCT, f"{rail}: static IR drop {top_drop:.2f}% at the top and {lane_drop:.2f}% in the lane "
              f"add to {total:.2f}% (at most {IR_DROP_PCT}%)")


def check_clock_slew(sdc_files):
    limited = []
    for path in sdc_files:
        for number, line in enumerate(open(path), 1):
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                limited.append(f"{path}:{number}")
    if limited:
        check(False, f"the constraints limit clock-path slew ({limited[0]}), and this check does not measure it yet")
    else:
        note(f"clock-pin slew not measured: none of {len(sdc_files)} constraint files sets max_transition on clock paths")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lane-def")
    parser.add_argument("--lane-lef")
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    levels = {}
    if args.lane_def:
        lane_tech, lane_design, lane = load(args.lane_def, [])
        levels["ept_lane"] = cell_counts(lane)
        check_outline(lane, "ept_lane", judged=False)
    tile_tech, tile_design, tile = load(args.tile_def, [args.lane_lef] if args.lane_lef else [])
    levels["ept_tile"] = cell_counts(tile)
    check_outline(tile, "ept_tile", judged=True)
    check_slvt(levels)
    check_band_wires(tile)
    check_ir({"ept_tile": args.tile_report, "ept_lane": args.lane_report})
    check_clock_slew(args.sdc)
    print(f"{len(failures)} failed" if failures else "target check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  the check could not run: {error!r}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
