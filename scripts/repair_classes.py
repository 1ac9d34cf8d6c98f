import argparse
import collections
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


def fail(message):
    sys.exit(f"repair_classes: {message}")


def plain(name):
    return name.replace("\\", "")


# cell library: size and pin directions from LEF
def read_lef(paths):
    macros = {}
    vias = set()
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and macro is None and len(words) >= 2:
                vias.add(words[1])
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "class": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                if macros[macro]["size"] is None:
                    raise ParseError(f"{path}:{number}: MACRO {macro} has no SIZE")
                macro = None
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                macros[macro]["pins"][pin] = None
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                if macros[macro]["pins"][pin] is None:
                    raise ParseError(f"{path}:{number}: pin {macro}/{pin} has no DIRECTION")
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                macros[macro]["pins"][pin] = words[1]
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise ParseError(f"{path}:{number}: SIZE not understood: {line.strip()}")
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and macros[macro]["class"] is None:
                macros[macro]["class"] = words[1]
        if macro is not None:
            raise ParseError(f"{path}: MACRO {macro} is not closed")
    return macros, vias


# instance names of the synthesized netlist
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")


def read_synthesized(path):
    names = {}
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            names[plain(match.group(2))] = match.group(1)
    if not names:
        raise ParseError(f"{path}: no instance found")
    return names


# DEF: statements of a section, each up to its closing ';'
def def_statements(lines, section, path):
    statement = []
    start = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            if statement:
                raise ParseError(f"{path}:{number}: {section} ends inside a statement")
            return
        if not statement:
            start = number
        statement.extend(words)
        if words[-1] == ";":
            if statement[0] != "-":
                raise ParseError(f"{path}:{start}: {section} statement not understood: {' '.join(statement[:6])}")
            yield start, statement
            statement = []
    raise ParseError(f"{path}: {section} has no END")


def read_components(path):
    components = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            if line.startswith("COMPONENTS "):
                for number, words in def_statements(lines, "COMPONENTS", path):
                    components[plain(words[1])] = words[2]
                return components
    raise ParseError(f"{path}: no COMPONENTS section")


def route_length(words, start, vias, path, number):
    # one ROUTED clause: layers, points, vias and patches up to the next '+' or ';'
    length = 0
    position = start
    last = None
    expect_layer = True
    while position < len(words) and words[position] not in ("+", ";"):
        word = words[position]
        if expect_layer:
            last = None
            expect_layer = False
            position += 1
            continue
        if word == "NEW":
            expect_layer = True
            position += 1
        elif word == "(":
            closing = words.index(")", position)
            values = words[position + 1:closing]
            if len(values) not in (2, 3):
                raise ParseError(f"{path}:{number}: route point not understood: {values}")
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            position = closing + 1
        elif word == "RECT":
            if words[position + 1] != "(" or words[position + 6] != ")":
                raise ParseError(f"{path}:{number}: RECT not understood")
            position += 7
        elif word == "MASK":
            position += 2
        elif word in vias:
            position += 1
        else:
            raise ParseError(f"{path}:{number}: net {words[1]}: routing word not understood: {word}")
    return length, position


