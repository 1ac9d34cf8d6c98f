import argparse
import glob
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"drc_windows: {message}")


# a window is named by the extent of its fin shapes (layer 2/0), which every window of a placed
# level holds, rounded to 1 um
def window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) != (2, 0):
            continue
        box = db.Box()
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box += shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
        if not box.empty():
            extent = box.to_dtype(layout.dbu)
            return (round(extent.left), round(extent.bottom), round(extent.right), round(extent.top))
    fail(f"{path}: no fin shapes")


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
