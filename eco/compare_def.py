#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TOUCHED_LIMIT_PCT = 2.0
MACRO = re.compile(r"^fake")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SIZE = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"no COMPONENTS section in {path}")
    components = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        parsed = COMPONENT.match(statement)
        if not parsed:
            raise ValueError(f"cannot parse '{statement[:80]}' in {path}")
        name, master, rest = parsed.groups()
        place = PLACE.search(rest)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components[name] = (master, location)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} components and holds {len(components)}")
    return components


def check_macros(start, eco):
    macros = {name: value for name, value in start.items() if MACRO.match(value[0])}
    if not macros:
        raise ValueError("no macros in the start layout")
    failures = []
    for name, (master, location) in sorted(macros.items()):
        if name not in eco:
            failures.append(f"{name} removed")
        elif eco[name] != (master, location):
            failures.append(f"{name} {master} at {location} is now {eco[name][0]} at {eco[name][1]}")
    for line in failures:
        print(f"  {line}")
    if failures:
        print(f"FAIL  {len(failures)} of {len(macros)} macros moved, turned or changed")
        return 1
    print(f"PASS  {len(macros)} macros in their start places and orientations")
    return 0


def check_touched(start, eco, limit_pct, listing):
    logic = lambda components: {name: value for name, value in components.items() if not PHYSICAL.match(value[0])}
    start, eco = logic(start), logic(eco)
    kinds = collections.Counter()
    rows = []
    for name in sorted(set(start) | set(eco)):
        if name not in eco:
            kind = "removed"
        elif name not in start:
            kind = "added"
        elif start[name][0] != eco[name][0]:
            same_size = SIZE.sub("", start[name][0]) == SIZE.sub("", eco[name][0])
            kind = "swapped" if same_size else "resized"
        elif start[name][1] != eco[name][1]:
            kind = "moved"
        else:
            continue
        kinds[kind] += 1
        rows.append((kind, name, start.get(name, ("-",))[0], eco.get(name, ("-",))[0]))
    if listing:
        with open(listing, "w") as out:
            out.write("kind\tinstance\tfrom\tto\n")
            out.writelines("\t".join(row) + "\n" for row in rows)
    touched = len(rows)
    share = 100 * touched / len(start)
    print("  " + ", ".join(f"{kind} {kinds[kind]}" for kind in ("resized", "swapped", "added", "moved", "removed")))
    verdict = "PASS" if share <= limit_pct else "FAIL"
    print(f"{verdict}  {touched} of {len(start)} start instances touched, {share:.2f}% (limit {limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Compares an ECO layout's DEF with the DEF it started from.")
    parser.add_argument("check", choices=["macros", "touched"])
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--limit-pct", type=float, default=TOUCHED_LIMIT_PCT)
    parser.add_argument("--list", help="file for the touched instances, one a line")
    args = parser.parse_args()
    try:
        start = read_components(args.start)
        eco = read_components(args.eco)
        if args.check == "macros":
            return check_macros(start, eco)
        return check_touched(start, eco, args.limit_pct, args.list)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
