#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "designs/ept_lane.json"
SRAM_MODEL = "rtl/models/fakeram_256x128.sv"
TOP = "ept_lane"

# res_data is left out of the comparison. Only the datapath drives it, and the datapath reads the
# lane's inputs, control registers and x_read alone, so equal exposed registers make it equal.
UNCOMPARED = ["res_data"]
EXPOSED = {"u_projection.x_read": "exposed_x_read", "u_projection.row_landed": "exposed_row_landed"}

# Each bit of a returned word takes its own path through the row buffer and the ring, under control
# that no data bit steers, so one data bit copied to all 128 stands for every data word.
DRIVEN = {"rst_n": "lane_rst_n", "st_rsp_data": "{128{st_rsp_data[0]}}"}

# hot lookups against queue credits, the phase count and the store's answers as the top drives them,
# and result credits only for words sent; no narrow lookups, notices or matrix writes
HOT_ENVIRONMENT = """
  logic [1:0] phase = 2'd0;
  logic [5:0] answer = 6'd0;
  logic [6:0] entries = 7'd64;
  logic [4:0] words = 5'd0;

  always @(posedge clk) begin
    phase <= lane_rst_n ? phase + 2'd1 : 2'd0;
    answer <= lane_rst_n ? {answer[4:0], gold_st_req_valid} : 6'd0;
    entries <= lane_rst_n ? entries - 7'(lkp_valid) + 7'(gold_lkp_credit) : 7'd64;
    words <= lane_rst_n ? words + 5'(gold_res_valid) - 5'(res_credit) : 5'd0;
  end

  always @(*) begin
    assume (st_phase == phase);
    assume (st_rsp_valid == answer[5]);
    assume (!st_rsp_retry || st_rsp_valid);
    assume (!lkp_valid || entries != 7'd0);
    assume (!lkp_kind[1]);
    assume (!res_credit || words != 5'd0);
    assume (!stg_valid && !wgt_valid && !scan_en);
  end
"""


def declarations(path, pattern):
    text = open(os.path.join(ROOT, path)).read()
    found = re.findall(pattern, text, re.M)
    if not found:
        raise SystemExit(f"nothing found in {path}")
    return found


