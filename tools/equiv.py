import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
GROUPS = ["AO_{vt}VT_SS_nldm_211120.lib.gz", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
          "OA_{vt}VT_SS_nldm_211120.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
          "SEQ_{vt}VT_SS_nldm_220123.lib"]
CLOCKS = {"ept_lane": ["clk"], "ept_tile": ["clk", "clk_reg"]}
DESIGNS = {"ept_lane": "designs/ept_lane.json", "ept_tile": "design.json"}
SCAN_OUTPUT = "scan_out"


def run(command, cwd, log):
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") as file:
        return subprocess.run(command, cwd=cwd, stdout=file, stderr=subprocess.STDOUT).returncode


def libraries(folder):
    # eqcheck is given plain copies, one folder below its own, since it refuses paths outside
    found = []
    for vt in ("L", "R", "SL"):
        for group in GROUPS:
            found.append(os.path.join(PLATFORM, "asap7sc7p5t_" + group.format(vt=vt)))
    found.append(os.path.join(PLATFORM, "fakeram_256x128.lib"))
    copies = []
    for path in found:
        name = os.path.basename(path).removesuffix(".gz")
        target = os.path.join(folder, name)
        if not os.path.exists(target):
            if path.endswith(".gz"):
                subprocess.run(f"gzip -dc {path} > {target}", shell=True, check=True)
            else:
                shutil.copy(path, target)
        copies.append(target)
    return copies


def without_scan_output(source, target):
    # the scan outputs become plain wires: the RTL ties them low and the chains drive them
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"no module header in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        raise SystemExit(f"{source} has no {SCAN_OUTPUT} port")
    kept = ",\n    ".join(port for port in ports if port != SCAN_OUTPUT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+" + SCAN_OUTPUT + r"\s*;", r"wire\1 " + SCAN_OUTPUT + ";", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {SCAN_OUTPUT} in {source}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link, and inputs in its working folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    root = os.getcwd()

    design = json.load(open(DESIGNS[args.level]))
    sources = [os.path.join(root, path) for path in design["files"]]
    libs = libraries(inputs)

    reference = ["gatesyn", "ref", "--top", args.level, "--ignore-assertions", "--threads", str(args.threads),
                 "--remove-port", SCAN_OUTPUT, "--findings", "in/ref.findings", "-o", "in/ref.v"]
    for lib in libs:
        reference += ["--lib", os.path.relpath(lib, work)]
    if args.level == "ept_tile":
        reference += ["--blackbox", "ept_lane"]
    started = time.time()
    if run(reference + sources, work, os.path.join(work, "ref.log")) != 0:
        print(f"FAIL  {args.level}: the reference could not be written (see {args.out}/ref.log)")
        return 1

    without_scan_output(args.netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # an x of the reference may take any value where the findings say that the text leaves one open
    findings = open(os.path.join(inputs, "ref.findings")).read().split()
    open_values = any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case"))
    boxes = os.path.join(inputs, "ref.v.boxes")
    pair = lambda name: f"['in/{name}', 'in/ref.v.boxes']" if os.path.exists(boxes) else f"['in/{name}']"
    job = [
        "input_paths:",
        f"  - {pair('ref.v')}",
        f"  - {pair('net.v')}",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        "liberty_files: [" + ", ".join(f"'{os.path.relpath(lib, work)}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS[args.level]) + "]",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    # several clocks: glitches and crossings are left to the crossing check
    if len(CLOCKS[args.level]) > 1:
        job.append("control_rule: off")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    status = run(["eqcheck", "--config", "job.yaml"], work, os.path.join(work, "run.log"))
    seconds = time.time() - started
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "could not run"}.get(status, f"exit {status}")
    print(f"{'ok  ' if status == 0 else 'FAIL'}  {args.level}: {os.path.basename(args.netlist)} against the RTL: "
          f"{verdict} in {seconds:.0f} s (see {args.out}/run.log)")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