def read_def(path, vias):
    design = {"name": None, "components": {}, "pins": {}, "nets": {}, "units": None}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            if line.startswith("DESIGN ") and design["name"] is None:
                design["name"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("VIAS "):
                for number, words in def_statements(lines, "VIAS", path):
                    vias.add(words[1])
            elif line.startswith("COMPONENTS "):
                for number, words in def_statements(lines, "COMPONENTS", path):
                    design["components"][plain(words[1])] = words[2]
            elif line.startswith("PINS "):
                for number, words in def_statements(lines, "PINS", path):
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                    if direction is None:
                        raise ParseError(f"{path}:{number}: pin {words[1]} has no DIRECTION")
                    design["pins"][plain(words[1])] = direction
            elif line.startswith("NETS "):
                for number, words in def_statements(lines, "NETS", path):
                    try:
                        design["nets"][plain(words[1])] = parse_net(words, vias, path, number)
                    except (IndexError, ValueError) as error:
                        raise ParseError(f"{path}:{number}: net {words[1]} not understood ({error})")
    if design["units"] is None or not design["components"] or not design["nets"]:
        raise ParseError(f"{path}: units, components or nets missing")
    return design


def parse_net(words, vias, path, number):
    connections = []
    position = 2
    while words[position] == "(":
        if words[position + 3] != ")":
            raise ParseError(f"{path}:{number}: connection not understood: {' '.join(words[position:position + 5])}")
        connections.append((plain(words[position + 1]), plain(words[position + 2])))
        position += 4
    use = "SIGNAL"
    length = 0
    while words[position] != ";":
        if words[position] != "+":
            raise ParseError(f"{path}:{number}: net {words[1]}: word not understood: {words[position]}")
        keyword = words[position + 1]
        if keyword == "USE":
            use = words[position + 2]
            position += 3
        elif keyword in ("SOURCE", "WEIGHT", "NONDEFAULTRULE"):
            position += 3
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            added, position = route_length(words, position + 2, vias, path, number)
            length += added
        else:
            raise ParseError(f"{path}:{number}: net {words[1]}: clause not understood: {keyword}")
    return {"connections": connections, "use": use, "length": length}


# named cells by unit: the first pattern that matches gives the label
TILE_LABELS = [
    (r"^u_front_end\.", "front end"),
    (r"^u_store\.u_mem_if\.", "memory interface"),
    (r"^u_store\.u_stager\.", "stager"),
    (r"^u_store\.u_row_store\.g_request\[", "request stations"),
    (r"^u_store\.u_row_store\.g_return\[", "return stations"),
    (r"^u_store\.u_row_store\.g_group\[\d+\]\.u_group\.g_pair\[\d+\]\.u_pair\.g_bank\[", "bank SRAMs"),
    (r"^u_store\.u_row_store\.g_group\[\d+\]\.u_group\.(g_pair\[\d+\]\.u_pair\.)?port_", "bank ports"),
    (r"^u_store\.u_row_store\.g_group\[\d+\]\.u_group\.(g_pair\[\d+\]\.u_pair\.(read_data|upper_read)|sram_)", "bank outputs"),
    (r"^u_store\.u_row_store\.g_group\[\d+\]\.u_group\.(return_|output_)", "group returns"),
    (r"^u_store\.u_row_store\.g_group\[", "bank group control"),
    (r"^u_rob\.g_lane\[", "result buffers"),
    (r"^u_rob\.u_scheduler\.", "scheduler"),
    (r"^u_rob\.g_sram\[", "reorder SRAMs"),
    (r"^u_rob\.u_queue\.", "output queue"),
    (r"^u_rob\.u_station_(centre|west)\.", "stations"),
    (r"^u_rob\.u_output_buffer\.", "port buffer"),
    (r"^u_reg_block\.", "register block"),
    (r"^u_reset", "resets"),
    (r"^lane_scan_", "scan"),
]

TILE_PORT_LABELS = [
    (r"^req_", "req port"),
    (r"^bag_", "bag port"),
    (r"^mem_", "memory port"),
    (r"^reg_", "register port"),
    (r"^scan_en$", "scan enable port"),
    (r"^scan_", "scan port"),
    (r"^rst", "reset port"),
    (r"^clk", "clock port"),
]

# pins of a lane macro at the top
LANE_PIN_LABELS = [
    (r"^st_req_", "lane st_req"),
    (r"^st_rsp_", "lane st_rsp"),
    (r"^st_phase", "lane st_phase"),
    (r"^lkp_", "lane lkp"),
    (r"^stg_", "lane stg"),
    (r"^res_", "lane res"),
    (r"^wgt_", "lane wgt"),
    (r"^scan_en$", "scan enable"),
    (r"^scan_", "lane scan"),
    (r"^rst", "lane reset"),
    (r"^clk", "clock"),
]

TILE_UNIT_OF_LABEL = {
    "bank SRAMs": "bank groups",
    "bank ports": "bank groups",
    "bank outputs": "bank groups",
    "group returns": "bank groups",
    "bank group control": "bank groups",
}

STORE_REQUEST_SOURCES = {"request stations", "stager", "bank ports", "lane st_req", "memory interface", "bank group control"}
RETURN_SOURCES = {"bank SRAMs", "bank outputs", "group returns", "return stations", "bank group control"}
RETURN_SINKS = {"bank outputs", "group returns", "return stations", "lane st_rsp"}
QUEUE_SOURCES = {"reorder SRAMs", "output queue", "stations", "port buffer"}
QUEUE_SINKS = {"output queue", "stations", "port buffer", "scheduler"}
SCAN_LABELS = {"scan", "scan port", "lane scan"}
SCAN_ENABLE_LABELS = {"scan enable", "scan enable port"}

TILE_KINDS = [
    "crossbar request buses",
    "return buses",
    "reorder buffer writes",
    "output queue and stations",
    "memory link",
    "request and bag ports",
    "register port",
    "scan chains",
    "scan enable",
    "clock tree",
    "hold padding",
    "lane results",
    "lane dispatch, notices and weights",
    "other",
]

TILE_UNITS = ["front end", "memory interface", "stager", "request stations", "bank groups", "return stations",
              "result buffers", "scheduler", "reorder SRAMs", "output queue", "stations", "port buffer",
              "register block", "resets", "lanes' ports", "scan", "top ports", "clock tree", "tie cells", "unknown"]

# the hardened lane, release 1.1's names and the gated lane's, in which a register gate goes with
# the registers behind it
LANE_LABELS = [
    (r"^u_projection\.u_weights\.g_sram\[\d+\]\.(row_word\[|u_row_gate\.)", "weight row"),
    (r"^u_projection\.u_weights\.g_sram\[", "weight SRAMs"),
    (r"^u_projection\.u_weights\.weight_row\[", "weight row"),
    (r"^u_projection\.u_weights\.", "weight control"),
    (r"^u_projection\.(g_column|g_stage_gate)\[", "MAC columns"),
    (r"^u_projection\.(result|g_result)\[", "projection result"),
    (r"^u_projection\.((row_data|ring|g_beat)\[|u_ring_gate\.)", "row buffer"),
    (r"^u_projection\.(x_read|x_sram|x_weight|x_digits|column_first)\[", "operand pipeline"),
    (r"^u_projection\.", "projection control"),
    (r"^u_pool\.(acc|g_bank)\[", "accumulators"),
    (r"^u_pool\.", "pool adder"),
    (r"^u_formatter\.", "formatter"),
    (r"^u_queue\.", "queue"),
    (r"^u_reader\.", "reader"),
    (r"^u_scanner\.", "scanner"),
    (r"^u_tracker\.", "tracker"),
    (r"^response_data_q\[", "response register"),
    (r"^weight_(row|word|data)_q\[", "weight word register"),
    (r"^(reset_n_q|lookup_\w+_q|notice_\w+_q|phase_q|response_\w+_q|result_credit_q|weight_valid_q)(\[|\$|$)",
     "port registers"),
]

LANE_PORT_LABELS = [
    (r"^lkp_", "lkp port"),
    (r"^stg_", "stg port"),
    (r"^st_phase", "st_phase port"),
    (r"^st_req_", "st_req port"),
    (r"^st_rsp_", "st_rsp port"),
    (r"^res_", "res port"),
    (r"^wgt_", "wgt port"),
    (r"^scan_en$", "scan enable port"),
    (r"^scan_", "scan port"),
    (r"^rst", "reset port"),
    (r"^clk", "clock port"),
]

LANE_UNIT_OF_LABEL = {
    "weight SRAMs": "weights",
    "weight row": "weights",
    "weight control": "weights",
    "MAC columns": "projection",
    "projection result": "projection",
    "row buffer": "projection",
    "operand pipeline": "projection",
    "projection control": "projection",
    "accumulators": "pool",
    "pool adder": "pool",
    "response register": "ports",
    "weight word register": "ports",
    "port registers": "ports",
}

LANE_KINDS = [
    "lookups and notices",
    "queue reads",
    "store requests",
    "store answers",
    "row buffer and ring",
    "weight SRAM reads and writes",
    "weight broadcast",
    "MAC columns",
    "column results",
    "pool inputs",
    "accumulators",
    "accumulator reads",
    "formatter",
    "results",
    "weight words",
    "scan chains",
    "scan enable",
    "clock tree",
    "hold padding",
    "other",
]

LANE_UNITS = ["ports", "queue", "scanner", "reader", "tracker", "projection", "weights", "pool", "formatter", "scan",
              "pins", "clock tree", "tie cells", "unknown"]


def first_match(patterns, name):
    for pattern, label in patterns:
        if pattern.search(name):
            return label
    return None


def compile_patterns(table):
    return [(re.compile(pattern), label) for pattern, label in table]


LANE_PIN_PATTERNS = compile_patterns(LANE_PIN_LABELS)


def shared_kind(launch, capture):
    both = launch | capture
    if both & {"clock", "clock port"} and not (both - {"clock", "clock port"}):
        return "clock tree"
    if capture and capture <= SCAN_ENABLE_LABELS | {"lane scan"} and launch & SCAN_ENABLE_LABELS:
        return "scan enable"
    if capture and capture <= SCAN_LABELS | SCAN_ENABLE_LABELS | {"clock"} or both & {"scan port", "lane scan"}:
        return "scan chains"
    return None


def tile_path_kind(launch, capture):
    both = launch | capture
    kind = shared_kind(launch, capture)
    if kind:
        return kind
    if "memory port" in both:
        return "memory link"
    if both & {"req port", "bag port"}:
        return "request and bag ports"
    if "register port" in both:
        return "register port"
    if capture & {"bank ports", "bank SRAMs"} and launch & STORE_REQUEST_SOURCES:
        return "crossbar request buses"
    if "request stations" in capture and "lane st_req" in launch:
        return "crossbar request buses"
    if capture & RETURN_SINKS and launch & RETURN_SOURCES:
        return "return buses"
    if "reorder SRAMs" in capture and launch & {"result buffers", "scheduler"}:
        return "reorder buffer writes"
    if capture & QUEUE_SINKS and launch & QUEUE_SOURCES:
        return "output queue and stations"
    if "lane res" in both:
        return "lane results"
    if both & {"lane lkp", "lane wgt", "lane stg", "lane st_phase"}:
        return "lane dispatch, notices and weights"
    return "other"


def lane_path_kind(launch, capture):
    both = launch | capture
    kind = shared_kind(launch, capture)
    if kind:
        return kind
    if "st_req port" in capture:
        return "store requests"
    if launch & {"st_rsp port", "st_phase port"}:
        return "store answers"
    if both & {"lkp port", "stg port"}:
        return "lookups and notices"
    if "res port" in both:
        return "results"
    if "wgt port" in both or "weight word register" in launch:
        return "weight words"
    if capture & {"weight SRAMs", "weight row"}:
        return "weight SRAM reads and writes"
    if "MAC columns" in capture and "weight row" in launch:
        return "weight broadcast"
    if "MAC columns" in capture:
        return "MAC columns"
    if "projection result" in capture:
        return "column results"
    if "pool adder" in capture and launch & {"response register", "projection result"}:
        return "pool inputs"
    if capture & {"accumulators", "pool adder"}:
        return "accumulators"
    if "formatter" in capture and "accumulators" in launch:
        return "accumulator reads"
    if "formatter" in capture:
        return "formatter"
    if capture & {"row buffer", "operand pipeline"}:
        return "row buffer and ring"
    if "queue" in launch:
        return "queue reads"
    if "queue" in capture:
        return "lookups and notices"
    return "other"


LEVELS = {
    "ept_tile": {
        "labels": compile_patterns(TILE_LABELS),
        "ports": compile_patterns(TILE_PORT_LABELS),
        "unit_of_label": TILE_UNIT_OF_LABEL,
        "port_unit": "top ports",
        "path_kind": tile_path_kind,
        "kinds": TILE_KINDS,
        "units": TILE_UNITS,
        "name": "the top",
        "own": "the top's own",
    },
    "ept_lane": {
        "labels": compile_patterns(LANE_LABELS),
        "ports": compile_patterns(LANE_PORT_LABELS),
        "unit_of_label": LANE_UNIT_OF_LABEL,
        "port_unit": "pins",
        "path_kind": lane_path_kind,
        "kinds": LANE_KINDS,
        "units": LANE_UNITS,
        "name": "the lane",
        "own": "the lane",
    },
}

REGISTER_MASTER = re.compile(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top or the lane")
    parser.add_argument("--lef", required=True, action="append", help="technology, cell and macro LEF")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF of a layout stage, in flow order")
    parser.add_argument("--cells-out", help="TSV of every cell with its origin, kind and unit")
    args = parser.parse_args()

    for path in [args.synth, args.layout, *args.lef, *[item.partition("=")[2] for item in args.stage]]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not name or not path:
            fail(f"--stage wants NAME=DEF, not {item}")
        stages.append((name, path))

    try:
        macros, vias = read_lef(args.lef)
        synthesized = read_synthesized(args.synth)
        design = read_def(args.layout, vias)
        stage_components = [(name, read_components(path)) for name, path in stages]
    except (ParseError, ValueError, IndexError) as error:
        fail(str(error))

    level = LEVELS.get(design["name"])
    if level is None:
        fail(f"{args.layout}: design {design['name']} is neither of {sorted(LEVELS)}")
    components = design["components"]
    nets = design["nets"]
    ports = design["pins"]
    micron = float(design["units"])

    # cell groups
    def group_of(name, master):
        cell = macros.get(master)
        if cell is None:
            fail(f"no LEF for {master} of {name}")
        if master.startswith("FILLER") or master.startswith("DECAP"):
            return "fill"
        if master.startswith("TAPCELL"):
            return "tap"
        if cell["class"] == "BLOCK":
            return "macro"
        if master.startswith("TIE"):
            return "tie"
        if REGISTER_MASTER.match(master):
            return "register"
        if re.match(r"(BUF|INV|HB)", master):
            return "buffer"
        return "logic"

    group = {name: group_of(name, master) for name, master in components.items()}
    area = {name: macros[master]["size"][0] * macros[master]["size"][1] for name, master in components.items()}
    counted = [name for name in components if group[name] not in ("fill", "tap", "macro")]
    added = {name for name in counted if name not in synthesized}
    removed = [name for name, master in synthesized.items() if name not in components]

    # connectivity
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    driver = {}
    loads = collections.defaultdict(list)
    for net, record in nets.items():
        drivers = []
        for instance, pin in record["connections"]:
            if instance == "PIN":
                direction = ports.get(pin)
                if direction is None:
                    fail(f"net {net} names an unknown port {pin}")
                if direction == "INPUT":
                    drivers.append((None, pin))
                else:
                    loads[net].append((None, pin))
                continue
            master = components.get(instance)
            if master is None:
                fail(f"net {net} names an unknown instance {instance}")
            direction = macros[master]["pins"].get(pin)
            if direction is None:
                fail(f"net {net}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                drivers.append((instance, pin))
                outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
                inputs[instance].append((pin, net))
        if len(drivers) > 1:
            fail(f"net {net} has {len(drivers)} drivers")
        driver[net] = drivers[0] if drivers else None

    # labels of the named ends of paths
    def cell_label(name):
        label = first_match(level["labels"], name)
        if label is None:
            fail(f"no unit for the named cell {name}")
        return label

    def port_label(port):
        label = first_match(level["ports"], port)
        if label is None:
            fail(f"no label for port {port}")
        return label

    def lane_label(pin):
        label = first_match(LANE_PIN_PATTERNS, pin)
        if label is None:
            fail(f"no label for lane pin {pin}")
        return label

    def is_end(name):
        return group[name] in ("register", "macro")

    def launch_label(instance, pin):
        if instance is None:
            return port_label(pin)
        if components[instance] == "ept_lane":
            return lane_label(pin)
        return cell_label(instance)

    def capture_label(instance, pin):
        if instance is None:
            return port_label(pin)
        if components[instance] == "ept_lane":
            return lane_label(pin)
        if group[instance] == "register":
            if pin == "SI":
                return "scan"
            if pin == "SE":
                return "scan enable"
            if pin == "CLK":
                return "clock"
        return cell_label(instance)

    # the named launch points behind each net and the named capture points ahead of it,
    # through any depth of logic
    launch_sets = {}
    capture_sets = {}

    def launches(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in launch_sets:
                stack.pop()
                continue
            source = driver[current]
            if source is None:
                launch_sets[current] = frozenset()
                stack.pop()
                continue
            instance, pin = source
            if instance is None or is_end(instance):
                launch_sets[current] = frozenset([launch_label(instance, pin)])
                stack.pop()
                continue
            if group[instance] == "tie":
                launch_sets[current] = frozenset()
                stack.pop()
                continue
            pending = [upstream for _, upstream in inputs[instance] if upstream not in launch_sets]
            if pending:
                if len(stack) > 200000:
                    fail(f"logic loop through {instance}")
                stack.extend(pending)
                continue
            launch_sets[current] = frozenset().union(*[launch_sets[upstream] for _, upstream in inputs[instance]])
            stack.pop()
        return launch_sets[net]

    def captures(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in capture_sets:
                stack.pop()
                continue
            found = set()
            pending = []
            for instance, pin in loads[current]:
                if instance is None or is_end(instance):
                    found.add(capture_label(instance, pin))
                    continue
                for downstream in outputs[instance]:
                    if downstream in capture_sets:
                        found |= capture_sets[downstream]
                    else:
                        pending.append(downstream)
            if pending:
                if len(stack) > 200000:
                    fail(f"logic loop after net {current}")
                stack.extend(pending)
                continue
            capture_sets[current] = frozenset(found)
            stack.pop()
        return capture_sets[net]

    # nearest named cells, one level of logic at a time
    def unit_of_label(label):
        if label.startswith("lane ") and label != "lane scan":
            return "lanes' ports"
        if label in ("scan", "lane scan", "scan port", "scan enable", "scan enable port"):
            return "scan"
        if label.endswith(" port"):
            return level["port_unit"]
        return level["unit_of_label"].get(label, label)

    def nearest(net, backward, mark_macros=False):
        frontier = [net]
        seen = {net}
        for _ in range(100):
            found = collections.Counter()
            following = []
            for current in frontier:
                if backward:
                    source = driver[current]
                    ends = [source] if source else []
                else:
                    ends = loads[current]
                for instance, pin in ends:
                    if instance is None or is_end(instance):
                        label = launch_label(instance, pin) if backward else capture_label(instance, pin)
                        if label not in ("clock", "scan", "scan enable"):
                            unit = unit_of_label(label)
                            if mark_macros and instance is not None and group[instance] == "macro":
                                unit = "macro"
                            found[unit] += 1
                        continue
                    if group[instance] == "tie":
                        continue
                    nexts = [upstream for _, upstream in inputs[instance]] if backward else outputs[instance]
                    for other in nexts:
                        if other not in seen:
                            seen.add(other)
                            following.append(other)
            if found:
                return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if not following:
                return None
            frontier = following
        return None

    # logic belongs to the registers it feeds, or where it feeds a macro or a port, to those that feed it
    def logic_unit(net):
        unit = nearest(net, False, True)
        if unit in (None, level["port_unit"], "macro"):
            unit = nearest(net, True) or nearest(net, False)
        return unit or "unknown"

    # buffer trees: added buffers and inverters, each traced back to the synthesized driver of
    # its net
    clock_cells = set()
    for name in added:
        if group[name] == "buffer" and any(nets[net]["use"] == "CLOCK" for net in outputs[name]):
            clock_cells.add(name)
    transparent = {name for name in added if group[name] == "buffer" and name not in clock_cells}

    def root_net(name):
        net = inputs[name][0][1]
        while True:
            source = driver[net]
            if source is None or source[0] not in transparent:
                return net
            net = inputs[source[0]][0][1]

    def leaf_loads(net):
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, pin in loads[current]:
                if instance in transparent:
                    stack.extend(outputs[instance])
                else:
                    found.append((instance, pin))
        return found

    for name in transparent:
        if len(inputs[name]) != 1 or len(outputs[name]) != 1:
            fail(f"buffer {name} has {len(inputs[name])} inputs and {len(outputs[name])} outputs")

    # kind and unit of every added cell and of the nets of its path
    cell_kind = {}
    cell_unit = {}
    net_kind = {}
    net_unit = {}
    root_unit_cache = {}

    def tree_unit(root):
        if root in root_unit_cache:
            return root_unit_cache[root]
        source = driver[root]
        unit = None
        if source is not None:
            instance, pin = source
            if instance is not None and components[instance] == "ept_lane":
                unit = "lanes' ports"
            elif instance is not None and is_end(instance):
                unit = unit_of_label(launch_label(instance, pin))
            elif instance is not None:
                unit = nearest(root, True)
        if unit is None or unit == level["port_unit"]:
            unit = nearest(root, False)
        root_unit_cache[root] = unit or "unknown"
        return root_unit_cache[root]

    def classify_net(net):
        if nets[net]["use"] == "CLOCK":
            return "clock tree"
        return level["path_kind"](set(launches(net)), set(captures(net)))

    cell_path = {}
    cell_padded = {}
    for name in sorted(added):
        kind_group = group[name]
        out = outputs[name]
        if not out:
            fail(f"added cell {name} drives no net")
        if name in clock_cells or kind_group == "tie":
            kind = "clock tree" if name in clock_cells else "tie cells"
            cell_kind[name] = kind
            cell_unit[name] = kind
            for net in out:
                net_kind[net] = kind
                net_unit[net] = kind
            continue
        cell_path[name] = ("+".join(sorted(launches(out[0]))), "+".join(sorted(captures(out[0]))))
        if kind_group == "buffer":
            root = root_net(name)
            kind = classify_net(out[0])
            cell_padded[name] = kind
            direct = leaf_loads(out[0])
            lane_reach = any(instance is not None and components[instance] == "ept_lane" for instance, _ in direct)
            source = driver[root]
            lane_reach = lane_reach or (source is not None and source[0] is not None
                                        and components[source[0]] == "ept_lane")
            if kind in ("scan chains", "scan enable"):
                unit = "scan"
            elif lane_reach:
                unit = "lanes' ports"
            elif name.startswith("hold"):
                unit = nearest(out[0], False)
                if unit in (None, level["port_unit"]):
                    unit = tree_unit(root)
            else:
                unit = tree_unit(root)
            if name.startswith("hold"):
                kind = "hold padding"
            cell_kind[name] = kind
            cell_unit[name] = unit
            if root not in net_kind:
                net_kind[root] = classify_net(root)
                root_lanes = any(instance is not None and components[instance] == "ept_lane"
                                 for instance, _ in leaf_loads(root))
                if net_kind[root] in ("scan chains", "scan enable"):
                    net_unit[root] = "scan"
                elif root_lanes:
                    net_unit[root] = "lanes' ports"
                else:
                    net_unit[root] = tree_unit(root)
        else:
            kind = classify_net(out[0])
            unit = "scan" if kind in ("scan chains", "scan enable") else logic_unit(out[0])
            cell_kind[name] = kind
            cell_unit[name] = unit
        for net in out:
            net_kind[net] = cell_kind[name]
            net_unit[net] = cell_unit[name]

    # the clock ports' own nets feed the roots of the trees
    for net, record in nets.items():
        source = driver[net]
        if record["use"] == "CLOCK" and source is not None and source[0] is None:
            net_kind[net] = "clock tree"
            net_unit[net] = "clock tree"

    # tables
    def table(title, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        print(title)
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(str(text).rjust(width) if re.fullmatch(r"[-0-9.,]+", str(text)) else str(text).ljust(width)
                            for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()

    def group_rows(keys, order):
        cells = collections.Counter()
        cell_area = collections.Counter()
        wire = collections.Counter()
        for name in added:
            key = keys[name]
            cells[key] += 1
            cell_area[key] += area[name]
        for net, key in (net_kind.items() if keys is cell_kind else net_unit.items()):
            wire[key] += nets[net]["length"] / micron
        names = [key for key in order if key in cells or key in wire] + sorted(set(cells) - set(order))
        rows = [[key, f"{cells[key]:,}", f"{cell_area[key]:,.1f}", f"{wire[key]:,.0f}"] for key in names]
        rows.append(["total", f"{sum(cells.values()):,}", f"{sum(cell_area.values()):,.1f}", f"{sum(wire.values()):,.0f}"])
        return rows

    kind_order = level["kinds"] + ["tie cells"]
    table("Added cells by kind of path", ["Kind", "Cells", "Area (um2)", "Wire (um)"], group_rows(cell_kind, kind_order))

    table("Added cells by unit", ["Unit", "Cells", "Area (um2)", "Wire (um)"], group_rows(cell_unit, level["units"]))

    # the largest paths by their named launch and capture points
    paths = collections.Counter()
    path_area = collections.Counter()
    for name, (launch, capture) in cell_path.items():
        key = (cell_kind[name], launch.replace("+", ", "), capture.replace("+", ", "))
        paths[key] += 1
        path_area[key] += area[name]
    rows = [[kind, launch, capture, f"{count:,}", f"{path_area[(kind, launch, capture)]:,.1f}"]
            for (kind, launch, capture), count in paths.most_common(40)]
    table("Largest paths by kind, launch and capture", ["Kind", "Launch", "Capture", "Cells", "Area (um2)"], rows)

    # the paths that the hold buffers pad
    padded = collections.Counter(cell_padded[name] for name in added if name.startswith("hold"))
    padded_area = collections.Counter()
    for name in added:
        if name.startswith("hold"):
            padded_area[cell_padded[name]] += area[name]
    rows = [[kind, f"{count:,}", f"{padded_area[kind]:,.1f}"] for kind, count in padded.most_common()]
    table("Hold buffers by the path they pad", ["Path", "Cells", "Area (um2)"], rows)

    # what the cells are, by the name the repair gave them
    prefixes = collections.Counter()
    prefix_area = collections.Counter()
    for name in added:
        prefix = re.sub(r"[0-9]+$", "", name) if not name in clock_cells else "clock tree"
        if group[name] == "tie":
            prefix = "tie cells"
        elif re.match(r"^u_|^lane_", prefix):
            prefix = "renamed"
        elif prefix.startswith("clkbuf_"):
            prefix = "clock tree"
        prefixes[prefix] += 1
        prefix_area[prefix] += area[name]
    rows = [[prefix, f"{count:,}", f"{prefix_area[prefix]:,.1f}"] for prefix, count in prefixes.most_common()]
    table("Added cells by name", ["Name", "Cells", "Area (um2)"], rows)

    # kind by unit, the largest pairs
    pairs = collections.Counter()
    pair_area = collections.Counter()
    for name in added:
        pairs[(cell_kind[name], cell_unit[name])] += 1
        pair_area[(cell_kind[name], cell_unit[name])] += area[name]
    rows = [[kind, unit, f"{count:,}", f"{pair_area[(kind, unit)]:,.1f}"] for (kind, unit), count in pairs.most_common(30)]
    table("Largest kind and unit pairs", ["Kind", "Unit", "Cells", "Area (um2)"], rows)

    # stage at which each added cell first appears
    first_stage = {}
    if stage_components:
        for name in added:
            first_stage[name] = "final"
            for stage, present in stage_components:
                if name in present:
                    first_stage[name] = stage
                    break
        order = [stage for stage, _ in stage_components] + ["final"]
        rows = []
        for stage, present in stage_components:
            own = [name for name in present
                   if group_of(name, present[name]) not in ("fill", "tap", "macro")]
            new = [name for name in added if first_stage[name] == stage]
            rows.append([stage, f"{len(own):,}", f"{sum(macros[present[name]]['size'][0] * macros[present[name]]['size'][1] for name in own):,.1f}",
                         f"{len(new):,}", f"{sum(1 for name in new if name.startswith('hold')):,}",
                         f"{sum(1 for name in new if name in clock_cells):,}",
                         f"{sum(1 for name in new if name.startswith('remap')):,}"])
        table(f"Cells of {level['name']} by stage (without fill, taps and macros), and the added cells of the final layout by the stage that first holds them",
              ["Stage", "Cells", "Area (um2)", "First seen", "of them hold", "clock", "remapped"], rows)
        # kinds by the stage that added them
        stage_names = [stage for stage, _ in stage_components]
        by_stage = collections.Counter((cell_kind[name], first_stage[name]) for name in added)
        used = [stage for stage in stage_names + ["final"] if any(by_stage[(kind, stage)] for kind in kind_order)]
        rows = []
        for kind in kind_order:
            if any(by_stage[(kind, stage)] for stage in used):
                rows.append([kind] + [f"{by_stage[(kind, stage)]:,}" for stage in used])
        rows.append(["total"] + [f"{sum(by_stage[(kind, stage)] for kind in kind_order):,}" for stage in used])
        table("Added cells by kind and by the stage that first holds them", ["Kind"] + used, rows)

        missing = [name for name in added if first_stage[name] == "final"]
        if missing:
            print(f"{len(missing)} added cells appear in no stage given\n")

    # totals
    synthesized_own = sum(1 for name, master in synthesized.items() if macros.get(master, {}).get("class") != "BLOCK")
    removed_own = [name for name in removed if macros.get(synthesized[name], {}).get("class") != "BLOCK"]
    total_area = sum(area[name] for name in counted)
    fill = sum(1 for name in components if group[name] == "fill")
    taps = sum(1 for name in components if group[name] == "tap")
    wire_total = sum(record["length"] for record in nets.values()) / micron
    print(f"synthesized cells of {level['own']}: {synthesized_own:,}")
    print(f"synthesized cells no longer in the layout: {len(removed_own):,}")
    print(f"cells not made by synthesis: {len(added):,}")
    print(f"cells of the layout (without fill, taps and macros): {len(counted):,}"
          f" = {synthesized_own:,} - {len(removed_own):,} + {len(added):,}")
    print(f"cell area (without fill, taps and macros): {total_area:,.2f} um2")
    print(f"fill cells: {fill:,}, tap and end cells: {taps:,}")
    print(f"routed wire of every net: {wire_total:,.1f} um")
    if synthesized_own - len(removed_own) + len(added) != len(counted):
        fail("the counts do not add up")

    if args.cells_out:
        with open(args.cells_out, "w") as out:
            out.write("instance\tmaster\tgroup\torigin\tkind\tunit\tarea_um2\tstage\tlaunch\tcapture\n")
            for name in sorted(components):
                kind_group = group[name]
                if kind_group in ("fill", "tap"):
                    continue
                origin = "added" if name in added else "synthesized"
                launch, capture = cell_path.get(name, ("", ""))
                if name in added:
                    kind = cell_kind[name]
                    unit = cell_unit[name]
                elif kind_group in ("register", "macro"):
                    kind = "register" if kind_group == "register" else "macro"
                    unit = "lanes" if components[name] == "ept_lane" else unit_of_label(cell_label(name))
                elif kind_group == "tie":
                    kind = "tie cells"
                    unit = "tie cells"
                else:
                    kind = "logic"
                    out_nets = outputs[name]
                    unit = logic_unit(out_nets[0]) if out_nets else "unknown"
                out.write(f"{name}\t{components[name]}\t{kind_group}\t{origin}\t{kind}\t{unit}\t{area[name]:.4f}\t{first_stage.get(name, '')}\t{launch}\t{capture}\n")


if __name__ == "__main__":
    main()
