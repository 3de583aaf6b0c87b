#!/usr/bin/env python3
"""Break a sign-off run's power figure down by part of the block."""
import argparse
import csv
import json
import os
import re
import sys
import tomllib

GATE_NAME = re.compile(r"\.u_(clock_gate|write_clock_gate|read_clock_gate)\.u_icg$")


class Unreadable(Exception):
    pass


def clock_pin_energy(liberty):
    """Rise and fall energy in pJ of each clock pin of a macro's Liberty."""
    energies = {}
    text = open(liberty).read()
    for match in re.finditer(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        name, body = match.groups()
        if not re.search(r"clock\s*:\s*true", body):
            continue
        values = {}
        for kind in ("rise_power", "fall_power"):
            found = re.search(kind + r"\([^)]*\)\s*\{.*?values\s*\(\"([-\d.]+)", body, re.S)
            if not found:
                raise Unreadable(f"no {kind} on clock pin {name} in {liberty}")
            values[kind] = float(found.group(1))
        if values["rise_power"] != values["fall_power"]:
            raise Unreadable(f"clock pin {name} in {liberty} has unlike rise and fall energy")
        energies[name] = values["rise_power"]
    if not energies:
        raise Unreadable(f"no clock pin in {liberty}")
    return energies


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        # The table ends where the commands that apply it begin.
        if line.startswith("foreach "):
            break
        match = pattern.match(line.strip())
        if not match:
            raise Unreadable(f"unparsed line in {path}: {line.strip()[:80]}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        rates[name] = float(match.group(2))
    if not rates:
        raise Unreadable(f"no activity in {path}")
    return rates


def part_of(name, cell):
    if cell.startswith("fake"):
        return "macro"
    if GATE_NAME.search(name) or name.startswith("clk_macro_"):
        return "macro clock gates and buffers"
    if name.startswith(("clk_", "clkbuf", "clkload")) or cell.startswith("ICG"):
        return "clock tree"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder, with report.json, power/ and activity/")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--liberty-dir", required=True, help="folder of the macros' Liberty")
    parser.add_argument("--json", help="write the rows here too")
    args = parser.parse_args()

    try:
        report = json.load(open(os.path.join(args.run, "report.json")))
        total = report["figures"]["power_mw"]
        allowance = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
        rates = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
        parts = {}
        macros = {}
        with open(os.path.join(args.run, "power", "instances.tsv")) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                part = part_of(row["instance"], row["cell"])
                parts[part] = parts.get(part, 0.0) + float(row["total_w"]) * 1e3
                if part == "macro":
                    macros[row["instance"]] = row["cell"]
        if not macros:
            raise Unreadable("no macro instance in the power table")

        energies = {}
        clock_pins = {}
        fixed = 0.0
        for instance, cell in sorted(macros.items()):
            if cell not in energies:
                energies[cell] = clock_pin_energy(os.path.join(args.liberty_dir, f"{cell}.lib"))
            if cell not in allowance:
                raise Unreadable(f"no allowance for {cell} in {args.limits}")
            fixed += allowance[cell]
            for pin, energy in energies[cell].items():
                key = f"{instance}.{pin}"
                if key not in rates:
                    raise Unreadable(f"no activity on {key}")
                count, power = clock_pins.get(cell, (0, 0.0))
                clock_pins[cell] = (count + 1, power + energy * 1e-12 * rates[key] * 1e3)
    except (OSError, KeyError, ValueError, Unreadable, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  cannot break down {args.run}: {error}")
        return 1

    rows = []
    pins_total = 0.0
    for cell, (count, power) in sorted(clock_pins.items()):
        rows.append((f"{cell} clock pins ({count})", power))
        pins_total += power
    rows.append(("macros' other pins and leakage", parts["macro"] - pins_total))
    rows.append(("fixed macro allowance", fixed))
    for part in ("macro clock gates and buffers", "clock tree", "logic"):
        rows.append((part, parts.get(part, 0.0)))
    counted = sum(power for _, power in rows)
    print(f"{'part':44s} {'mW':>8s}")
    for label, power in rows:
        print(f"{label:44s} {power:8.2f}")
    print(f"{'sum':44s} {counted:8.2f}")
    print(f"{'power_mw of the run':44s} {total:8.2f}")
    if args.json:
        json.dump({"rows": rows, "power_mw": total}, open(args.json, "w"), indent=1)
    if abs(counted - total) > 0.01:
        print(f"FAIL  the parts add up to {counted:.2f} mW, not the run's {total:.2f} mW")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
