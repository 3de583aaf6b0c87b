#!/usr/bin/env python3
import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
LINE = re.compile(r"^(\w+) (SS|TT|FF) (setup|hold) wns (-?[\d.]+) tns (-?[\d.]+) worst (-?[\d.]+)$")


def read_slack(path):
    slack = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        parsed = LINE.match(line)
        if not parsed:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        mode, corner, check, _, _, worst = parsed.groups()
        slack[(mode, corner, check)] = float(worst)
    missing = [f"{mode} {corner} {check}" for mode in MODES for corner in CORNERS for check in ("setup", "hold")
               if (mode, corner, check) not in slack]
    if missing:
        raise ValueError(f"{path} has no slack for {', '.join(missing)}")
    return slack


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of every mode and corner against their floors.")
    parser.add_argument("timing", help="timing summary of the final views (ps)")
    parser.add_argument("--hold-margin", type=float, required=True, help="hold kept at FF (ps)")
    args = parser.parse_args()
    try:
        slack = read_slack(args.timing)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                floor = args.hold_margin if (check, corner) == ("hold", "FF") else 0.0
                worst = slack[(mode, corner, check)]
                verdict = "PASS" if worst >= floor else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict}  {mode} {corner} {check} worst {worst:.1f} ps (floor {floor:g} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
