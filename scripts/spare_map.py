#!/usr/bin/env python3

import argparse
import re
import struct
import subprocess
import sys

GROUP_WIDTH_UM = 3.78


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (spare_g\d+_\w+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             components):
        name, master, x, y = match.groups()
        places[name] = (master, int(x) / dbu, int(y) / dbu)

    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    driven = set(re.findall(r"\( (spare_g\d+_\w+) (?:Y|L) \)", nets))
    return die, places, driven


def groups_of(places, driven):
    groups = {}
    for name, (master, x, y) in places.items():
        group, kind = re.match(r"(spare_g\d+)_(\w+)", name).groups()
        entry = groups.setdefault(group, {"x": x, "y": y, "cells": 0, "used": []})
        entry["x"] = min(entry["x"], x)
        entry["cells"] += 1
        if kind != "tielo" and name in driven:
            entry["used"].append(kind)
    return groups


def image_size(path):
    with open(path, "rb") as handle:
        header = handle.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is no PNG file")
    return struct.unpack(">II", header[16:24])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", help="picture of the whole die")
    parser.add_argument("--resolution", type=float, default=0.2, help="um a pixel of the picture")
    parser.add_argument("--out", help="marked picture")
    parser.add_argument("--width", type=int, default=480, help="width of the marked picture")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="close-up of this window, in um")
    args = parser.parse_args()

    die, places, driven = read_def(args.def_file)
    groups = groups_of(places, driven)
    if not groups:
        fail(f"{args.def_file} has no spare groups")

    print(f"{'group':<10} {'x um':>8} {'y um':>8} {'cells':>5}  used")
    for name in sorted(groups):
        entry = groups[name]
        print(f"{name:<10} {entry['x']:8.3f} {entry['y']:8.3f} {entry['cells']:5d}  {' '.join(sorted(entry['used'])) or '-'}")
    used = sum(len(entry["used"]) for entry in groups.values())
    print(f"{len(groups)} groups, {len(places)} cells, {used} used")

    if not args.image:
        return
    # The picture has the die in its middle with an equal margin all round.
    width, height = image_size(args.image)
    die_width = (die[2] - die[0]) / args.resolution
    die_height = (die[3] - die[1]) / args.resolution
    margin_x = (width - die_width) / 2
    margin_y = (height - die_height) / 2
    if margin_x < 0 or margin_y < 0 or abs(margin_x - margin_y) > 2:
        fail(f"{args.image} is no picture of the die at {args.resolution} um a pixel")

    draw = {"red": [], "yellow": []}
    for entry in groups.values():
        x = margin_x + (entry["x"] + GROUP_WIDTH_UM / 2 - die[0]) / args.resolution
        y = margin_y + (die[3] - entry["y"]) / args.resolution
        colour = "yellow" if entry["used"] else "red"
        draw[colour].append(f"circle {x:.1f},{y:.1f} {x + 14:.1f},{y:.1f}")
    command = ["convert", args.image, "-fill", "none", "-strokewidth", "4"]
    for colour, shapes in draw.items():
        if shapes:
            command += ["-stroke", colour, "-draw", " ".join(shapes)]
    if args.area:
        x0, y0, x1, y1 = args.area
        left = margin_x + (x0 - die[0]) / args.resolution
        top = margin_y + (die[3] - y1) / args.resolution
        command += ["-crop", f"{(x1 - x0) / args.resolution:.0f}x{(y1 - y0) / args.resolution:.0f}+{left:.0f}+{top:.0f}",
                    "+repage"]
    command += ["-resize", f"{args.width}x", "-colors", "256", args.out]
    subprocess.run(command, check=True)


if __name__ == "__main__":
    main()
