import argparse
import re
import struct
import sys
import zlib
from collections import Counter

SCALE = 3  # pixels per micron


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    pattern = r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;"
    for name, master, x, y, orient in re.findall(pattern, components):
        if master in sizes:
            macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, macros


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_overflow(path):
    text = open(path).read()
    pattern = (r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)"
               r".*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = []
    for match in re.finditer(pattern, text, re.S | re.M):
        direction = match.group(1)
        capacity, usage, over = (int(match.group(i)) for i in (2, 3, 4))
        box = tuple(float(match.group(i)) for i in (5, 6, 7, 8))
        edges.append((direction, capacity, usage, over, box))
    if text.count("violation type") != len(edges):
        sys.exit("congestion report: %d entries, %d parsed" % (text.count("violation type"), len(edges)))
    return edges


def macro_boxes(macros, sizes):
    boxes = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, (x, y, x + width, y + height)))
    return boxes


def short_name(name):
    match = re.search(r"u_slice_(\d+)\.u_macro_(\w)", name)
    if match:
        return "slice %s %s" % match.groups()
    match = re.search(r"bank\[(\d+)\]", name)
    return "queue bank %s" % match.group(1) if match else name


def place_of(box, macros):
    cx = (box[0] + box[2]) / 2
    cy = (box[1] + box[3]) / 2
    for name, (x0, y0, x1, y1) in macros:
        if x0 <= cx <= x1 and y0 <= cy <= y1:
            return "over " + short_name(name)
    nearest = min(macros, key=lambda m: max(m[1][0] - cx, cx - m[1][2], 0) + max(m[1][1] - cy, cy - m[1][3], 0))
    x0, y0, x1, y1 = nearest[1]
    gap = max(x0 - cx, cx - x1, 0) + max(y0 - cy, cy - y1, 0)
    if gap <= 5:
        side = "west" if cx < x0 else "east" if cx > x1 else "south" if cy < y0 else "north"
        return "%s edge of %s" % (side, short_name(nearest[0]))
    return "logic between macros"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def draw(path, die, macros, edges):
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(box, color):
        for y in range(max(int(box[1] * SCALE), 0), min(int(box[3] * SCALE) + 1, height)):
            row = pixels[height - 1 - y]
            for x in range(max(int(box[0] * SCALE), 0), min(int(box[2] * SCALE) + 1, width)):
                row[3 * x:3 * x + 3] = color

    fill((0, 0, die[2], 0.4), (0, 0, 0))
    fill((0, die[3] - 0.4, die[2], die[3]), (0, 0, 0))
    fill((0, 0, 0.4, die[3]), (0, 0, 0))
    fill((die[2] - 0.4, 0, die[2], die[3]), (0, 0, 0))
    for _, box in macros:
        fill(box, (190, 190, 190))
    for direction, _, _, over, box in edges:
        grow = 1.0
        color = (220, 0, 0) if over > 2 else (255, 120, 0)
        if direction == "Vertical":
            color = (0, 0, 220)
        fill((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), color)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description="Place the global router's overflow on the floorplan.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--lef", action="append", required=True, help="LEF of each macro, repeated")
    parser.add_argument("--png")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, placed = read_def(args.def_path, sizes)
    macros = macro_boxes(placed, sizes)
    edges = read_overflow(args.report)

    places = Counter()
    over_by_place = Counter()
    for direction, _, _, over, box in edges:
        where = place_of(box, macros)
        places[(where, direction)] += 1
        over_by_place[(where, direction)] += over
    print("%-32s %-10s %6s %6s" % ("where", "direction", "edges", "over"))
    for (where, direction), count in sorted(places.items(), key=lambda item: -over_by_place[item[0]]):
        print("%-32s %-10s %6d %6d" % (where, direction, count, over_by_place[(where, direction)]))
    print("total edges %d, tracks over %d" % (len(edges), sum(edge[3] for edge in edges)))
    if args.png:
        draw(args.png, die, macros, edges)


if __name__ == "__main__":
    main()
