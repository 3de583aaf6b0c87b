#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake")
STATEMENT = re.compile(r"^\s*(?:(?:input|output|inout|wire|assign)\b.*|(\w+)\s+(?:\\\S+|\w+)\s*\(.*\))\s*$", re.S)


def read_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.match(r"\s*module\s+\w+\s*\(.*?\)\s*;(.*)\bendmodule\s*$", text, re.S)
    if not match:
        raise ValueError("not a single flat module")
    masters = []
    for statement in match.group(1).split(";"):
        if not statement.strip():
            continue
        parsed = STATEMENT.match(statement)
        if not parsed:
            raise ValueError(f"cannot parse '{' '.join(statement.split())[:80]}'")
        if parsed.group(1):
            masters.append(parsed.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(
        description="SLVT share of the standard cells in a flat netlist (taps, fill, decap and macros left out).")
    parser.add_argument("netlist")
    parser.add_argument("--limit-pct", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()
    try:
        counts = collections.Counter()
        for master in read_masters(args.netlist):
            if PHYSICAL.match(master) or MACRO.match(master):
                counts["other"] += 1
                continue
            flavor = CELL.match(master)
            if not flavor:
                raise ValueError(f"unknown cell {master}")
            counts[flavor.group(1)] += 1
        cells = counts["R"] + counts["L"] + counts["SL"]
        if cells == 0:
            raise ValueError("no standard cells")
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    share = 100 * counts["SL"] / cells
    print(f"  cells {cells}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} "
          f"({counts['other']} taps, fill, decap and macros left out)")
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict}  SLVT {share:.2f}% of {cells} cells in {os.path.basename(args.netlist)} "
          f"(limit {args.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
