import argparse
import json
import re
import sys
from pathlib import Path


def read_paths(report):
    text = report.read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)(?: \(([^)]*)\))?", block)
        end = re.search(r"Endpoint: (\S+)\s*(?:\(([^)]*)\))?", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        group = re.search(r"Path Group: (.+)", block)
        if not (start and end and slack and group):
            sys.exit("%s: a path without start, end, group or slack" % report)
        arrival = block.split("data arrival time")[0]
        pins = re.findall(r"[\^v] (\S+) \((\S+)\)", arrival)
        paths.append({
            "start": start.group(1), "start_kind": start.group(2) or "",
            "end": end.group(1), "end_kind": end.group(2) or "",
            "group": group.group(1).strip(), "slack_ps": 1000 * float(slack.group(1)),
            "end_pin": pins[-1][0] if pins else "", "cells": [cell for _, cell in pins],
        })
    return paths


def unit(name):
    return name.split(".")[0].split("/")[0]


def classify(path, macro_cells):
    start_port = "port" in path["start_kind"]
    end_port = "port" in path["end_kind"]
    macro = any(cell in macro_cells for cell in path["cells"]) or any(
        cell in path["start_kind"] + path["end_kind"] for cell in macro_cells)
    if path["group"] in ("path delay", "asynchronous") or "recovery" in path["end_kind"]:
        return "reset release"
    if path["end_pin"].endswith("/SI"):
        return "scan hop"
    if start_port and end_port:
        return "port to port"
    if start_port:
        return "input port to " + unit(path["end"])
    if end_port:
        return unit(path["start"]) + " to output port"
    if macro:
        return "macro " + unit(path["start"]) + " to " + unit(path["end"])
    return "register " + unit(path["start"]) + " to " + unit(path["end"])


def main():
    parser = argparse.ArgumentParser(description="The worst paths of each mode and corner, one line each.")
    parser.add_argument("timing_dir", help="the sign-off run's timing folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--design", default="design.json", help="design description, which names the macros")
    args = parser.parse_args()
    macro_cells = json.load(open(args.design))["macros"]

    checks = [("setup", "SS"), ("hold", "FF"), ("hold", "SS")]
    root = Path(args.timing_dir)
    modes = sorted(entry.name for entry in root.iterdir() if entry.is_dir())
    if not modes:
        sys.exit("%s: no mode folders" % root)
    for mode in modes:
        for check, corner in checks:
            report = root / mode / corner / (check + ".rpt")
            if not report.exists():
                sys.exit("%s: missing" % report)
            paths = sorted(read_paths(report), key=lambda path: path["slack_ps"])[:args.count]
            print("%s %s %s" % (mode, check, corner))
            for path in paths:
                print("  %7.1f  %-44s %-52s %s"
                      % (path["slack_ps"], path["start"], path["end"], classify(path, macro_cells)))


if __name__ == "__main__":
    main()
