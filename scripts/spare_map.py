#!/usr/bin/env python3

import argparse
import math
import re
import struct
import subprocess
import sys
import tempfile

GROUP_WIDTH_UM = 3.78
WIRE_COLOUR = "white"
CELL_COLOUR = "#ff8000"
LEGEND_TEXT_PX = 12
LABEL_TEXT_PX = 11
WIRE_PX = 1.0
CASING_PX = 0.4
FILL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
WIRE_KEYWORDS = ("MASK", "TAPER", "TAPERRULE", "STYLE")
WIRE_TOKEN = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|VIRTUAL \( (\S+) (\S+) \)"
                        r"|\( (\S+) (\S+)(?: -?\d+)? \)|(\S+)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def section(text, keyword, path):
    begin = text.find(f"\n{keyword} ")
    end = text.find(f"\nEND {keyword}", begin)
    if begin < 0 or end < 0:
        fail(f"{path} has no {keyword} section")
    return text[begin:end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    dbu = int(units.group(1))
    return {
        "dbu": dbu,
        "die": [int(value) / dbu for value in die.groups()],
        "components": section(text, "COMPONENTS", path),
        "nets": section(text, "NETS", path),
    }


def spare_places(layout):
    places = {}
    for name, master, x, y in COMPONENT.findall(layout["components"]):
        if re.match(r"spare_g\d+_\w+$", name):
            places[name] = (master, int(x) / layout["dbu"], int(y) / layout["dbu"])
    driven = set(re.findall(r"\( (spare_g\d+_\w+) (?:Y|L) \)", layout["nets"]))
    return places, driven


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


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and words[0] != "cell":
                names.append(words[0])
    if not names:
        fail(f"{path} lists no names")
    return names


# LEF SIZES AND WIRE WIDTHS
def read_lef(paths):
    sizes, widths = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if width and re.search(r"^\s*TYPE ROUTING ;", body, re.M):
                widths[name] = float(width.group(1))
    return sizes, widths


def cell_boxes(layout, names, sizes):
    wanted = set(names)
    boxes, fill = [], 0
    for name, master, x, y in COMPONENT.findall(layout["components"]):
        if name not in wanted:
            continue
        wanted.discard(name)
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name})")
        if FILL_MASTER.match(master):
            fill += 1
            continue
        width, height = sizes[master]
        x, y = int(x) / layout["dbu"], int(y) / layout["dbu"]
        boxes.append((x, y, x + width, y + height))
    if wanted:
        fail(f"{len(wanted)} listed cells are not placed in the DEF, {sorted(wanted)[0]} first")
    return boxes, fill


# WIRES OF THE LISTED NETS
# Segments, patches and vias in um of each net's regular wiring. A point's
# extension and a via's size are left out, the picture being far coarser.
def net_wires(layout, names):
    wanted = set(names)
    wires = {}
    for entry in re.split(r"\n\s*- ", layout["nets"])[1:]:
        name = entry.split(None, 1)[0]
        if name not in wanted:
            continue
        wanted.discard(name)
        shapes = wires[name] = []
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", entry)[1:]:
            words = statement.split("+", 1)[0].rstrip(" ;\n").split(None, 1)
            if len(words) < 2:
                continue
            layer, last = words[0], None
            for match in WIRE_TOKEN.finditer(words[1]):
                found = match.groups()
                rect, virtual, point, word = found[0:4], found[4:6], found[6:8], found[8]
                if rect[0] is not None and last:
                    x0, y0, x1, y1 = (int(value) / layout["dbu"] for value in rect)
                    shapes.append(("rect", layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                elif virtual[0] is not None or point[0] is not None:
                    x, y = point if point[0] is not None else virtual
                    x = last[0] if x == "*" else int(x) / layout["dbu"]
                    y = last[1] if y == "*" else int(y) / layout["dbu"]
                    if last and point[0] is not None:
                        shapes.append(("line", layer, last[0], last[1], x, y))
                    last = (x, y)
                elif word and last and re.match(r"[A-Za-z]", word) and word not in WIRE_KEYWORDS:
                    shapes.append(("via", layer, last[0], last[1], last[0], last[1]))
    if wanted:
        fail(f"{len(wanted)} listed nets are not in the DEF, {sorted(wanted)[0]} first")
    return wires


def leaving(wires, area):
    x0, y0, x1, y1 = area
    reach = []
    for name, shapes in wires.items():
        points = [point for shape in shapes for point in (shape[2:4], shape[4:6])]
        farthest = max((math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)) for x, y in points), default=0)
        if farthest > 0:
            reach.append((farthest, name))
    return sorted(reach, reverse=True)


def image_size(path):
    with open(path, "rb") as handle:
        header = handle.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is no PNG file")
    return struct.unpack(">II", header[16:24])


