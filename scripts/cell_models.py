import argparse
import glob
import os
import re
import sys

MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("R", "L", "SL")


def main():
    # The kit models its cells at RVT alone. The LVT and SLVT cells have the same function, so
    # each module is written once a threshold under the netlist's cell names. User primitives
    # repeat from file to file and are kept once.
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives, modules = {}, []
    for group in GROUPS:
        paths = glob.glob(os.path.join(MODELS, f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(paths) != 1:
            print(f"FAIL  no single model file of the {group} cells in {MODELS}")
            return 1
        text = open(paths[0]).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.S | re.M)
        modules.append(text)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("// written by scripts/cell_models.py from the kit's RVT models\n")
        file.write("\n".join(primitives.values()) + "\n")
        for threshold in THRESHOLDS:
            for text in modules:
                file.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") + "\n")
    count = sum(len(re.findall(r"^module\s", text, re.M)) for text in modules)
    print(f"{count} cell models at {len(THRESHOLDS)} thresholds and {len(primitives)} primitives in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
