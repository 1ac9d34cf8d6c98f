import argparse
import glob
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"drc_windows: {message}")


# A window is named by the extent of its shapes on each layer, in database units. A window file
# holds the cells in the window and the whole of each wire that reaches it, so two draws of one
# window give the same extents, and two windows that lie almost wholly over one SRAM, which has no
# layout, still differ in their wires. Named by the extent of its fin shapes alone, two such windows
# of the top took the same name.
def window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            extents.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not extents:
        fail(f"{path}: no shapes")
    return tuple(sorted(extents))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="the drc folders of sign-off runs on one layout")
    args = parser.parse_args()
    union = set()
    checks = 0
    for folder in args.folders:
        files = glob.glob(f"{folder}/window*.gds")
        if not files:
            fail(f"{folder}: no window files")
        windows = {window(path) for path in files}
        if len(windows) != len(files):
            fail(f"{folder}: {len(files)} window files name only {len(windows)} windows")
        print(f"{folder}: {len(files)} windows")
        checks += len(files)
        union |= windows
    print(f"{checks} window checks cover {len(union)} distinct windows")


main()
