#!/usr/bin/env python3
"""Which DRC windows of a sign-off run lie over an area of the die."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

# V0 stays inside a window, where the supply rails on M1 run across the die.
LAYER = (18, 0)


def extent(path):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*LAYER)
    if index is None:
        return None
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    if region.is_empty():
        return None
    box = region.bbox()
    return [value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the drc folder of a sign-off run")
    parser.add_argument("area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()
    paths = sorted(glob.glob(os.path.join(args.folder, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not paths:
        print(f"FAIL  no window GDS in {args.folder}")
        return 1
    x0, y0, x1, y1 = args.area
    over = []
    for path in paths:
        box = extent(path)
        if box and box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1:
            over.append((os.path.basename(path), box))
    for name, box in over:
        print(f"  {name:<16} x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f} um")
    print(f"{len(over)} of {len(paths)} windows lie over x {x0:g} to {x1:g}, y {y0:g} to {y1:g} um")
    return 0 if over else 1


if __name__ == "__main__":
    sys.exit(main())
