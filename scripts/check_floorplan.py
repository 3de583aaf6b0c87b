#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

# FLOORPLAN TARGETS
# First stepping's windows, for a level whose flow settings give none
ASPECT = 1.5                        # outline height over width
UTILIZATION = {"place": (46.0, 55.0), "final": (49.0, 55.0)}
CHANNEL_UM = (13.5, 14.5)
WEST_STRIP_UM = (12.0, 22.0)
EAST_STRIP_UM = (18.0, 30.0)
NORTH_SOUTH_STRIP_UM = (9.0, 12.0)
TIER_OF_SLICE = {0: 0, 1: 0, 2: 0, 3: 1, 4: 1, 5: 2, 6: 2, 7: 2}
COLUMN_OF_SLICE = {0: 0, 1: 1, 2: 2, 3: 0, 4: 2, 5: 0, 6: 1, 7: 2}
PIN_SIDES = [
    (re.compile(r"clk$"), "west"),
    (re.compile(r"wt_"), "west"),
    (re.compile(r"(inst_|csr_|rst_n$|scan_)"), "north"),
    (re.compile(r"ub_"), "south"),
    (re.compile(r"arr_"), "east"),
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAIN_COUNT = 8
UNRELATED_CHANNEL_SHARE = 0.01
HIGH_FANOUT = 40
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")

ORIENT_OF = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}


class CannotRun(Exception):
    pass


ASSIGNMENT = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*([:?+]?)=\s*(.*?)\s*$")
INCLUDE = re.compile(r"^\s*(-?include|sinclude)\s+(.+?)\s*$")
OWN_FOLDER = "$(dir $(lastword $(MAKEFILE_LIST)))"


def read_config(path, settings=None, depth=0):
    if settings is None:
        settings = {}
    if depth > 8:
        raise CannotRun(f"includes nested too deep at {path}")
    folder = os.path.dirname(os.path.abspath(path))
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.split("#")[0]

        # INCLUDES
        # A relative name is taken from the including file's folder, which is
        # what every level's own-folder form gives.
        match = INCLUDE.match(line)
        if match:
            for name in match.group(2).replace(OWN_FOLDER, folder + "/").split():
                if "$" in name:
                    raise CannotRun(f"cannot resolve include {name} in {path}")
                name = os.path.normpath(os.path.join(folder, name))
                if match.group(1) != "include" and not os.path.isfile(name):
                    continue
                read_config(name, settings, depth + 1)
            continue

        # ASSIGNMENTS
        match = ASSIGNMENT.match(line)
        if not match:
            continue
        name, kind, value = match.group(1), match.group(2), " ".join(match.group(3).split())
        if kind == "?" and name in settings:
            continue
        if kind == "+" and settings.get(name):
            value = (settings[name] + " " + value).strip()
        settings[name] = value
    return settings


def numbers(settings, name, count, default):
    if name not in settings:
        return default
    try:
        values = tuple(float(v) for v in settings[name].split())
    except ValueError:
        values = ()
    pairs = [values[i:i + 2] for i in range(0, len(values) - 1, 2)]
    if len(values) != count or not all(math.isfinite(v) and v >= 0 for v in values) or \
            any(low > high for low, high in pairs):
        wanted = "one number" if count == 1 else f"{count} numbers, low before high in each pair"
        raise CannotRun(f"{name} = '{settings[name]}' must be {wanted}")
    return values


def windows_of(settings):
    aspect = numbers(settings, "FLOORPLAN_ASPECT", 1, (ASPECT,))[0]
    if aspect <= 0:
        raise CannotRun(f"FLOORPLAN_ASPECT = '{settings['FLOORPLAN_ASPECT']}' is not a positive ratio")
    utilization = numbers(settings, "FLOORPLAN_UTILIZATION", 4, UTILIZATION["place"] + UTILIZATION["final"])
    return {
        "aspect": aspect,
        "utilization": {"place": utilization[:2], "final": utilization[2:]},
        "channel": numbers(settings, "FLOORPLAN_CHANNEL_UM", 2, CHANNEL_UM),
        "west": numbers(settings, "FLOORPLAN_WEST_STRIP_UM", 2, WEST_STRIP_UM),
        "east": numbers(settings, "FLOORPLAN_EAST_STRIP_UM", 2, EAST_STRIP_UM),
    }


