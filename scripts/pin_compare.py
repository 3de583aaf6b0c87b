#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r"[()]|[^\s()]+")
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
WIRINGS = ("ROUTED", "FIXED", "COVER", "SHIELD")
SEGMENT_OPTIONS = ("SHAPE", "STYLE", "MASK")
SPECIAL_NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP")
SUPPLY_LAYER = "M9"
LISTED = 6                          # differences named on a verdict line


class CannotRun(Exception):
    pass


# DEF SECTIONS
def read_def(path):
    design = {"path": path, "dbu": None, "die": None, "tracks": {}, "site": None}
    texts = {}
    section = None
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if section:
                if line.startswith("END " + section):
                    texts[section] = (count, "".join(lines))
                    section = None
                    if len(texts) == 2:
                        break
                else:
                    lines.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CannotRun(f"{path}: DIEAREA is not a rectangle")
                design["die"] = numbers
            elif words[0] == "TRACKS" and len(words) >= 9:
                design["tracks"][(words[8], words[1])] = int(words[6])
            elif words[0] == "ROW" and design["site"] is None and "STEP" in words:
                design["site"] = int(words[words.index("STEP") + 1])
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
                count = int(words[1])
                lines = []
    if section:
        raise CannotRun(f"{path}: {section} section has no end")
    for key, title in (("dbu", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise CannotRun(f"{path}: no {title}")
    for section in ("PINS", "SPECIALNETS"):
        if section not in texts:
            raise CannotRun(f"{path}: no {section} section")
    design["pins"] = read_pins(*texts["PINS"], path)
    design["stripes"] = read_stripes(*texts["SPECIALNETS"], path)
    return design


def statements(text):
    return [TOKEN.findall(entry) for entry in text.split(";") if entry.strip()]


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError(f"point expected at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


# PINS
# Shapes are made absolute with their port's placement. Only the N
# orientation is read, which is the one every pin of this flow gets.
def read_pins(count, text, path):
    pins = {}
    for tokens in statements(text):
        name = tokens[1] if len(tokens) > 1 else "?"
        try:
            pin = read_pin(tokens)
        except (ValueError, IndexError) as error:
            raise CannotRun(f"{path}: PINS entry {name} is not read: {error}")
        if pin["name"] in pins:
            raise CannotRun(f"{path}: pin {pin['name']} is written twice")
        pins[pin["name"]] = pin
    if len(pins) != count:
        raise CannotRun(f"{path}: {len(pins)} pins read where the PINS header gives {count}")
    return pins


def read_pin(tokens):
    if tokens[0] != "-":
        raise ValueError("no '-' at its start")
    pin = {"name": tokens[1], "net": tokens[1], "use": "SIGNAL", "shapes": [], "unplaced": 0}
    pending = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"'{tokens[index]}' where '+' is expected")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword in ("DIRECTION", "USE"):
            if keyword == "USE":
                pin["use"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            pin["unplaced"] += len(pending)
            pending = []
        elif keyword == "LAYER":
            layer = tokens[index]
            x0, y0, index = point(tokens, index + 1)
            x1, y1, index = point(tokens, index)
            pending.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in PLACEMENTS:
            x, y, index = point(tokens, index)
            if tokens[index] != "N":
                raise ValueError(f"orientation {tokens[index]} is not read")
            index += 1
            for layer, x0, y0, x1, y1 in pending:
                pin["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
            pending = []
        else:
            raise ValueError(f"'+ {keyword}' is not read")
    pin["unplaced"] += len(pending)
    return pin


# SUPPLY STRIPES
# Every wire on the supply layer of a special net, as a rectangle. A stripe
# is a vertical path, and its ends are taken as written, with no extension,
# the same way on both sides.
def read_stripes(count, text, path):
    stripes = []
    nets = 0
    for tokens in statements(text):
        nets += 1
        try:
            stripes.extend(read_special_net(tokens))
        except (ValueError, IndexError) as error:
            raise CannotRun(f"{path}: SPECIALNETS entry {tokens[1] if len(tokens) > 1 else '?'} is not read: {error}")
    if nets != count:
        raise CannotRun(f"{path}: {nets} special nets read where the SPECIALNETS header gives {count}")
    return stripes


def read_special_net(tokens):
    if tokens[0] != "-":
        raise ValueError("no '-' at its start")
    net = tokens[1]
    stripes = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while index < len(tokens):
        if tokens[index] == "NEW":
            index = read_segment(tokens, index + 1, net, stripes)
        elif tokens[index] != "+":
            raise ValueError(f"'{tokens[index]}' where '+' or NEW is expected")
        elif tokens[index + 1] in WIRINGS:
            index += 3 if tokens[index + 1] == "SHIELD" else 2
            index = read_segment(tokens, index, net, stripes)
        elif tokens[index + 1] in SPECIAL_NET_OPTIONS:
            index += 3
        elif tokens[index + 1] in ("RECT", "POLYGON") and tokens[index + 2] != SUPPLY_LAYER:
            index += 3
            while index < len(tokens) and tokens[index] == "(":
                index = tokens.index(")", index) + 1
        else:
            raise ValueError(f"'+ {' '.join(tokens[index + 1:index + 3])}' is not read")
    return stripes


def read_segment(tokens, index, net, stripes):
    layer = tokens[index]
    width = int(tokens[index + 1])
    index += 2
    while tokens[index] == "+" and tokens[index + 1] in SEGMENT_OPTIONS:
        index += 3
    points = []
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(f"point '{' '.join(values)}' is not read")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
        elif tokens[index] == "MASK":
            index += 2
        elif tokens[index] in ("RECT", "VIRTUAL"):
            raise ValueError(f"{tokens[index]} in a wire is not read")
        else:
            index += 1
    if layer == SUPPLY_LAYER:
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1:
                raise ValueError(f"{layer} wire ( {x0} {y0} ) ( {x1} {y1} ) is not vertical")
            stripes.append((net, layer, x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1)))
    return index


# EDGES
def edges_touched(shapes, die):
    touched = set()
    for layer, x0, y0, x1, y1 in shapes:
        if x0 <= die[0]:
            touched.add("west")
        if x1 >= die[2]:
            touched.add("east")
        if y0 <= die[1]:
            touched.add("south")
        if y1 >= die[3]:
            touched.add("north")
    return touched


def from_edge(shapes, origin):
    return sorted((layer, x0 - origin, y0, x1 - origin, y1) for layer, x0, y0, x1, y1 in shapes)


def um(value, dbu):
    return f"{value / dbu:.3f}"


def difference(reference, layout, dbu):
    if not layout:
        return "not placed"
    if len(reference) != len(layout):
        return f"{len(layout)} shapes against {len(reference)}"
    parts = []
    for (layer0, ax0, ay0, ax1, ay1), (layer1, bx0, by0, bx1, by1) in zip(reference, layout):
        if layer0 != layer1:
            parts.append(f"{layer1} against {layer0}")
        if (ax1 - ax0, ay1 - ay0) != (bx1 - bx0, by1 - by0):
            parts.append(f"{um(bx1 - bx0, dbu)} x {um(by1 - by0, dbu)} um against "
                         f"{um(ax1 - ax0, dbu)} x {um(ay1 - ay0, dbu)}")
        if ay0 != by0:
            parts.append(f"y {by0 - ay0:+d}")
        if ax0 != bx0:
            parts.append(f"x from the edge {bx0 - ax0:+d}")
    return ", ".join(parts)


def listing(items):
    if not items:
        return "none"
    shown = "; ".join(items[:LISTED])
    more = f"; and {len(items) - LISTED} more" if len(items) > LISTED else ""
    return shown + more


class Report:
    def __init__(self):
        self.failed = 0

    def verdict(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name}  {figure}")
        if not ok:
            self.failed += 1


# EAST AND WEST PINS
def compare_side(report, name, edge, names, reference, layout):
    dbu = reference["dbu"]
    column = 2 if edge == "east" else 0
    differing = []
    layers = set()
    for pin in names:
        before = from_edge(reference["pins"][pin]["shapes"], reference["die"][column])
        after = from_edge(layout["pins"][pin]["shapes"], layout["die"][column])
        layers.update(shape[0] for shape in before)
        if before != after or layout["pins"][pin]["unplaced"]:
            differing.append(f"{pin} ({difference(before, after, dbu) or 'unplaced port'})")
    if differing:
        report.verdict(name, False, f"{len(differing)} of {len(names)} pins differ, in DEF units: "
                       f"{listing(differing)}")
    else:
        report.verdict(name, True, f"{len(names)} pins on {', '.join(sorted(layers))}, each with the first "
                       f"stepping's layer, size, y and distance from the {edge} edge")


# NORTH AND SOUTH PINS
# Their x moves with the floorplan, so only the edge and the order along it
# are shown. These lines are not judged here because the sign-off's frozen
# check judges pin order.
def show_order(edge, names, reference, layout):
    def along(design, pin):
        return (min(shape[1] for shape in design["pins"][pin]["shapes"]), pin)

    moved = [pin for pin in names if edges_touched(layout["pins"][pin]["shapes"], layout["die"]) != {edge}]
    kept = [pin for pin in names if pin not in moved]
    before = [pin for _, pin in sorted(along(reference, pin) for pin in kept)]
    after = [pin for _, pin in sorted(along(layout, pin) for pin in kept)]
    figures = []
    if moved:
        figures.append(f"{len(moved)} off the {edge} edge: {listing(moved)}")
    if before != after:
        index = next(index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1])
        figures.append(f"order differs from position {index + 1} on ({after[index]} where {before[index]} was)")
    state = "; ".join(figures) if figures else "edge and order as the first stepping's"
    print(f"  {edge}  {len(names)} pins, {state}, not judged here")


# SUPPLY SHAPES
# First-stepping shapes west of the narrower die are expected to be dropped.
# Any other that the layout lacks fails, as a pin the chip's grid still
# expects.
def compare_supply(report, name, reference_shapes, layout_shapes, reference, layout, heights):
    dbu = reference["dbu"]
    east0 = reference["die"][2]
    east1 = layout["die"][2]
    west1 = layout["die"][0]
    candidates = {}
    for shape in reference_shapes:
        net, layer, x0, y0, x1, y1 = shape
        candidates.setdefault((layer, x0 - east0, x1 - east0), []).append([net, y0, y1, False])

    def where(layer, x0, x1, east):
        return f"{layer} {um(x1 - x0, dbu)} um wide at {um(east - (x0 + x1) / 2, dbu)} um from the east edge"

    problems = {}
    matched = {}
    for net, layer, x0, y0, x1, y1 in layout_shapes:
        found = candidates.get((layer, x0 - east1, x1 - east1), [])
        same = [entry for entry in found if entry[0] == net]
        if same:
            entry = next((entry for entry in same if not entry[3] and entry[1:3] == [y0, y1]),
                         next((entry for entry in same if not entry[3]), same[0]))
            entry[3] = True
            matched[net] = matched.get(net, 0) + 1
            if entry[1:3] != [y0, y1]:
                heights.append(f"{net} {where(layer, x0, x1, east1)} runs y {um(y0, dbu)} to {um(y1, dbu)} "
                               f"against {um(entry[1], dbu)} to {um(entry[2], dbu)}")
        elif found:
            others = "/".join(sorted({entry[0] for entry in found}))
            problems.setdefault(net, []).append(f"{where(layer, x0, x1, east1)} stands over the first "
                                                f"stepping's {others}")
        else:
            problems.setdefault(net, []).append(f"{where(layer, x0, x1, east1)} has no counterpart")

    dropped = {}
    for (layer, x0, x1), entries in candidates.items():
        for net, y0, y1, used in entries:
            if used:
                continue
            if x0 + east1 < west1:
                dropped[net] = dropped.get(net, 0) + 1
            else:
                problems.setdefault(net, []).append(f"{where(layer, x0, x1, 0)} is missing")

    nets = sorted({shape[0] for shape in reference_shapes} | {shape[0] for shape in layout_shapes})
    drops = ", ".join(f"{net} {dropped.get(net, 0)}" for net in nets)
    if problems:
        figure = " | ".join(f"{net}: {listing(problems[net])}" for net in nets if net in problems)
        report.verdict(name, False, f"{figure} (dropped west of the die: {drops})")
    else:
        counts = ", ".join(f"{net} {matched.get(net, 0)}" for net in nets)
        report.verdict(name, True, f"{len(layout_shapes)} {SUPPLY_LAYER} shapes match the first stepping's from "
                       f"the east edge ({counts}), dropped west of the die: {drops}")


def supply_pin_shapes(design):
    return [(pin["net"], *shape) for pin in design["pins"].values() if pin["use"] in SUPPLY_USES
            for shape in pin["shapes"] if shape[0] == SUPPLY_LAYER]


# COMPARISON
def compare(reference, layout):
    if reference["dbu"] != layout["dbu"]:
        raise CannotRun(f"DEF units differ: {layout['dbu']} against {reference['dbu']}")
    dbu = reference["dbu"]
    only_reference = sorted(set(reference["pins"]) - set(layout["pins"]))
    only_layout = sorted(set(layout["pins"]) - set(reference["pins"]))
    if only_reference or only_layout:
        raise CannotRun(f"pins of one side only: {len(only_reference)} in the first stepping "
                        f"({listing(only_reference)}), {len(only_layout)} in the layout ({listing(only_layout)})")

    sides = {"east": [], "west": [], "north": [], "south": []}
    for name, pin in sorted(reference["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            continue
        touched = edges_touched(pin["shapes"], reference["die"])
        if len(touched) != 1 or pin["unplaced"]:
            raise CannotRun(f"the first stepping's pin {name} is not placed on exactly one edge")
        sides[touched.pop()].append(name)
    reference_supply = supply_pin_shapes(reference)
    for edge in ("east", "west"):
        if not sides[edge]:
            raise CannotRun(f"no {edge} pins in {reference['path']}")
    if not reference_supply or not reference["stripes"]:
        raise CannotRun(f"no {SUPPLY_LAYER} supply pin shapes or stripes in {reference['path']}")

    width0 = reference["die"][2] - reference["die"][0]
    width1 = layout["die"][2] - layout["die"][0]
    print(f"  first stepping  {reference['path']}, die {um(width0, dbu)} x "
          f"{um(reference['die'][3] - reference['die'][1], dbu)} um")
    print(f"  layout          {layout['path']}, die {um(width1, dbu)} x "
          f"{um(layout['die'][3] - layout['die'][1], dbu)} um, {um(width0 - width1, dbu)} um narrower")

    report = Report()
    compare_side(report, "east_pins", "east", sides["east"], reference, layout)
    compare_side(report, "west_pins", "west", sides["west"], reference, layout)
    heights = []
    compare_supply(report, "supply_pins", reference_supply, supply_pin_shapes(layout), reference, layout, heights)
    compare_supply(report, "supply_stripes", reference["stripes"], layout["stripes"], reference, layout, heights)
    if heights:
        report.verdict("supply_y", False, f"y extents differ on {len(heights)} matched "
                       f"{'shape' if len(heights) == 1 else 'shapes'}: {listing(heights)}")
    else:
        report.verdict("supply_y", True, f"every matched {SUPPLY_LAYER} pin shape and stripe with the first "
                       f"stepping's y extents")
    for edge in ("north", "south"):
        show_order(edge, sides[edge], reference, layout)
    return report.failed


# NEGATIVE CASES
# A copy of the layout DEF with one pin spoiled, by editing its lines in the
# PINS section:
#   track  the placement moved north by one track of the pin's layer
#   site   the placement moved east by one site
#   shape  the first shape moved east by one track of its layer
#   net    the first shape moved onto the same shape of the other supply pin
def spoil(path, kind, name, copy):
    design = read_def(path)
    pin = design["pins"].get(name)
    if pin is None or not pin["shapes"]:
        raise CannotRun(f"no placed pin {name} in {path}")
    layer = pin["shapes"][0][0]
    placement = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    first_shape = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    dx = dy = 0
    if kind == "track":
        pattern, dy = placement, design["tracks"].get((layer, "Y"))
        change = f"moved {dy} north, one {layer} track"
    elif kind == "site":
        pattern, dx = placement, design["site"]
        change = f"moved {dx} east, one site"
    elif kind == "shape":
        pattern, dx = first_shape, design["tracks"].get((layer, "X"))
        change = f"first shape moved {dx} east, one {layer} track"
    else:
        uses = [use for use in SUPPLY_USES if use != pin["use"]]
        other = next((entry for entry in design["pins"].values() if entry["use"] in uses and entry["shapes"]), None)
        if pin["use"] not in SUPPLY_USES or other is None:
            raise CannotRun(f"{name} is not one of two supply pins")
        pattern, dx = first_shape, other["shapes"][0][1] - pin["shapes"][0][1]
        change = f"first shape moved {dx} in x, onto the first shape of {other['name']}"
    if dx is None or dy is None:
        raise CannotRun(f"no {layer} tracks or rows in {path}")

    def moved(match):
        words = list(match.groups())
        for index in range(1, len(words), 2):
            words[index] = str(int(words[index]) + dx)
            words[index + 1] = str(int(words[index + 1]) + dy)
        if pattern is placement:
            return f"+ {words[0]} ( {words[1]} {words[2]} )"
        return f"+ LAYER {words[0]} ( {words[1]} {words[2]} ) ( {words[3]} {words[4]} )"

    with open(path) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.split()[:1] == ["PINS"])
    head = next((index for index in range(start, len(lines)) if lines[index].split()[:2] == ["-", name]), None)
    if head is None:
        raise CannotRun(f"no PINS line of {name} in {path}")
    edited = False
    for index in range(head, len(lines)):
        lines[index], edited = pattern.subn(moved, lines[index], count=1)
        if edited or lines[index].rstrip().endswith(";"):
            break
    if not edited:
        raise CannotRun(f"no line of {name} to spoil in {path}")
    with open(copy, "w") as output:
        output.writelines(lines)
    return change


def main():
    parser = argparse.ArgumentParser(
        description="Compare a layout DEF's pins with the first stepping's: east and west pins from their own "
                    "edge, supply pin shapes and stripes from the east edge. Exits 1 when a comparison fails "
                    "and 2 when it cannot run.")
    parser.add_argument("layout", help="layout DEF")
    parser.add_argument("--reference", default="build/flow/results/6_final.def", help="the first stepping's DEF")
    parser.add_argument("--spoil", nargs=3, metavar=("KIND", "PIN", "COPY"),
                        help="write a copy of the layout DEF with PIN spoiled (KIND track, site, shape or net), "
                             "and stop")
    args = parser.parse_args()

    if args.spoil:
        kind, name, copy = args.spoil
        try:
            if kind not in ("track", "site", "shape", "net"):
                raise CannotRun(f"no spoil {kind}")
            change = spoil(args.layout, kind, name, copy)
        except (CannotRun, OSError, ValueError, StopIteration) as error:
            print(f"FAIL  spoil  cannot spoil {name}: {error}")
            return 2
        print(f"  {name}: {change}, in {copy}")
        return 0

    try:
        reference = read_def(args.reference)
        layout = read_def(args.layout)
        failed = compare(reference, layout)
    except (CannotRun, ValueError, IndexError) as error:
        print(f"FAIL  pin_compare  cannot run: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
