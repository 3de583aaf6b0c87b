#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from congestion_map import read_sizes

VERTICAL_LAYERS = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
MACRO = re.compile(r"u_slice_(\d)\.u_macro_([ab])\.u_ram$")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def segments(route, layer_pattern):
    # Each wire of a routed net, as (layer, x0, y0, x1, y1), with '*' taken
    # from the point before.
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (?:\d+ )?((?:\( [^)]* \)\s*)+)", route):
        layer = match.group(1)
        if not layer_pattern.match(layer):
            continue
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2))
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                yield layer, previous[0], previous[1], x, y
            else:
                x, y = int(x), int(y)
            previous = (x, y)


def main():
    parser = argparse.ArgumentParser(description="Cell area against row area in the west strip, each slice "
                                                 "channel and the east strip of a routed DEF, and the vertical "
                                                 "wire in each channel against its tracks.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [os.path.join(platform, name) for name in ("fakeram_256x128.lef", "fakeregfile_128x64.lef")]
    sizes = read_sizes(lefs)
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not units or not components or not nets or not rows:
        sys.exit("cannot read the DEF's units, components, rows or nets")
    dbu = float(units.group(1))
    core_x0 = min(int(x) for x, _, _, _ in rows) / dbu
    core_x1 = max(int(x) + int(count) * int(step) for x, _, count, step in rows) / dbu

    cells = []
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1)):
        if master not in sizes:
            sys.exit("no LEF size for " + master)
        x, y = int(x) / dbu, int(y) / dbu
        width, height = sizes[master]
        match = MACRO.search(name.replace("\\", ""))
        if match:
            macros[(int(match.group(1)), match.group(2))] = (x, y, x + width, y + height)
        elif not master.startswith(SKIPPED) and master not in ("fakeregfile_128x64",):
            cells.append((x + width / 2, y + height / 2, width * height))
    if len(macros) != 16:
        sys.exit("found %d weight macros, expected 16" % len(macros))

    west_x1 = min(box[0] for box in macros.values())
    east_x0 = max(box[2] for box in macros.values())
    regions = [("west strip", (core_x0, 0, west_x1, 1e9))]
    for k in range(8):
        a, b = macros[(k, "a")], macros[(k, "b")]
        regions.append(("channel %d" % k, (a[2], a[1], b[0], a[3])))
    regions.append(("east strip", (east_x0, 0, core_x1, 1e9)))
    row_height = 0.27
    core_y = [int(y) / dbu for _, y, _, _ in rows]
    core_height = max(core_y) + row_height - min(core_y)

    wire = {name: dict.fromkeys(VERTICAL_LAYERS, 0.0) for name, _ in regions}
    layer_pattern = re.compile("|".join(VERTICAL_LAYERS) + "$")
    for entry in nets.group(1).split(" ;"):
        for layer, x0, y0, x1, y1 in segments(entry, layer_pattern):
            if x0 != x1:
                continue
            x = x0 / dbu
            low, high = sorted((y0 / dbu, y1 / dbu))
            for name, (rx0, ry0, rx1, ry1) in regions[1:-1]:
                if rx0 <= x <= rx1:
                    wire[name][layer] += max(0.0, min(high, ry1) - max(low, ry0))

    print("%-11s %8s %9s %9s %6s %8s %8s %8s %6s" % ("region", "width", "area um2", "cells um2", "fill",
                                                     "M3 used", "M3 tracks", "M5 used", "M3 %"))
    for name, (x0, y0, x1, y1) in regions:
        height = min(y1, core_height) - y0 if y1 < 1e9 else core_height
        area = sum(a for cx, cy, a in cells if x0 <= cx < x1 and y0 <= cy < y1)
        rows_area = (x1 - x0) * height
        line = "%-11s %8.2f %9.0f %9.0f %5.0f%%" % (name, x1 - x0, rows_area, area, 100 * area / rows_area)
        if name.startswith("channel"):
            used = {layer: length / height for layer, length in wire[name].items()}
            tracks = (x1 - x0) / VERTICAL_LAYERS["M3"]
            line += " %8.0f %8.0f %8.0f %5.0f%%" % (used["M3"], tracks, used["M5"], 100 * used["M3"] / tracks)
        print(line)


if __name__ == "__main__":
    main()
