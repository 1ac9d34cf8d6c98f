#!/usr/bin/env python3

import argparse
import re
import sys


def overlaps(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def inside_band(rect, width, height, band):
    return (rect[0] < band or rect[1] < band
            or rect[2] > width - band or rect[3] > height - band) and \
        (rect[2] - rect[0] < band and rect[3] - rect[1] < band)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--band", type=float, default=3.0, help="edge detail in um")
    parser.add_argument("--open-bands", nargs=3, metavar=("LAYER", "PITCH", "WIDTH"),
                        help="bands from the west edge on this pitch, in um, kept free of obstruction")
    parser.add_argument("--cuts", metavar="GDS", help="the block's layout, whose cuts in the edge band join the obstruction")
    parser.add_argument("--cut-layers", nargs="+", default=[], metavar="NAME:LAYER",
                        help="cut layers by LEF name and GDS layer number")
    args = parser.parse_args()

    lines = open(args.source).read().splitlines()

    size = next(re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines
                if re.match(r"\s*SIZE ", line))
    if size is None:
        sys.exit("abstract_shapes: no SIZE line")
    width = float(size.group(1))
    height = float(size.group(2))

    # obstruction rectangles by layer, with their line numbers
    obstruction_start = next((n for n, line in enumerate(lines) if line.strip() == "OBS"), None)
    if obstruction_start is None:
        sys.exit("abstract_shapes: no OBS section")
    obstruction = {}
    layer = None
    obstruction_end = None
    for number in range(obstruction_start + 1, len(lines)):
        words = lines[number].split()
        if words and words[0] == "END":
            obstruction_end = number
            break
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            obstruction.setdefault(layer, []).append((rect, number))
        elif words:
            sys.exit(f"abstract_shapes: line {number + 1} not read: {lines[number]}")

    # The abstract draws a pin as a short stub and the block's own wire behind it as obstruction. A
    # rule checker that knows no net for an obstruction reads the stub's inner end as a line end
    # with foreign metal in its keep-out, so every obstruction rectangle within the edge band that
    # touches the pin, directly or through another such rectangle, moves into the pin. The moved
    # shapes go after the last RECT of the pin's layer.
    moved = set()
    insert_after = {}
    pin = None
    use = None
    layer = None
    pins_seen = 0
    pins_grown = 0
    for number in range(obstruction_start):
        words = lines[number].split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            use = None
            grown = False
        elif words[:1] == ["USE"]:
            use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin and use == "SIGNAL":
            rect = tuple(float(value) for value in words[1:5])
            found = [rect]
            queue = [rect]
            while queue:
                current = queue.pop()
                for other, other_number in obstruction.get(layer, []):
                    if other_number in moved or not overlaps(current, other):
                        continue
                    if not inside_band(other, width, height, args.band):
                        continue
                    moved.add(other_number)
                    found.append(other)
                    queue.append(other)
            if len(found) > 1:
                indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
                insert_after.setdefault(number, []).extend(
                    f"{indent}RECT  {' '.join(f'{value:g}' for value in shape)} ;"
                    for shape in found[1:])
                grown = True
        elif words[:2] == ["END", pin] and pin:
            pins_seen += use == "SIGNAL"
            pins_grown += use == "SIGNAL" and grown
            pin = None

    # obstruction on the banded layer, cut into the pieces between the bands that the block leaves
    # free for the wiring above it
    cut = {}
    opened = 0.0
    if args.open_bands:
        band_layer = args.open_bands[0]
        pitch = float(args.open_bands[1])
        band = float(args.open_bands[2])
        for rect, number in obstruction.get(band_layer, []):
            if number in moved:
                continue
            left, bottom, right, top = rect
            pieces = []
            x = left
            start = int(left // pitch)
            for index in range(start, int(right // pitch) + 1):
                band_left = index * pitch
                band_right = band_left + band
                if band_right <= x or band_left >= right:
                    continue
                if band_left > x:
                    pieces.append((x, bottom, band_left, top))
                opened += (min(band_right, right) - max(band_left, x)) * (top - bottom)
                x = max(x, band_right)
            if x < right:
                pieces.append((x, bottom, right, top))
            if pieces != [rect]:
                indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
                cut[number] = [f"{indent}RECT  {' '.join(f'{value:g}' for value in piece)} ;"
                               for piece in pieces]
        if not obstruction.get(band_layer):
            sys.exit(f"abstract_shapes: no obstruction on {band_layer}")

    # The abstract draws no cut layer, so the top's router could set a via beside the block's own
    # via at a pin closer than the cut spacing. The block's cuts within the edge band join the
    # obstruction.
    cut_lines = []
    cut_counts = {}
    if args.cuts:
        if not args.cut_layers or obstruction_end is None:
            sys.exit("abstract_shapes: --cuts needs --cut-layers and an OBS section with its END")
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(args.cuts)
        macro = next(re.match(r"MACRO (\S+)", line).group(1) for line in lines if line.startswith("MACRO "))
        cell = layout.cell(macro)
        if cell is None:
            sys.exit(f"abstract_shapes: {args.cuts} holds no cell {macro}")
        for entry in args.cut_layers:
            name, number = entry.split(":")
            index = layout.find_layer(int(number), 0)
            cut_counts[name] = 0
            if index is None:
                continue
            shapes = cell.begin_shapes_rec(index)
            rects = []
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                centre_x = (box.left + box.right) / 2
                centre_y = (box.bottom + box.top) / 2
                if min(centre_x, centre_y, width - centre_x, height - centre_y) < args.band:
                    rects.append((box.left, box.bottom, box.right, box.top))
                shapes.next()
            if rects:
                cut_lines.append(f"    LAYER {name} ;")
                cut_lines.extend(f"     RECT  {' '.join(f'{value:g}' for value in rect)} ;" for rect in sorted(set(rects)))
                cut_counts[name] = len(set(rects))

    output = []
    for number, line in enumerate(lines):
        if number in moved:
            continue
        if number == obstruction_end:
            output.extend(cut_lines)
        if number in cut:
            output.extend(cut[number])
        else:
            output.append(line)
        output.extend(insert_after.get(number, []))
    with open(args.target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"abstract_shapes: {pins_grown} of {pins_seen} signal pins took {len(moved)} "
          f"obstruction rectangles")
    if args.cuts:
        print("abstract_shapes: cuts in the edge band " + ", ".join(f"{name} {count}" for name, count in cut_counts.items()))
    if args.open_bands:
        print(f"abstract_shapes: {opened:.0f} um2 of {args.open_bands[0]} obstruction opened in "
              f"{len(cut)} rectangles")


if __name__ == "__main__":
    main()
