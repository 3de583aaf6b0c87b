#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Path classes, first match wins: (name, startpoint pattern, endpoint pattern).
CLASSES = (
    ("issue decision", r"^u_inst_decoder\.record_ub_", r""),
    ("decoder stage", r"^u_inst_(queue|decoder)\.", r"^u_inst_decoder\.(stage|record)_"),
    ("port into lane clock gate", r"^[a-z_]+(\[\d+\])?$", r"\.u_icg\w*/ENA$"),
    ("port input", r"^[a-z_]+(\[\d+\])?$", r""),
    ("port output", r"", r"^[a-z_]+(\[\d+\])?$"),
    ("macro read", r"^\S*u_macro/", r""),
    ("macro write", r"", r"^\S*u_macro/"),
    ("clock gate enable", r"", r"/ENA$"),
)
# Share of a cell's delay that its SLVT twin saves at SS, by flavour.
SAVING = {"R": 0.35, "L": 0.18, "SL": 0.0}
CELL = re.compile(r"^(.*):(\w+?)_ASAP7_75t_(R|L|SL):(-?[\d.]+)$")


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description="Missing setup paths by class, with the SLVT swap estimate.")
    parser.add_argument("table", help="worst path to each missing endpoint (eco/path_classes.tcl)")
    args = parser.parse_args()

    rows = []
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "startpoint", "endpoint"]:
            print(f"FAIL  {args.table} is not a path table")
            return 1
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                print(f"FAIL  {args.table}:{number} has {len(fields)} fields")
                return 1
            cells = []
            for word in fields[5].split():
                parsed = CELL.match(word)
                if not parsed:
                    print(f"FAIL  {args.table}:{number}: cannot parse cell '{word}'")
                    return 1
                cells.append((parsed.group(1), parsed.group(3), float(parsed.group(4))))
            rows.append((float(fields[0]), fields[1], fields[2], cells))

    groups = collections.defaultdict(list)
    for row in rows:
        groups[classify(row[1], row[2])].append(row)

    print(f"{len(rows)} endpoints miss setup")
    print(f"{'class':28} {'ends':>5} {'worst':>8} {'TNS':>9} {'swappable':>9} {'after swap':>10}")
    swappable_all = set()
    for name, members in sorted(groups.items(), key=lambda item: min(row[0] for row in item[1])):
        swappable = {cell for row in members for cell, flavour, _ in row[3] if flavour != "SL"}
        swappable_all |= swappable
        after = min(row[0] + sum(delay * SAVING[flavour] for _, flavour, delay in row[3]) for row in members)
        print(f"{name:28} {len(members):5d} {min(row[0] for row in members):8.1f} {sum(row[0] for row in members):9.1f} "
              f"{len(swappable):9d} {after:10.1f}")
    print(f"cells on these paths that have an SLVT twin: {len(swappable_all)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
