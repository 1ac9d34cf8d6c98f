import argparse
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
LANE_LEF = "build/ept_lane/ept_lane.lef"

ROW = 0.27
SITE = 0.054
SRAM = "fakeram_256x128"
CHANNEL = 12.0

# lane
LANE_UTILIZATION = 0.64
LANE_UTILIZATION_TOLERANCE = 0.015
# the outline frozen at the RTL freeze of release 1.0, its cells and macros at 64% utilization
LANE_ROWS = 564
LANE_OUTLINE = (189.0, 152.28)
LANE_TOP_LAYER = "M6"
LANE_PIN_REACH = 60.0
LANE_STORE_PORTS = ("st_", "stg_")
LANE_CHAINS = {"clk": list(range(8))}

# tile
TILE_TOP_LAYER = "M7"
TILE_SUPPLY_LAYERS = ("M8", "M9")
LANE_ORIENTATIONS = {"u_lane0": ("R0", "west", "north"), "u_lane1": ("MY", "east", "north"),
                     "u_lane2": ("MX", "west", "south"), "u_lane3": ("R180", "east", "south")}
GROUP_ARMS = {0: "north", 1: "east", 2: "south", 3: "west"}
PLAIN_CHANNEL = 12.0
BAND_WIDTH = 4.096
BAND_PITCH = 12.288
RESERVED_SHARE = 1.0 / 3.0
TILE_PIN_EDGES = {"req_": "west", "bag_": "west", "clk": "west", "clk_reg": "west", "rst_n": "west",
                  "rst_reg_n": "west", "mem_": "south", "reg_": "north", "scan_": "north"}
TILE_CHAINS = {"clk": [32, 33, 34, 35], "clk_reg": [36]}
# the registers at either end of the lanes' chains, which stay plain flops, one each a chain
TILE_PLAIN_FLOPS = (r"^lane_scan_(in|out_q)\[\d+\]", 64)
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def settings(level):
    found = {}
    with open(f"flow/{level}/setup.tcl") as file:
        for line in file:
            match = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def load(level, def_file):
    # the block lives only as long as its design and technology
    global tech, design
    tech = Tech()
    for name in KIT_LEFS:
        tech.readLef(os.path.join(PLATFORM_LEF, name))
    if level == "ept_tile":
        tech.readLef(LANE_LEF)
    design = Design(tech)
    design.readDef(def_file)
    return design.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def plain(name):
    return name.replace("\\", "")


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_outline(block, level):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    rows = height / ROW
    check(on_grid(height, ROW) and round(rows) % 2 == 0,
          f"{level}: height {height:.3f} um is an even number of {ROW} um rows ({rows:.2f})")
    check(on_grid(width, SITE), f"{level}: width {width:.3f} um is a whole number of {SITE} um sites")
    check(die == core, f"{level}: the core fills the die")
    return die


def check_utilization(block, die, level):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = (die[2] - die[0]) * (die[3] - die[1])
    share = area / core
    check(share <= LANE_UTILIZATION + LANE_UTILIZATION_TOLERANCE,
          f"{level}: utilization {100 * share:.1f}% of cells, taps and macros is at most "
          f"{100 * LANE_UTILIZATION_TOLERANCE:.1f} points over the {100 * LANE_UTILIZATION:.0f}% of the frozen outline")
    outline = (die[2] - die[0], die[3] - die[1])
    check(all(abs(have - frozen) < 1e-3 for have, frozen in zip(outline, LANE_OUTLINE)),
          f"{level}: outline {outline[0]:.3f} by {outline[1]:.3f} um is the frozen "
          f"{LANE_OUTLINE[0]:.3f} by {LANE_OUTLINE[1]:.3f} um")


def srams(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM),
                  key=lambda inst: plain(inst.getName()))


