import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            keys.append(line.split()[0])
    return keys


def listed(keys, key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def stage_number(path):
    return int(path.name.split("_")[0])


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--build", default="build")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

build = Path(args.build) / args.level
keys = pending_keys(args.pending)
failures = []

# router violations of the last routed stage
reports = sorted(build.glob("[0-9]*_drc.rpt"), key=stage_number)
if not reports:
    sys.exit(f"{args.level}: no router violation report in {build}")
last = reports[-1]
violations = last.read_text().count("violation type")
print(f"{args.level}: {violations} router violations in {last.name}")
if violations and not listed(keys, f"{args.level}:routing"):
    failures.append(f"{violations} router violations, not listed")

# slack of the final database
log = build / "final.log"
text = log.read_text() if log.exists() else ""
slacks = dict(re.findall(r"^worst slack (max|min) (-?[0-9.]+)", text, re.M))
if set(slacks) != {"max", "min"}:
    sys.exit(f"{args.level}: no setup and hold slack in {log}")
for kind, item in (("max", "setup"), ("min", "hold")):
    value = float(slacks[kind])
    print(f"{args.level}: worst {item} slack {value} ps")
    if value < 0 and not listed(keys, f"{args.level}:slack:{item}/func/ss"):
        failures.append(f"{item} slack {value} ps, not listed")

# nets that the router left open
opens = re.findall(r"^\[WARNING DRT-0[0-9]+\].*(unrouted|not routed)", text, re.M)
if opens:
    failures.append(f"{len(opens)} unrouted nets")

for failure in failures:
    print(f"{args.level}: FAIL {failure}")
sys.exit(1 if failures else 0)