# HIGHLIGHTS
# Drawn after the crop and the scaling, so that a 20 nm wire still shows as a
# line of WIRE_PX. The drawing goes through an MVG file read as an image,
# because the policy of ImageMagick refuses -draw @file and a large change
# overruns the limit of one argument.
def highlight_mvg(wires, boxes, widths, place, um_to_px, size):
    def corners(x0, y0, x1, y1):
        (left, top), (right, bottom) = place(min(x0, x1), max(y0, y1)), place(max(x0, x1), min(y0, y1))
        return left, top, right, bottom

    lines, boxes_px = [], []
    for shapes in wires.values():
        for kind, layer, x0, y0, x1, y1 in shapes:
            width = max(widths.get(layer, 0) * um_to_px, WIRE_PX)
            if kind == "line":
                lines.append((*place(x0, y0), *place(x1, y1), width))
            elif kind == "rect":
                boxes_px.append((WIRE_COLOUR, *corners(x0, y0, x1, y1)))
            else:
                left, top = place(x0, y0)
                boxes_px.append((WIRE_COLOUR, left - width / 2, top - width / 2, left + width / 2, top + width / 2))
    boxes_px += [(CELL_COLOUR, *corners(*box)) for box in boxes]

    # A thin black casing first, so that the highlight stands out on the
    # light cell rows as well as on the coloured wiring.
    mvg = [f"viewbox 0 0 {size[0]} {size[1]}", "stroke-linecap square", "push graphic-context", "stroke black",
           "fill black"]
    mvg += [f"stroke-width {width + 2 * CASING_PX:.2f} line {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}"
            for x0, y0, x1, y1, width in lines]
    mvg += [f"stroke-width {2 * CASING_PX:.2f} rectangle {left:.2f},{top:.2f} {right:.2f},{bottom:.2f}"
            for _, left, top, right, bottom in boxes_px]
    mvg += ["pop graphic-context", "push graphic-context", f"stroke {WIRE_COLOUR}"]
    mvg += [f"stroke-width {width:.2f} line {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}" for x0, y0, x1, y1, width in lines]
    mvg += ["pop graphic-context", "push graphic-context", "stroke none"]
    mvg += [f"fill {colour} rectangle {left:.2f},{top:.2f} {right:.2f},{bottom:.2f}"
            for colour, left, top, right, bottom in boxes_px]
    mvg.append("pop graphic-context")
    return "\n".join(mvg) + "\n"


def legend(width, entries):
    height = LEGEND_TEXT_PX * 3 // 2 * len(entries) + 6
    command = ["(", "-size", f"{width}x{height}", "xc:black", "-font", "DejaVu-Sans", "-pointsize", str(LEGEND_TEXT_PX)]
    for row, (colour, shape, text) in enumerate(entries):
        middle = 3 + LEGEND_TEXT_PX * 3 // 4 + row * LEGEND_TEXT_PX * 3 // 2
        if shape == "circle":
            command += ["-fill", "none", "-stroke", colour, "-strokewidth", "2",
                        "-draw", f"circle 14,{middle} 19,{middle}"]
        elif shape == "line":
            command += ["-fill", colour, "-stroke", "none", "-draw", f"rectangle 6,{middle - 1} 22,{middle + 1}"]
        else:
            command += ["-fill", colour, "-stroke", "none", "-draw", f"rectangle 9,{middle - 4} 19,{middle + 4}"]
        command += ["-fill", "white", "-stroke", "none", "-annotate", f"+30+{middle + LEGEND_TEXT_PX * 2 // 5}", text]
    return command + [")", "-append"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", help="picture of the whole die")
    parser.add_argument("--resolution", type=float, default=0.2, help="um a pixel of the picture")
    parser.add_argument("--out", help="marked picture")
    parser.add_argument("--width", type=int, default=480, help="width of the marked picture")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="close-up of this window, in um")
    parser.add_argument("--nets", help="list of changed nets whose wires are drawn")
    parser.add_argument("--cells", help="list of new cells, the first word of each line, whose boxes are drawn")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cell sizes and wire widths")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    places, driven = spare_places(layout)
    groups = groups_of(places, driven)
    if not groups:
        fail(f"{args.def_file} has no spare groups")

    print(f"{'group':<10} {'x um':>8} {'y um':>8} {'cells':>5}  used")
    for name in sorted(groups):
        entry = groups[name]
        print(f"{name:<10} {entry['x']:8.3f} {entry['y']:8.3f} {entry['cells']:5d}  {' '.join(sorted(entry['used'])) or '-'}")
    used = sum(len(entry["used"]) for entry in groups.values())
    print(f"{len(groups)} groups, {len(places)} cells, {used} used")

    # CHANGE
    sizes, widths = read_lef(args.lef)
    if (args.nets or args.cells) and not (sizes and widths):
        fail("the wires and cells of a change need the technology and cell LEFs (--lef)")
    wires = net_wires(layout, read_names(args.nets)) if args.nets else {}
    boxes, fill = cell_boxes(layout, read_names(args.cells), sizes) if args.cells else ([], 0)
    if args.nets:
        segments = sum(len(shapes) for shapes in wires.values())
        print(f"{len(wires)} changed nets, {segments} wire segments and vias")
        for name in sorted(wires):
            if not wires[name]:
                print(f"  {name} has no wires")
        if args.area:
            beyond = leaving(wires, args.area)
            print(f"{len(beyond)} of them leave the close-up")
            for distance, name in beyond:
                print(f"  {name:<40} {distance:7.1f} um beyond it")
    if args.cells:
        print(f"{len(boxes)} new cells drawn, {fill} new fill and decap cells left out")

    if args.image:
        draw_picture(args, layout["die"], groups, wires, boxes, widths)


