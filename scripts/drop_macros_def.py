#!/usr/bin/env python3
"""Writes a routed DEF without the instances of some macros and their net connections."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) ")
CONNECTION = re.compile(r"\( (\S+) \S+ \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("--drop-master", action="append", required=True, help="macro whose instances are left out")
    args = parser.parse_args()

    with open(args.def_file) as source:
        lines = source.readlines()

    # INSTANCES
    dropped = set()
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = COMPONENT.match(line)
            if match and match.group(2) in args.drop_master:
                dropped.add(match.group(1))
    if not dropped:
        sys.exit(f"{args.def_file}: no instance of {', '.join(args.drop_master)}")

    # COPY
    kept = []
    connections = 0
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            in_components = True
            line = f"COMPONENTS {int(line.split()[1]) - len(dropped)} ;\n"
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = COMPONENT.match(line)
            if match and match.group(1) in dropped:
                continue
        elif "( " in line:
            found = [match for match in CONNECTION.finditer(line) if match.group(1) in dropped]
            connections += len(found)
            for match in reversed(found):
                line = line[:match.start()] + line[match.end():]
        kept.append(line)

    with open(args.out_file, "w") as out:
        out.writelines(kept)
    print(f"{args.out_file}: {len(dropped)} instances of {', '.join(args.drop_master)} "
          f"and {connections} of their net connections left out of {args.def_file}")


if __name__ == "__main__":
    main()
