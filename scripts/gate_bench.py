import argparse
import random
import re
import sys

CLOCKS = ("clk", "clk_reg")
RESETS = ("rst_n", "rst_reg_n")
LANE_CHAINS = 8
PATTERN_BITS = 96
SHIFT_PERIOD_NS = 10.0
CLOCK_PERIOD_NS = {"clk": 0.667, "clk_reg": 4.0}
RESET_CYCLES = 200
CHECK_FROM_CYCLE = 64
RUN_AFTER_RESET = 200


def ports_of(netlist, top):
    text = open(netlist).read()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if module is None:
        raise SystemExit(f"FAIL  no module {top} in {netlist}")
    names = [name.strip() for name in module.group(1).split(",") if name.strip()]
    found = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", module.group(2), re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
        found[match.group(5)] = (match.group(1), width)
    missing = [name for name in names if name not in found]
    if missing:
        raise SystemExit(f"FAIL  {netlist}: no direction for ports {missing[:3]}")
    return {name: found[name] for name in names}


def declare(name, width, kind="logic"):
    return f"  {kind} {f'[{width - 1}:0] ' if width else ''}{name};"


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        match = re.match(r"chain (\d+) clock (\w+) length (\d+): (.*)$", line.strip())
        if not match:
            raise SystemExit(f"FAIL  {path} line {number} is not a chain")
        members = match.group(4).split()
        if len(members) != int(match.group(3)):
            raise SystemExit(f"FAIL  {path} line {number}: length {match.group(3)} but {len(members)} flops")
        if int(match.group(1)) in chains:
            raise SystemExit(f"FAIL  {path} line {number}: chain {match.group(1)} is listed twice")
        chains[int(match.group(1))] = len(members)
    return chains


def scan_bench(args, ports):
    chains = read_chains(args.chains)
    lane = read_chains(args.lane_chains) if args.lane_chains else {}
    width = ports["scan_in"][1]
    lengths = []
    inversions = []
    for chain in range(width):
        if chain in chains:
            lengths.append(chains[chain])
            inversions.append(chains[chain] % 2)
        elif chain % LANE_CHAINS in lane:
            # a lane's chain passes a plain register at the top on either side
            lengths.append(lane[chain % LANE_CHAINS] + 2 * args.lane_stations)
            inversions.append(lane[chain % LANE_CHAINS] % 2)
        else:
            raise SystemExit(f"FAIL  no order for chain {chain}")
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(PATTERN_BITS) for _ in range(width)]

    lines = ["`timescale 1ns/1ps", "module gate_bench;", "  logic shift_clock = 1'b0;"]
    connections = []
    for name, (direction, bits) in ports.items():
        if name in CLOCKS:
            connections.append(f".{name}(shift_clock)")
        elif direction == "output":
            lines.append(declare(name, bits, "wire"))
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            lines.append(declare(name, bits))
            connections.append(f".{name}({name})")
        elif name in RESETS:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int BITS = {PATTERN_BITS};")
    lines.append(f"  int length [CHAINS] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"  logic invert [CHAINS] = '{{{', '.join(map(str, inversions))}}};")
    lines.append(f"  logic [BITS-1:0] pattern [CHAINS] = '{{{', '.join(pattern_literal(p) for p in patterns)}}};")
    lines.append(f"  {args.top} dut ({', '.join(connections)});")
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} shift_clock = ~shift_clock;")
    lines.append("""
  int longest;
  int errors [CHAINS];
  int total;
  logic expected;

  // scan_in changes on falling edges; chain c of n flops shows bit t at scan_out n cycles later,
  // inverted once a scan flop since those have only QN
  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      if (length[c] > longest) longest = length[c];
    end
    scan_in = '0;
    for (int cycle = 0; cycle < longest + BITS; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle < length[c] + BITS) begin
          expected = pattern[c][cycle - length[c]] ^ invert[c];
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) $display("chain %0d: bit %0d came out as %b, %b expected", c, cycle - length[c], scan_out[c], expected);
            errors[c]++;
          end
        end
        scan_in[c] = cycle < BITS ? pattern[c][cycle] : 1'b0;
      end
      @(negedge shift_clock);
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", c, length[c], errors[c], BITS);
    end
    total = 0;
    for (int c = 0; c < CHAINS; c++) total += errors[c];
    if (total == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end
endmodule""")
    return "\n".join(lines) + "\n"


def pattern_literal(value):
    return f"{PATTERN_BITS}'h{value:0{PATTERN_BITS // 4}x}"


def reset_bench(args, ports):
    controls = [name for name, (direction, bits) in ports.items() if direction == "output" and bits == 0]
    if not controls:
        raise SystemExit("FAIL  no control output")
    lines = ["`timescale 1ns/1ps", "module gate_bench;"]
    connections = []
    for name, (direction, bits) in ports.items():
        if name in CLOCKS or name in RESETS:
            lines.append(f"  logic {name} = 1'b0;")
            connections.append(f".{name}({name})")
        elif direction == "output":
            lines.append(declare(name, bits, "wire"))
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  {args.top} dut ({', '.join(connections)});")
    for clock in CLOCKS:
        if clock in ports:
            lines.append(f"  always #{CLOCK_PERIOD_NS[clock] / 2} {clock} = ~{clock};")
    lines.append(f"  localparam int CONTROLS = {len(controls)};")
    quoted = ", ".join('"' + name + '"' for name in controls)
    lines.append(f"  string name [CONTROLS] = '{{{quoted}}};")
    lines.append(f"  wire [CONTROLS-1:0] value = {{{', '.join(reversed(controls))}}};")
    releases = "\n".join(f"    {reset} = 1'b1;" for reset in RESETS if reset in ports)
    lines.append(f"""
  int unknown [CONTROLS];
  int first [CONTROLS];
  int total;

  // every reset low from the start; the outputs are sampled on falling edges of clk from cycle
  // {CHECK_FROM_CYCLE} of the reset, when it has passed its synchronizers, to {RUN_AFTER_RESET} cycles after its release
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end
    for (int cycle = 0; cycle < {RESET_CYCLES + RUN_AFTER_RESET}; cycle++) begin
      @(negedge clk);
      if (cycle == {RESET_CYCLES}) begin
{releases}
      end
      for (int i = 0; i < CONTROLS; i++) begin
        if (cycle >= {CHECK_FROM_CYCLE} && $isunknown(value[i])) begin
          if (first[i] < 0) first[i] = cycle;
          unknown[i]++;
        end
      end
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0) $display("%s: known in every sampled cycle", name[i]);
      else $display("%s: unknown in %0d cycles, first in cycle %0d", name[i], unknown[i], first[i]);
    end
    total = 0;
    for (int i = 0; i < CONTROLS; i++) total += unknown[i];
    if (total == 0) $display("RESET PASS");
    else $display("RESET FAIL");
    $finish;
  end
endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scan", "reset"])
    parser.add_argument("--netlist", required=True, help="the file that holds the top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--lane-chains")
    parser.add_argument("--lane-stations", type=int, default=0, help="plain registers at each end of a lane's chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    ports = ports_of(args.netlist, args.top)
    if args.kind == "scan":
        if not args.chains or "scan_in" not in ports or "scan_out" not in ports:
            raise SystemExit("FAIL  a scan bench needs the chain orders and the scan ports")
        text = scan_bench(args, ports)
    else:
        text = reset_bench(args, ports)
    open(args.out, "w").write(text)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