def span(bounds):
    return f"{bounds[0]:g}-{bounds[1]:g} um"


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special": [], "rows": []}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CannotRun("no UNITS in " + path)
    dbu = float(match.group(1))
    design["dbu"] = dbu
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise CannotRun("no DIEAREA in " + path)
    design["die"] = [int(v) / dbu for v in match.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(row.group(1)) / dbu, int(row.group(2)) / dbu
        count, step = int(row.group(4)), int(row.group(6)) / dbu
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun("no COMPONENTS in " + path)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2]) / dbu
                component["y"] = int(words[index + 3]) / dbu
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CannotRun("no PINS in " + path)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "layers": [], "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and pin["x"] is None:
                pin["x"] = int(words[index + 2]) / dbu
                pin["y"] = int(words[index + 3]) / dbu
        design["pins"][words[1]] = pin

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                numbers = [int(v) / dbu for v in re.findall(r"-?\d+", entry.split("RECT")[-1])]
                design["blockages"].append({"soft": "SOFT" in entry, "box": numbers[:4]})

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) > 1 and words[0] == "-":
                design["special"].append((words[1], set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CannotRun("no NETS in " + path)
    for entry in section.group(1).split(" ;"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+")[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        design["nets"][words[1]] = {"terms": terms, "layers": layers}
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {figure}")
        if not ok:
            self.failed += 1


def within(value, bounds):
    return bounds[0] <= value <= bounds[1]


def side_of(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check(design, lef, settings, windows, stage, report):
    die = design["die"]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    components = design["components"]
    masters = {name: lef.get(c["master"]) for name, c in components.items()}
    missing = sorted({c["master"] for name, c in components.items() if masters[name] is None})
    if missing:
        raise CannotRun("no LEF for " + ", ".join(missing[:5]))

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = windows["aspect"]
    report.item(f"outline {aspect:g}:1, long edges E/W", abs(height / width - aspect) < 0.01 * aspect,
                f"{width:.3f} x {height:.3f} um, ratio {height / width:.4f}")

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    counted = 0.0
    for name, component in components.items():
        master = masters[name]
        kind = master["class"]
        if "SPACER" in kind or component["master"].startswith(("FILLER", "DECAP")):
            continue
        counted += master["size"][0] * master["size"][1]
    utilization = 100.0 * counted / core_area
    window = windows["utilization"][stage]
    report.item("utilization", within(utilization, window),
                f"{utilization:.1f}% of {core_area:.0f} um2 (window {window} at {stage})")

    # MACROS
    rams = {}
    queue = []
    boxes = []
    for name, component in components.items():
        master = masters[name]
        if master["class"] != "BLOCK":
            continue
        if component["x"] is None:
            report.item("macro placed", False, name)
            continue
        w, h = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = (component["x"], component["y"], component["x"] + w, component["y"] + h)
        boxes.append((name, box))
        if component["master"] == "fakeram_256x128":
            match = re.search(r"slice(?:_|\[)([0-7])\]?\..*u_macro_([ab])(\.|$)", plain(name))
            if not match:
                report.item("weight macro named", False, name)
                continue
            rams[(int(match.group(1)), match.group(2))] = (name, box, component)
        elif component["master"] == "fakeregfile_128x64":
            queue.append((name, box, component))
    report.item("weight macros found", len(rams) == 16, f"{len(rams)} of 16")
    report.item("queue macros found", len(queue) == 2 and all("u_inst_queue" in n for n, _, _ in queue),
                f"{len(queue)} of 2 under u_inst_queue")

    overlaps = []
    for i, (name_i, a) in enumerate(boxes):
        for name_j, b in boxes[i + 1:]:
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                overlaps.append((name_i, name_j))
    report.item("macros overlap nothing", not overlaps, f"{len(overlaps)} overlapping pairs")
    inside = all(die[0] <= b[0] and die[1] <= b[1] and b[2] <= die[2] and b[3] <= die[3] for _, b in boxes)
    report.item("macros inside die", inside, f"{len(boxes)} macros")
    grid = 0.001
    on_grid = all(abs(v / grid - round(v / grid)) < 1e-6 for _, b in boxes for v in b[:2])
    report.item("macros on manufacturing grid", on_grid, f"grid {grid} um")
    fixed = all(c["status"] == "FIXED" for _, _, c in list(rams.values()) + queue)
    report.item("macros fixed", fixed, "FIXED in DEF")

    if len(rams) == 16:
        bad_orient = [f"{k}{s}:{ORIENT_OF.get(c['orient'])}" for (k, s), (_, _, c) in sorted(rams.items())
                      if ORIENT_OF.get(c["orient"]) != ("MY" if s == "a" else "R0")]
        report.item("A_k mirrored MY, B_k R0", not bad_orient, ", ".join(bad_orient) or "16 macros")
        channels = {k: (rams[(k, "a")][1][2], rams[(k, "a")][1][1], rams[(k, "b")][1][0], rams[(k, "b")][1][3])
                    for k in range(8)}
        widths = [channels[k][2] - channels[k][0] for k in range(8)]
        report.item(f"channel width {span(windows['channel'])}", all(within(w, windows["channel"]) for w in widths),
                    f"{min(widths):.3f} to {max(widths):.3f} um")
        aligned = all(abs(rams[(k, "a")][1][1] - rams[(k, "b")][1][1]) < 1e-3 for k in range(8))
        report.item("pairs side by side", aligned, "A_k and B_k at one height")

        tier_y = {}
        for k in range(8):
            tier_y.setdefault(TIER_OF_SLICE[k], set()).add(round(rams[(k, "a")][1][1], 3))
        tiers_ok = all(len(v) == 1 for v in tier_y.values()) and \
            tier_y[0].pop() > tier_y[1].pop() > tier_y[2].pop()
        column_x = {}
        for k in range(8):
            column_x.setdefault(COLUMN_OF_SLICE[k], set()).add(round(rams[(k, "a")][1][0], 3))
        columns_ok = all(len(v) == 1 for v in column_x.values()) and \
            min(column_x[0]) < min(column_x[1]) < min(column_x[2])
        report.item("slice tiers and columns", tiers_ok and columns_ok, "slices 0-2 top, 3 and 4 middle, 5-7 bottom")

        gaps = []
        for left, right in ((0, 1), (1, 2), (5, 6), (6, 7)):
            gaps.append(rams[(right, "a")][1][0] - rams[(left, "b")][1][2])
        report.item("pairs back to back", all(0 <= g < 0.2 for g in gaps),
                    f"gaps {min(gaps):.3f} to {max(gaps):.3f} um")

        west = min(b[0] for _, b in boxes) - core[0]
        east = core[2] - max(b[2] for _, b in boxes)
        south = min(b[1] for _, b in boxes) - core[1]
        north = core[3] - max(b[3] for _, b in boxes)
        report.item(f"west strip {span(windows['west'])}", within(west, windows["west"]), f"{west:.2f} um")
        report.item(f"east strip {span(windows['east'])}", within(east, windows["east"]), f"{east:.2f} um")
        report.item("north and south strips", within(north, NORTH_SOUTH_STRIP_UM) and
                    within(south, NORTH_SOUTH_STRIP_UM), f"north {north:.2f}, south {south:.2f} um")

        if len(queue) == 2:
            centre = (rams[(3, "b")][1][2], rams[(4, "a")][1][0])
            queue_ok = all(centre[0] - 1e-3 <= b[0] and b[2] <= centre[1] + 1e-3 and
                           rams[(3, "a")][1][1] <= b[1] and b[3] <= rams[(3, "a")][1][3] for _, b, _ in queue)
            report.item("queue macros in centre slot", queue_ok, "between slices 3 and 4")

        # KEEP-OUTS
        halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
        halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
        intruders = []
        for name, component in components.items():
            if masters[name]["class"] == "BLOCK" or component["x"] is None:
                continue
            w, h = masters[name]["size"]
            cx, cy = component["x"] + w / 2, component["y"] + h / 2
            for _, b in boxes:
                if b[0] - halo_x < cx < b[2] + halo_x and b[1] - halo_y < cy < b[3] + halo_y:
                    intruders.append(name)
                    break
        report.item("macro halos clear", not intruders, f"{len(intruders)} cells within the halos")

        soft = [b["box"] for b in design["blockages"] if b["soft"]]
        covered = 0
        for k, (x0, y0, x1, y1) in channels.items():
            if any(abs(s[0] - x0) < 0.01 and abs(s[2] - x1) < 0.01 and abs(s[1] - y0) < 0.01 and
                   abs(s[3] - y1) < 0.01 for s in soft):
                covered += 1
        report.item("channel soft blockages", covered == 8, f"{covered} of 8 channels")

        neighbours = collections.defaultdict(set)
        for net in design["nets"].values():
            cells = [c for c, _ in net["terms"] if c != "PIN"]
            if len(cells) > HIGH_FANOUT:
                continue
            for cell in cells:
                neighbours[cell].update(cells)
        macro_slice = {name: k for (k, _), (name, _, _) in rams.items()}

        def slice_of(name):
            if name in macro_slice:
                return macro_slice[name]
            match = re.search(r"slice(?:_|\[)([0-7])\]?\.", plain(name))
            return int(match.group(1)) if match else None

        in_channels = 0
        unrelated = []
        for name, component in components.items():
            master = masters[name]
            if master["class"] == "BLOCK" or "WELLTAP" in master["class"] or component["x"] is None:
                continue
            w, h = master["size"]
            cx, cy = component["x"] + w / 2, component["y"] + h / 2
            for k, (x0, y0, x1, y1) in channels.items():
                if x0 < cx < x1 and y0 < cy < y1:
                    in_channels += 1
                    # Repeaters of rows and other long nets are expected in the channels.
                    if REPEATER.match(component["master"]):
                        continue
                    if slice_of(name) != k and not any(slice_of(n) == k for n in neighbours[name]):
                        unrelated.append(name)
        share = len(unrelated) / max(in_channels, 1)
        report.item("channels hold their slice", share <= UNRELATED_CHANNEL_SHARE,
                    f"{len(unrelated)} of {in_channels} channel cells are other logic")

    # PINS
    wrong_side = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong_side.append(name + " unplaced")
            continue
        expected = next((s for p, s in PIN_SIDES if p.match(plain(name))), None)
        actual = side_of(pin["x"], pin["y"], die)
        if expected != actual:
            wrong_side.append(f"{name} {actual}")
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong_layer.append(name)
    report.item("pin sides", not wrong_side, ", ".join(wrong_side[:4]) or f"{len(design['pins'])} pins")
    report.item("signal pins on M1..M7", not wrong_layer, ", ".join(wrong_layer[:4]) or "all")
    clock = design["pins"].get("clk")
    middle = (die[1] + die[3]) / 2
    report.item("clk at west middle", clock is not None and clock["x"] is not None and
                abs(clock["y"] - middle) < 0.05 * height, f"y {clock['y'] if clock else None}")
    if len(rams) == 16:
        off_band = []
        for bit in range(1024):
            k = bit // 128
            pin = design["pins"].get(f"arr_wt_row[{bit}]")
            low, high = rams[(k, "a")][1][1], rams[(k, "a")][1][3]
            if pin is None or pin["y"] is None or not low <= pin["y"] <= high:
                off_band.append(bit)
        report.item("row bits in slice bands", not off_band, f"{len(off_band)} of 1024 bits outside their tier")

    # ROUTING LAYERS
    layers = [settings.get(v, "") for v in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER")]
    report.item("flow signal layers", all(layer in SIGNAL_LAYERS for layer in layers),
                " ".join(f"{v}={settings.get(v)}" for v in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")))
    high_signal = [n for n, net in design["nets"].items() if net["layers"] - set(SIGNAL_LAYERS)]
    report.item("signal wires on M1..M7", not high_signal, f"{len(high_signal)} nets above M7")
    supply = {name: layers for name, layers in design["special"]}
    supply_pins = {pin["net"]: pin["layers"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.item("M8 and M9 carry supply", set(supply) == {"VDD", "VSS"} and
                all({"M8", "M9"} <= layers for layers in supply.values()),
                " ".join(f"{n}:{'/'.join(sorted(l))}" for n, l in supply.items()))
    report.item("supply pins on M9", set(supply_pins) == {"VDD", "VSS"} and
                all(set(layers) == {"M9"} for layers in supply_pins.values()),
                " ".join(f"{n}:{'/'.join(sorted(set(l)))}" for n, l in supply_pins.items()))

    # SCAN
    dont_use = settings.get("DONT_USE_CELLS", "").split()
    report.item("DFFHQx4 barred", "DFFHQx4*" in dont_use, "DONT_USE_CELLS")
    plain_flops = [n for n, c in components.items() if re.match(r"DFF[HL]Q", c["master"])]
    report.item("no plain flops left", not plain_flops, f"{len(plain_flops)} DFFHQ/DFFLQ flops")
    scan_flops = {n for n, c in components.items() if re.match(r"SDF[HL]x", c["master"])}

    driver = {}
    for net_name, net in design["nets"].items():
        for cell, pin in net["terms"]:
            if cell == "PIN":
                if design["pins"].get(pin, {}).get("net") is not None and re.match(r"scan_in\[", plain(pin)):
                    driver[net_name] = ("PIN", pin)
            elif lef[components[cell]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net_name] = (cell, pin)
    net_of = {}
    for net_name, net in design["nets"].items():
        for cell, pin in net["terms"]:
            net_of[(cell, pin)] = net_name

    def source(net_name, depth=0):
        found = driver.get(net_name)
        if found is None or depth > 20:
            return None
        cell, pin = found
        if cell == "PIN" or cell in scan_flops:
            return found
        master = lef[components[cell]["master"]]
        inputs = [p for p, d in master["pins"].items() if d == "INPUT"]
        if len(inputs) == 1 and REPEATER.match(components[cell]["master"]):
            return source(net_of.get((cell, inputs[0])), depth + 1)
        return None

    previous = {}
    for flop in scan_flops:
        previous[flop] = source(net_of.get((flop, "SI")))
    following = {}
    heads = {}
    for flop, found in previous.items():
        if found is None:
            continue
        if found[0] == "PIN":
            heads[plain(found[1])] = flop
        else:
            following[found[0]] = flop
    tails = {}
    for name, pin in design["pins"].items():
        if re.match(r"scan_out\[", plain(name)) and pin["net"] in design["nets"]:
            found = source(pin["net"])
            if found and found[0] != "PIN":
                tails[found[0]] = plain(name)
    lengths = []
    on_chain = set()
    for index in range(CHAIN_COUNT):
        flop = heads.get(f"scan_in[{index}]")
        length = 0
        while flop is not None and flop not in on_chain:
            on_chain.add(flop)
            length += 1
            if tails.get(flop) == f"scan_out[{index}]":
                break
            flop = following.get(flop)
        ended = flop is not None and tails.get(flop) == f"scan_out[{index}]"
        lengths.append(length if ended else -1)
    complete = all(length > 0 for length in lengths)
    report.item("scan chains", complete and len(lengths) == CHAIN_COUNT,
                f"{sum(1 for l in lengths if l > 0)} of {CHAIN_COUNT} run from scan_in to scan_out")
    balanced = complete and max(lengths) - min(lengths) <= 1
    report.item("scan chain balance", balanced, f"lengths {min(lengths)} to {max(lengths)}")
    report.item("every scan flop on a chain", on_chain == scan_flops,
                f"{len(on_chain)} of {len(scan_flops)} scan flops")
    enable = design["pins"].get("scan_en", {}).get("net")
    enable_loads = len(design["nets"].get(enable, {}).get("terms", [])) - 1
    reached = 0
    pending = [enable]
    seen = set()
    while pending:
        net_name = pending.pop()
        if net_name is None or net_name in seen:
            continue
        seen.add(net_name)
        for cell, pin in design["nets"].get(net_name, {}).get("terms", []):
            if cell == "PIN":
                continue
            if pin == "SE":
                reached += 1
            elif REPEATER.match(components[cell]["master"]):
                outputs = [p for p, d in lef[components[cell]["master"]]["pins"].items() if d == "OUTPUT"]
                pending.extend(net_of.get((cell, p)) for p in outputs)
    enable_pins = sum(1 for c in components.values() if "SE" in lef[c["master"]]["pins"])
    report.item("scan_en buffer tree", 0 < enable_loads <= HIGH_FANOUT and reached == enable_pins,
                f"{enable_loads} loads on the port net, {reached} of {enable_pins} SE pins behind it")
    async_flops = [n for n, c in components.items() if c["master"].startswith("DFFASR")]
    report.item("synchronizers off the chains", not set(async_flops) & on_chain,
                f"{len(async_flops)} flops with asynchronous reset")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed DEF and the flow settings to the floorplan and scan plan. "
                    "Exits 1 when a check fails and 2 when the checks cannot run.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", choices=sorted(UTILIZATION), default="place")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--windows-of", metavar="CONFIG",
                        help="take the outline, utilization, channel and strip windows from this flow configuration")
    args = parser.parse_args()
    try:
        settings = read_config(args.config)
        windows = windows_of(read_config(args.windows_of) if args.windows_of else settings)
        for name in ("CORE_AREA", "DIE_AREA"):
            if name not in settings:
                raise CannotRun(f"{name} is not set in {args.config}")
        lefs = args.lef
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lefs = [os.path.join(platform, f) for f in (
                "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef")]
        lef = read_lef(lefs)
        design = read_def(args.def_file)
        report = Report()
        check(design, lef, settings, windows, args.stage, report)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR  check cannot run: {error}")
        return 2
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} failing checks")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
