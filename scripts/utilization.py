#!/usr/bin/env python3
import argparse
import os
import re
import sys

TARGET_PCT = 52.0
WINDOW_PCT = 3.0


def read_lef(paths):
    masters = {}
    for path in paths:
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2\b", open(path).read(), re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind_class = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size:
                masters[kind, name] = (float(size.group(1)) * float(size.group(2)), float(size.group(2)),
                                       kind_class.group(1).split() if kind_class else [])
    return masters


def main():
    parser = argparse.ArgumentParser(
        description="Utilization of a DEF: standard cells (taps, tree and hold buffers included, fill and decap "
                    "left out) plus macros, over the core that the rows cover.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append",
                        help="LEF with the cell, macro and site sizes, in place of the kit's cell LEFs and those of "
                             "the DEF's macros")
    parser.add_argument("--routed", action="store_true", help="fail unless the DEF is routed")
    parser.add_argument("--target-pct", type=float, default=TARGET_PCT, help="planned utilization in percent")
    parser.add_argument("--window-pct", type=float, default=WINDOW_PCT,
                        help="allowed distance from the target in percent")
    args = parser.parse_args()
    if not 0 < args.target_pct <= 100 or not 0 <= args.window_pct < args.target_pct:
        parser.error(f"target {args.target_pct}% and window {args.window_pct}% make no utilization window")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    try:
        text = open(args.def_file).read()
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError("no COMPONENTS section")
        entries = [entry.split() for entry in section.group(2).split(";") if entry.strip()]
        if len(entries) != int(section.group(1)) or any(len(e) < 3 or e[0] != "-" for e in entries):
            raise ValueError(f"{len(entries)} parsed components against {section.group(1)} declared")

        # LEF SIZES
        # A master that no cell library holds is a macro, with a LEF of its
        # own in the kit.
        if args.lef:
            masters = read_lef(args.lef)
        else:
            masters = read_lef([os.path.join(platform, name) for name in (
                "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef")])
            macros = sorted({words[2] for words in entries if ("MACRO", words[2]) not in masters})
            masters.update(read_lef([path for path in (os.path.join(platform, f"{name}.lef") for name in macros)
                                     if os.path.isfile(path)]))

        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise ValueError("no UNITS line")
        units = float(units.group(1))

        # CORE FROM THE ROWS
        rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
        if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
            raise ValueError("unparsed ROW lines")
        boxes = []
        for site, x, y, count, step in rows:
            if ("SITE", site) not in masters:
                raise ValueError(f"no LEF size for site {site}")
            x0, y0 = int(x) / units, int(y) / units
            boxes.append((x0, y0, x0 + int(count) * int(step) / units, y0 + masters["SITE", site][1]))
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        # AREA BY KIND
        area = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
        for words in entries:
            if ("MACRO", words[2]) not in masters:
                raise ValueError(f"no LEF size for {words[2]}")
            size, _, lef_class = masters["MACRO", words[2]]
            kind = "macros" if lef_class[:1] == ["BLOCK"] else "fill" if "SPACER" in lef_class else "cells"
            area[kind] += size

        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        routed = bool(nets and re.search(r"\+ ROUTED ", nets.group(1)))
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    utilization = 100 * (area["cells"] + area["macros"]) / core_area
    print(f"  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2")
    print(f"  standard cells {area['cells']:.1f} um2, macros {area['macros']:.1f} um2, "
          f"fill and decap left out {area['fill']:.1f} um2")
    stage = "routed" if routed else "unrouted"
    target, window = args.target_pct, args.window_pct
    figure = f"{utilization:.2f}% of the {stage} {os.path.basename(args.def_file)} " \
             f"(target {target:g}%, window {target - window:g} to {target + window:g}%)"
    if abs(utilization - target) > window:
        print(f"FAIL  {figure}")
        return 1
    if args.routed and not routed:
        print(f"FAIL  {figure}; the plan counts the routed design")
        return 1
    print(f"PASS  {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