def check_pairs(block, macros, label):
    # a pair is the two banks of one name stem, the lower one mirrored so that the pin edges face
    check(len(macros) % 2 == 0 and len(macros) > 0, f"{label}: {len(macros)} SRAMs form pairs")
    for lower, upper in zip(macros[0::2], macros[1::2]):
        a, b = box_um(block, lower.getBBox()), box_um(block, upper.getBBox())
        standing = (a[3] - a[1]) > (a[2] - a[0]) and (b[3] - b[1]) > (b[2] - b[0])
        facing = lower.getOrient() in ("MY", "R180") and upper.getOrient() in ("R0", "MX")
        gap = b[0] - a[2]
        check(standing and facing and abs(gap - CHANNEL) < 0.06 and abs(a[1] - b[1]) < 1e-6,
              f"{label}: {plain(lower.getName())} ({lower.getOrient()}) and {plain(upper.getName())} "
              f"({upper.getOrient()}) stand as a mirrored pair, pin edges facing a {gap:.2f} um channel")


def check_keepouts(block, halo, label):
    macros = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    crowded = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for macro in macros:
            if (box[0] < macro[2] + halo - 1e-6 and box[2] > macro[0] - halo + 1e-6 and
                    box[1] < macro[3] + halo - 1e-6 and box[3] > macro[1] - halo + 1e-6):
                crowded.append(plain(inst.getName()))
                break
    check(not crowded, f"{label}: no standard cell within {halo} um of a macro"
          + (f" ({len(crowded)}, such as {crowded[0]})" if crowded else ""))


def pin_boxes(block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                yield bterm.getName(), box.getTechLayer().getName(), box_um(block, box)


def edge_of(box, die):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), x, y


def check_lane_pins(block, die, wanted):
    corner = (die[2], die[1])
    stray, layers, store, other = [], set(), [], []
    for name, layer, box in pin_boxes(block):
        edge, x, y = edge_of(box, die)
        reach = math.hypot(x - corner[0], y - corner[1])
        if edge not in ("east", "south") or reach > LANE_PIN_REACH + 1e-6:
            stray.append(name)
        layers.add(layer)
        (store if name.startswith(LANE_STORE_PORTS) else other).append(reach)
    check(not stray, f"ept_lane: every signal pin lies on the east or south edge within {LANE_PIN_REACH} um "
          f"of the inner corner" + (f" ({len(stray)} do not, such as {stray[0]})" if stray else ""))
    check(store and other and max(store) <= min(other) + 1e-6,
          "ept_lane: the row store's pins lie nearest the inner corner"
          + (f" (store up to {max(store):.1f} um, others from {min(other):.1f} um)" if store and other else ""))
    check(layers <= {wanted["pin_layer_horizontal"], wanted["pin_layer_vertical"]},
          f"ept_lane: signal pins on {sorted(layers)}")


def check_supply_pins(block, layer, label):
    found = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                found.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    check(layer in found, f"{label}: supply pins on {layer} (found {sorted(found)})")


def check_layers(block, wanted, top, label):
    low, high = wanted["signal_layers"].split("-")
    check(layer_index(high) <= layer_index(top), f"{label}: signal routing set to {low}-{high}, at most {top}")
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, piece = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if not shape.isVia() and layer_index(shape.getTechLayer().getName()) > layer_index(top):
                    above.add(net.getName())
    check(not above, f"{label}: no signal wire above {top}")