def draw_picture(args, die, groups, wires, boxes, widths):
    # The picture has the die in its middle with an equal margin all round.
    width, height = image_size(args.image)
    margin_x = (width - (die[2] - die[0]) / args.resolution) / 2
    margin_y = (height - (die[3] - die[1]) / args.resolution) / 2
    if margin_x < 0 or margin_y < 0 or abs(margin_x - margin_y) > 2:
        fail(f"{args.image} is no picture of the die at {args.resolution} um a pixel")

    def place(x, y):
        return margin_x + (x - die[0]) / args.resolution, margin_y + (die[3] - y) / args.resolution

    left, top, crop_width, crop_height = 0, 0, width, height
    if args.area:
        x0, y0, x1, y1 = args.area
        left, top = (round(value) for value in place(x0, y1))
        crop_width, crop_height = round((x1 - x0) / args.resolution), round((y1 - y0) / args.resolution)
    scale = args.width / crop_width

    def place_out(x, y):
        x, y = place(x, y)
        return (x - left) * scale, (y - top) * scale

    def circles(position, radius, stroke):
        shapes = {"red": [], "yellow": []}
        for entry in groups.values():
            x, y = position(entry["x"] + GROUP_WIDTH_UM / 2, entry["y"])
            shapes["yellow" if entry["used"] else "red"].append(f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}")
        command = ["-fill", "none", "-strokewidth", str(stroke)]
        for colour, primitives in shapes.items():
            if primitives:
                command += ["-stroke", colour, "-draw", " ".join(primitives)]
        return command

    highlights = tempfile.NamedTemporaryFile("w", suffix=".mvg")
    highlights.write(highlight_mvg(wires, boxes, widths, place_out, scale / args.resolution,
                                   (args.width, round(crop_height * scale))))
    highlights.flush()
    overlay = ["(", "-background", "none", f"mvg:{highlights.name}", ")", "-composite"] if wires or boxes else []

    # The whole die has its circles drawn before it is scaled down. A close-up
    # draws them after its crop and scaling, at a size that takes in the
    # group, over the highlights.
    radius = max(8.0, GROUP_WIDTH_UM / 2 * scale / args.resolution + 3)
    if args.area:
        command = ["convert", args.image, "-crop", f"{crop_width}x{crop_height}+{left}+{top}", "+repage",
                   "-resize", f"{args.width}x"] + overlay + circles(place_out, radius, 3)
    else:
        command = ["convert", args.image] + circles(place, 14, 4) + ["-resize", f"{args.width}x"] + overlay

    # LABELS
    if args.area:
        command += ["-stroke", "none", "-font", "DejaVu-Sans-Bold", "-pointsize", str(LABEL_TEXT_PX),
                    "-undercolor", "#000000d0"]
        for name, entry in sorted(groups.items()):
            x, y = place_out(entry["x"] + GROUP_WIDTH_UM / 2, entry["y"])
            command += ["-fill", "yellow" if entry["used"] else "red",
                        "-annotate", f"+{x + radius + 3:.0f}+{y + LABEL_TEXT_PX * 2 // 5:.0f}",
                        name.replace("spare_", "")]
        command += ["-undercolor", "none"]

    if wires or boxes:
        entries = []
        if wires:
            text = f"wires of the {len(wires)} changed nets"
            beyond = leaving(wires, args.area) if args.area else []
            if beyond:
                text += f", {len(beyond)} of them leaving the picture, by up to {beyond[0][0]:.0f} um"
            entries.append((WIRE_COLOUR, "line", text))
        if boxes:
            entries.append((CELL_COLOUR, "box", f"the {len(boxes)} new cells, fill and decap left out"))
        entries += [("red", "circle", "spare group with every cell free"),
                    ("yellow", "circle", "spare group with a cell in use")]
        command += legend(args.width, entries)
    command += ["-colors", "256", "-depth", "8", args.out]
    subprocess.run(command, check=True)


if __name__ == "__main__":
    main()