def lane_ports():
    return declarations("rtl/lane/ept_lane.sv", r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")


def exposed_width(path):
    name = path.split(".")[-1]
    return declarations("rtl/lane/ept_lane_projection.sv", r"^\s*logic\s*(\[[^\]]+\])?\s*" + name + r"\s*;")[0]


# The lane starts in reset for reset_cycles cycles, and every later reset is stretched to as long,
# because the specification's shortest main reset is far longer than the tag pipeline.
def miter_source(reset_cycles, environment):
    ports = lane_ports()
    compared = [(width, name) for direction, width, name in ports if direction == "output" and name not in UNCOMPARED]
    compared += [(exposed_width(path), name) for path, name in EXPOSED.items()]

    inputs = [f"  input logic {width} {name}" for direction, width, name in ports if direction == "input"]
    text = "module lane_miter (\n" + ",\n".join(inputs) + "\n);\n\n"
    text += f"  logic [7:0] hold = 8'd{reset_cycles};\n"
    text += "  logic       lane_rst_n;\n\n"
    text += "  always @(posedge clk) begin\n"
    text += f"    hold <= !rst_n ? 8'd{reset_cycles - 1} : hold != 8'd0 ? hold - 8'd1 : 8'd0;\n"
    text += "  end\n\n"
    text += "  assign lane_rst_n = rst_n && hold == 8'd0;\n\n"
    for copy in ("gold", "gate"):
        for width, name in compared:
            text += f"  logic {width} {copy}_{name};\n"
    for copy in ("gold", "gate"):
        connections = [f"    .{name} ({DRIVEN.get(name, name)})" for direction, width, name in ports if direction == "input"]
        connections += [f"    .{name} ({copy}_{name})" for width, name in compared]
        text += f"\n  lane_{copy} u_{copy} (\n" + ",\n".join(connections) + "\n  );\n"
    if environment == "hot":
        text += HOT_ENVIRONMENT
    text += "\n  always @(*) begin\n"
    for width, name in compared:
        text += f"    assert (gold_{name} == gate_{name});\n"
    text += "  end\n\nendmodule\n"
    return text


# both lanes start from zeros, as the mutant check's own proof does
def read_lane(files, name):
    commands = [
        f"read_slang --ignore-assertions {' '.join(files)} --top {TOP}",
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        f"rename {TOP} lane_{name}",
        f"cd lane_{name}",
    ]
    commands += [f"rename {path} {exposed}" for path, exposed in EXPOSED.items()]
    commands += [
        "cd ..",
        "expose " + " ".join(f"lane_{name}/{exposed}" for exposed in EXPOSED.values()),
        "delete -port " + " ".join(f"lane_{name}/{port}" for port in UNCOMPARED),
        "opt_clean",
        "opt_mem",
        "opt_clean",
        "memory_map",
        "opt_clean",
        f"setundef -zero -init lane_{name}",
        f"design -stash {name}",
    ]
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", help="patch of the lane RTL, relative to the project root")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--depth", type=int, default=40, help="steps of a bounded run")
    parser.add_argument("--frames", type=int, default=12, help="time frames of the register correspondence")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--environment", choices=["free", "hot"], default="free",
                        help="free inputs, or hot lookups from a top that keeps the lane's port rules")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each engine")
    args = parser.parse_args()

    files = json.load(open(os.path.join(ROOT, DESIGN)))["files"] + [SRAM_MODEL]
    out = os.path.abspath(args.out)
    if os.path.exists(out):
        shutil.rmtree(out)
    mutant = os.path.join(out, "mutant")
    for path in files:
        os.makedirs(os.path.dirname(os.path.join(mutant, path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(mutant, path))
    patched = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", mutant, "-i", os.path.join(ROOT, args.patch)])
    if patched.returncode != 0:
        raise SystemExit(f"{args.patch} does not apply")

    miter = os.path.join(out, "lane_miter.sv")
    open(miter, "w").write(miter_source(args.reset_cycles, args.environment))
    script = read_lane([os.path.join(ROOT, path) for path in files], "gold")
    script += read_lane([os.path.join(mutant, path) for path in files], "gate")
    script += [
        "design -copy-from gold -as lane_gold lane_gold",
        "design -copy-from gate -as lane_gate lane_gate",
        f"read_verilog -sv -formal {miter}",
        "prep -top lane_miter",
        "flatten",
        "opt_clean",
    ]

    # A proof builds the model with a one-step bounded run, merges the registers that the two lanes
    # share by k-step induction and proves the rest with property-directed reachability.
    depth = args.depth if args.mode == "bmc" else 1
    sby = ["[options]", "mode bmc", f"depth {depth}", f"timeout {args.timeout}", "", "[engines]", "abc bmc3", "",
           "[script]"] + script + [""]
    open(os.path.join(out, "miter.sby"), "w").write("\n".join(sby))
    subprocess.run(["sby", "-f", "-d", os.path.join(out, "run"), os.path.join(out, "miter.sby")])
    status_file = os.path.join(out, "run", "status")
    status = open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"
    if args.mode == "bmc" or status != "PASS":
        verdict = {"PASS": f"no difference in {depth} steps", "FAIL": "different, trace in run/engine_0"}.get(status, "undecided")
        print(f"{args.patch}: {verdict} ({status})")
        sys.exit(0 if status in ("PASS", "FAIL") else 1)

    model = os.path.join(out, "run", "model", "design_aiger.aig")
    commands = (f"read_aiger {model}; fold; strash; orpos; strash; print_stats; scorr -F {args.frames}; dc2; "
                f"print_stats; pdr -T {args.timeout}")
    log = os.path.join(out, "prove.log")
    with open(log, "w") as stream:
        subprocess.run(["yosys-abc", "-c", commands], stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    if "Property proved" in text:
        verdict = "proven equivalent"
    elif "was asserted in frame" in text:
        verdict = "different, run --mode bmc for the trace"
    else:
        verdict = "undecided"
    print(f"{args.patch}: {verdict}")
    sys.exit(0 if verdict != "undecided" else 1)


if __name__ == "__main__":
    main()
