#!/usr/bin/env python3
"""Measures how much of a metal-only change lies in the windows that DRC sampled.

Sign-off's drc check runs the deck on a sample of the die's windows and writes
each window's GDS to its drc folder. This script reads the extent of each
window from the metal in its GDS (M1 to M5 drawing layers, else the cell
layers), then counts the wire length, the vias and the metal patches that the change added, net
by net (the shapes of the final DEF that the base DEF does not have, as in
eco_layers.py), and how much of each lies inside a window.

Several drc folders (runs with other --seed draws) may be given; the windows
of all of them count, and a wire is measured along the union of the windows,
so that overlapping windows count once.

It is a report, not a check: it prints the figures and fails only when it
cannot read its inputs or finds no window.

    $PYTHON_EXE scripts/patch_drc_cover.py BASE_DEF FINAL_DEF NETS_FILE DRC_DIR...
"""

import collections
import glob
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_layers  # noqa: E402

# GDS layer numbers of the kit's M1 to M5, then of the cell layers, by which a
# window's extent is read when it holds no metal of the first list.
METAL_LAYERS = (21, 25, 35, 45, 55)
CELL_LAYERS = (1, 2, 7, 10, 11, 12, 13, 16, 17, 18)


def window_box(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not tops:
        sys.exit("cover: %s has no top cell" % path)
    top = tops[0]
    for numbers in (METAL_LAYERS, CELL_LAYERS):
        box = None
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in numbers:
                continue
            extent = top.bbox_per_layer(index)
            if extent.empty():
                continue
            box = extent if box is None else box + extent
        if box is not None:
            found = box.to_dtype(layout.dbu)
            return (found.left, found.bottom, found.right, found.top)
    return None


def covered(low, high, intervals):
    """Length of [low, high] inside the union of the intervals."""
    total = 0.0
    reach = low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    base_def, final_def, nets_file = sys.argv[1:4]
    paths = []
    for drc_dir in sys.argv[4:]:
        found = sorted(glob.glob(os.path.join(drc_dir, "window*.gds")),
                       key=lambda p: int(re.findall(r"window(\d+)\.gds$", p)[0]))
        if not found:
            sys.exit("cover: no window GDS in %s" % drc_dir)
        paths += found
    windows = []
    for path in paths:
        box = window_box(path)
        if box is None:
            print("WINDOW %s holds no shape on the layers read" % os.path.basename(path))
            continue
        windows.append(box)
    if not windows:
        sys.exit("cover: no window GDS with shapes in %s" % " ".join(sys.argv[4:]))

    base = eco_layers.split(eco_layers.sections(base_def)["NETS"])
    final = eco_layers.split(eco_layers.sections(final_def)["NETS"])
    with open(nets_file) as handle:
        nets = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not nets:
        sys.exit("cover: %s lists no net" % nets_file)

    wire_um = wire_in_um = 0.0
    vias = vias_in = rects = 0
    touched = set()
    for name in nets:
        if name not in final:
            sys.exit("cover: net %s is not in %s" % (name, final_def))
        added = (collections.Counter(eco_layers.shapes(final[name]))
                 - collections.Counter(eco_layers.shapes(base.get(name, ""))))
        for (layer, shape), count in added.items():
            if shape.startswith("wire"):
                match = re.match(r"wire (\S+) (\S+)(?: \S+)? to (\S+) (\S+)", shape)
                if not match:
                    sys.exit("cover: unparsed wire '%s' of net %s" % (shape, name))
                x0, y0, x1, y1 = [int(v) / 1000 for v in match.groups()]
                if x0 != x1 and y0 != y1:
                    sys.exit("cover: wire '%s' of net %s is not straight" % (shape, name))
                wire_um += (abs(x1 - x0) + abs(y1 - y0)) * count
                # The windows that the wire meets, as intervals along it.
                along = x0 == x1 and y0 != y1
                low, high = (min(y0, y1), max(y0, y1)) if along else (min(x0, x1), max(x0, x1))
                intervals = []
                for left, bottom, right, top in windows:
                    if along and left <= x0 <= right and bottom <= high and low <= top:
                        intervals.append((bottom, top))
                    elif not along and bottom <= y0 <= top and left <= high and low <= right:
                        intervals.append((left, right))
                if intervals:
                    touched.add(name)
                    wire_in_um += covered(low, high, intervals) * count
            elif shape.startswith("rect"):
                # A patch of metal at a point (DEF RECT): counted, not measured.
                rects += count
            elif layer.startswith("via "):
                match = re.search(r"at \('(\S+)', '(\S+)'\)", shape)
                if not match:
                    sys.exit("cover: unparsed via '%s' of net %s" % (shape, name))
                x, y = int(match.group(1)) / 1000, int(match.group(2)) / 1000
                vias += count
                if any(l <= x <= r and b <= y <= t for l, b, r, t in windows):
                    vias_in += count
                    touched.add(name)
            else:
                sys.exit("cover: unparsed shape '%s' on %s of net %s" % (shape, layer, name))

    print("COVER windows %d of %d GDS files read" % (len(windows), len(paths)))
    print("COVER nets %d changed, %d with new metal in a sampled window" % (len(nets), len(touched)))
    print("COVER wire %.1f um added, %.1f um (%.0f%%) in the windows"
          % (wire_um, wire_in_um, 100 * wire_in_um / wire_um if wire_um else 0))
    print("COVER vias %d added, %d in the windows; %d metal patches (RECT) added, not placed"
          % (vias, vias_in, rects))


if __name__ == "__main__":
    main()