def check_lane_supply(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        layers.add(wire.getTechLayer().getName())
    check(layers and max(layer_index(layer) for layer in layers) <= layer_index(LANE_TOP_LAYER),
          f"ept_lane: supply straps on {sorted(layers)}, none above {LANE_TOP_LAYER}")


def buffer_like(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    inputs = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
    outputs = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def loads_through_buffers(net, wanted_pin):
    found, ports, seen, queue = [], [], set(), [net]
    while queue:
        current = queue.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == wanted_pin and inst.getMaster().getName().startswith("SDFH"):
                found.append(inst)
            elif buffer_like(inst):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        queue.append(out.getNet())
    return found, ports


def source_port(net, through_gates=False):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        if through_gates and driver.getMaster().getName().startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
            continue
        if not buffer_like(driver):
            return None
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def drives_sram(gate):
    net = gate.findITerm("GCLK").getNet()
    return net is not None and any(iterm.getInst().getMaster().getName() == SRAM for iterm in net.getITerms())


def check_chains(block, chains, excluded, label, plain_registers=(None, 0)):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain_flops = [inst.getName().replace("\\", "") for inst in block.getInsts()
                   if re.match(r"DFFHQN", inst.getMaster().getName())]
    pattern, wanted = plain_registers
    allowed = [name for name in plain_flops if pattern and re.match(pattern, name)]
    left = [name for name in plain_flops if name not in allowed]
    check(scan_flops and not left,
          f"{label}: {len(scan_flops)} scan flops, {len(left)} flops left without a scan twin")
    if pattern:
        check(len(allowed) == wanted,
              f"{label}: {len(allowed)} plain registers at the ends of the lanes' chains ({wanted} wanted)")
    visited = set()
    for clock, ports in chains.items():
        for port in ports:
            scan_in = block.findBTerm(f"scan_in[{port}]")
            if scan_in is None or scan_in.getNet() is None:
                check(False, f"{label}: chain {port} has its scan_in port")
                continue
            members, ends, net = [], [], scan_in.getNet()
            while True:
                found, ports_reached = loads_through_buffers(net, "SI")
                scan_outs = [name for name in ports_reached if name.startswith("scan_out")]
                if scan_outs or len(found) != 1:
                    ends = scan_outs if not found else scan_outs + ["a fork"]
                    break
                flop = found[0]
                if flop.getName() in visited or flop.getName() in {m.getName() for m in members[-1:]}:
                    break
                members.append(flop)
                visited.add(flop.getName())
                net = flop.findITerm("QN").getNet()
                if net is None:
                    break
            closed = ends == [f"scan_out[{port}]"] and members
            check(closed, f"{label}: chain {port} runs from scan_in[{port}] through {len(members)} flops "
                  f"to {ends[0] if ends else 'nothing'}")
            if not members:
                continue
            clocks = {source_port(flop.findITerm("CLK").getNet(), through_gates=True) for flop in members}
            check(clocks == {clock}, f"{label}: chain {port} holds flops of {clock} alone (found {sorted(map(str, clocks))})")
            last = plain(members[-1].getName())
            check(not any(re.search(pattern, last) for pattern in excluded),
                  f"{label}: chain {port} does not end on a synchronizer's first stage ({last})")
    missing = scan_flops - visited
    check(not missing, f"{label}: every scan flop is on a chain"
          + (f" ({len(missing)} are not, such as {plain(sorted(missing)[0])})" if missing else ""))
    enables = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
               and source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    check(not enables, f"{label}: every scan enable is fed from scan_en through buffers"
          + (f" ({len(enables)} are not)" if enables else ""))
    # a gate before registers opens for every shift edge; the SRAMs' gates keep a tied-low test enable
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")
             and not drives_sram(inst)]
    closed = [inst for inst in gates if source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    check(not closed, f"{label}: each of the {len(gates)} clock gates before registers takes scan_en as its "
          "test enable" + (f" ({len(closed)} do not, such as {plain(closed[0].getName())})" if closed else ""))


def check_lane(block, wanted, chains):
    die = check_outline(block, "ept_lane")
    check_utilization(block, die, "ept_lane")
    check(abs(float(wanted["utilization"]) - LANE_UTILIZATION) < 1e-9 and int(wanted["lane_rows"]) == LANE_ROWS,
          f"ept_lane: the flow keeps the outline of {wanted['lane_rows']} rows frozen at "
          f"{wanted['utilization']} utilization")
    weights = srams(block)
    check(len(weights) == 4, f"ept_lane: four weight SRAMs ({len(weights)})")
    check_pairs(block, weights, "ept_lane")
    north = all(abs(box_um(block, inst.getBBox())[3] - die[3]) < 1.0 for inst in weights)
    check(north, "ept_lane: the weight SRAMs stand along the outer north edge")
    check_keepouts(block, float(wanted["macro_halo"]), "ept_lane")
    check_lane_pins(block, die, wanted)
    check_supply_pins(block, wanted["supply_pin_layer"], "ept_lane")
    check_layers(block, wanted, LANE_TOP_LAYER, "ept_lane")
    check_lane_supply(block)
    if chains:
        check_chains(block, LANE_CHAINS, [], "ept_lane")


def regions(block, die):
    lanes = {name: box_um(block, block.findInst(name).getBBox()) for name in LANE_ORIENTATIONS
             if block.findInst(name) is not None}
    west_end = max(lanes["u_lane0"][2], lanes["u_lane2"][2])
    east_start = min(lanes["u_lane1"][0], lanes["u_lane3"][0])
    south_end = max(lanes["u_lane2"][3], lanes["u_lane3"][3])
    north_start = min(lanes["u_lane0"][1], lanes["u_lane1"][1])
    return {
        "north": (west_end, north_start, east_start, die[3]),
        "south": (west_end, die[1], east_start, south_end),
        "west": (die[0], south_end, west_end, north_start),
        "east": (east_start, south_end, die[2], north_start),
        "centre": (west_end, south_end, east_start, north_start),
    }


def inside(box, region, margin=1e-6):
    return (box[0] >= region[0] - margin and box[2] <= region[2] + margin and
            box[1] >= region[1] - margin and box[3] <= region[3] + margin)


def check_tile_lanes(block, die):
    lanes = {}
    for name, (orientation, side, end) in LANE_ORIENTATIONS.items():
        inst = block.findInst(name)
        check(inst is not None and inst.getMaster().getName() == "ept_lane", f"ept_tile: {name} is a lane")
        if inst is None:
            return None
        box = box_um(block, inst.getBBox())
        lanes[name] = box
        x = box[0] if side == "west" else box[2]
        y = box[1] if end == "south" else box[3]
        corner_x = die[0] if side == "west" else die[2]
        corner_y = die[1] if end == "south" else die[3]
        check(inst.getOrient() == orientation and abs(x - corner_x) < 1e-6 and abs(y - corner_y) < 1e-6,
              f"ept_tile: {name} at the {end}-{side} corner in {inst.getOrient()} ({orientation} wanted)")
        check(on_grid(box[0] - die[0], SITE) and on_grid(box[1] - die[1], 2 * ROW),
              f"ept_tile: {name} on the site grid and on an even row")
    return lanes


def check_gaps(block, area):
    cells = [box_um(block, inst.getBBox()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()
             and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP")]
    for arm in ("north", "south", "west", "east"):
        region = area[arm]
        gap = region[2] - region[0] if arm in ("north", "south") else region[3] - region[1]
        held = sum(1 for box in cells if inside(box, region))
        check(gap <= PLAIN_CHANNEL or held > 0,
              f"ept_tile: the {gap:.1f} um gap between lanes in the {arm} arm holds {held} top cells")


def check_tile_macros(block, area):
    every = srams(block)
    groups = {}
    for inst in every:
        match = re.search(r"g_group\[(\d)\]", plain(inst.getName()))
        groups.setdefault(int(match.group(1)) if match else "rob", []).append(inst)
    for group, arm in GROUP_ARMS.items():
        members = groups.get(group, [])
        check(len(members) == 4, f"ept_tile: bank group {group} has four SRAMs ({len(members)})")
        if not members:
            continue
        check_pairs(block, members, f"ept_tile group {group}")
        boxes = [box_um(block, inst.getBBox()) for inst in members]
        check(all(inside(box, area[arm]) for box in boxes), f"ept_tile: bank group {group} lies in the {arm} arm")
        centre = area["centre"]
        reach = {"north": min(b[1] for b in boxes) - centre[3], "south": centre[1] - max(b[3] for b in boxes),
                 "west": centre[0] - max(b[2] for b in boxes), "east": min(b[0] for b in boxes) - centre[2]}[arm]
        check(0 <= reach <= 1.0, f"ept_tile: bank group {group} at the inner end of its arm ({reach:.2f} um from the centre)")
    rob = groups.get("rob", [])
    check(len(rob) == 4, f"ept_tile: four reorder buffer SRAMs ({len(rob)})")
    if rob:
        check_pairs(block, rob, "ept_tile reorder buffer")
        check(all(inside(box_um(block, inst.getBBox()), area["east"]) for inst in rob),
              "ept_tile: the reorder buffer lies in the east arm")
    in_centre = [plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().isBlock()
                 and not (lambda b: b[2] <= area["centre"][0] or b[0] >= area["centre"][2]
                          or b[3] <= area["centre"][1] or b[1] >= area["centre"][3])(box_um(block, inst.getBBox()))]
    check(not in_centre, "ept_tile: the centre holds no macro" + (f" ({in_centre[0]})" if in_centre else ""))


def check_tile_pins(block, die, area):
    stray = []
    for name, layer, box in pin_boxes(block):
        edge, x, y = edge_of(box, die)
        wanted = next((edge_name for prefix, edge_name in sorted(TILE_PIN_EDGES.items(), key=lambda item: -len(item[0]))
                       if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
        arm = {"west": "west", "east": "east", "south": "south", "north": "north"}[edge]
        along = y if edge in ("west", "east") else x
        span = (area[arm][1], area[arm][3]) if edge in ("west", "east") else (area[arm][0], area[arm][2])
        if edge != wanted or not span[0] - 1e-6 <= along <= span[1] + 1e-6:
            stray.append(f"{name} on the {edge} edge")
    check(not stray, "ept_tile: request, bag, clock and reset pins west in the horizontal arm, memory south, "
          "register and scan north" + (f" ({len(stray)} elsewhere, such as {stray[0]})" if stray else ""))


def check_bands(block, die):
    layer = block.getDataBase().getTech().findLayer("M7")
    blockages = [box_um(block, obstruction.getBBox()) for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer() is not None
                 and obstruction.getBBox().getTechLayer().getName() == "M7"]
    bands = []
    band = 0
    while band * BAND_PITCH < die[2] - die[0] - 1e-6:
        left = die[0] + band * BAND_PITCH
        bands.append((left, min(left + BAND_WIDTH, die[2])))
        band += 1
    covered = [any(b[0] <= left + 1e-6 and b[2] >= right - 1e-6 and b[1] <= die[1] + 1e-6 and b[3] >= die[3] - 1e-6
                   for b in blockages) for left, right in bands]
    check(all(covered), f"ept_tile: {sum(covered)} of {len(bands)} M7 bands of {BAND_WIDTH} um on a {BAND_PITCH} um "
          "pitch, the first at the west edge, are routing blockages over the whole height")
    grid = block.findTrackGrid(layer)
    origins, counts, steps = [], [], []
    tracks = []
    if grid is not None:
        for index in range(grid.getNumGridPatternsX()):
            origin, count, step = grid.getGridPatternX(index)
            tracks += [microns(block, origin + i * step) for i in range(count)]
    reserved = sum(1 for x in tracks if any(left <= x <= right for left, right in bands))
    share = reserved / len(tracks) if tracks else 0.0
    check(share >= RESERVED_SHARE - 1e-9, f"ept_tile: {reserved} of {len(tracks)} M7 tracks reserved ({100 * share:.1f}%)")
    intruders = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layers = []
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layers = [via.getTopLayer().getName(), via.getBottomLayer().getName()] if via else []
                else:
                    layers = [wire.getTechLayer().getName()]
                if "M7" not in layers:
                    continue
                box = box_um(block, wire)
                if any(box[0] < right - 1e-6 and box[2] > left + 1e-6 for left, right in bands):
                    intruders.append(net.getName())
    check(not intruders, "ept_tile: no strap or via on M7 in a reserved band"
          + (f" ({len(intruders)}, on {intruders[0]})" if intruders else ""))


def check_tile_supply(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        layers.add(wire.getTechLayer().getName())
    check(set(TILE_SUPPLY_LAYERS) <= layers and "M7" in layers,
          f"ept_tile: supply straps on {sorted(layers)}, with M7, M8 and M9")


def check_tile(block, wanted, chains):
    die = check_outline(block, "ept_tile")
    if check_tile_lanes(block, die) is None:
        return
    area = regions(block, die)
    check_gaps(block, area)
    check_tile_macros(block, area)
    check_keepouts(block, float(wanted["macro_halo"]), "ept_tile")
    check_tile_pins(block, die, area)
    check_layers(block, wanted, TILE_TOP_LAYER, "ept_tile")
    check_bands(block, die)
    check_tile_supply(block)
    if chains:
        excluded = [pattern.strip("{}") for pattern in [wanted.get("synchronizer_first_stages", "")] if pattern]
        check_chains(block, TILE_CHAINS, excluded, "ept_tile", TILE_PLAIN_FLOPS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["ept_lane", "ept_tile"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", action="store_true", help="the scan chains are stitched")
    args = parser.parse_args()
    wanted = settings(args.level)
    block = load(args.level, args.def_file)
    if args.level == "ept_lane":
        check_lane(block, wanted, args.chains)
    else:
        check_tile(block, wanted, args.chains)
    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  the check could not run: {error!r}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
