import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
# only the LEF files named here: the DEF's folder also holds the level's own abstracts, whose
# macro would clash with the cell of the same name
options.lefdef_config.read_lef_with_def = False

# the routed layout: wires, vias, pins and the placed cells, whose LEF views are dropped below
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
design = top.name

# every cell but the top and the router's vias takes its layout from the cell libraries
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
# a block's own file holds the library cells too: the first layout of a cell is kept
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in arguments.gds:
    layout.read(gds, cell_options)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and cell.name != design and not (allowed and allowed.fullmatch(cell.name))]
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

result.write(arguments.out)
print(f"wrote {arguments.out}: {design}, {sum(1 for _ in result.each_cell())} cells")
