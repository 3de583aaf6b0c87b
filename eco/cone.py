#!/usr/bin/env python3
"""Fan-in cones of registers in a synthesized netlist, down to register outputs and ports."""
import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module "):]
    cells = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            ports.update(plain(word.strip(",")) for word in words[1:] if not word.startswith("["))
            continue
        if words[0] in ("module", "wire", "endmodule", "assign"):
            if words[0] == "assign":
                sys.exit(f"CONE assign statements are not handled: {statement[:80]}")
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, pins = match.groups()
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins)})
    return cells, ports


def tcl(value):
    """A Tcl list or dict of the value, every word in braces."""
    if isinstance(value, dict):
        return " ".join(f"{{{key}}} {{{tcl(item)}}}" if isinstance(item, (dict, list)) else f"{{{key}}} {{{item}}}"
                        for key, item in value.items())
    if isinstance(value, list):
        return " ".join(f"{{{item}}}" for item in value)
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--register", action="append", required=True, help="glob of the cones' registers")
    parser.add_argument("--input", action="append", default=[], help="input pins whose cones are taken, as PIN")
    parser.add_argument("--tcl", required=True, help="the cones as a Tcl dict")
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)

    patterns = [re.compile("^" + re.escape(glob).replace(r"\*", ".*") + "$") for glob in args.register]
    roots = sorted(name for name in cells if any(pattern.match(name) for pattern in patterns))
    if not roots:
        sys.exit("CONE no register matches " + " ".join(args.register))

    copied = {}
    boundary = {}
    pending = []
    for name in roots:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in args.input:
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'[bh][01]", net):
            boundary[net] = {"constant": int(net[-1])}
            continue
        if net not in drivers:
            if net in ports:
                boundary[net] = {"port": net}
                continue
            sys.exit(f"CONE net {net} has no driver")
        name, pin = drivers[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = {"register": name, "pin": pin, "master": master}
            continue
        copied[name] = {"master": master, "pins": pins}
        pending.extend(other for input_pin, other in pins.items() if input_pin not in OUTPUTS)

    result = {
        "registers": {name: {"master": cells[name][0], "pins": cells[name][1]} for name in roots},
        "cells": dict(sorted(copied.items())),
        "boundary": dict(sorted(boundary.items())),
    }
    with open(args.tcl, "w") as out:
        out.write(tcl(result) + "\n")
    kinds = {}
    for cell in copied.values():
        kind = re.sub(r"_ASAP7_75t_\w+$", "", cell["master"])
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"CONE registers {len(roots)}, cells {len(copied)}, boundary nets {len(boundary)}")
    print("CONE cells by kind " + " ".join(f"{kind}:{count}" for kind, count in sorted(kinds.items())))
    registers = sorted({entry.get("register", entry.get("port", "constant")) for entry in boundary.values()})
    print("CONE boundary " + " ".join(registers))


if __name__ == "__main__":
    main()
