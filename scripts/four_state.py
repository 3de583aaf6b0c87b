#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "four_state", "four_state_tb.sv")


def main():
    parser = argparse.ArgumentParser(
        description="Power up the RTL (design.json) or a netlist in four states and look for unknown control outputs.")
    parser.add_argument("design", help="design.json for the RTL, or a flat netlist")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given -f FILE_LIST")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=120, help="seconds")
    args = parser.parse_args()
    view = "RTL" if args.design.endswith(".json") else os.path.basename(args.design)

    try:
        if not args.simulator.strip():
            raise ValueError("no simulator command given")
        options = []
        if args.design.endswith(".json"):
            root = os.path.dirname(os.path.abspath(args.design))
            design = json.load(open(args.design))
            sources = [os.path.join(root, path) for path in design["files"]]
            options = [f"+incdir+{os.path.join(root, path)}" for path in design["inc"]]
            options += [f"+define+{name}" for name in design.get("defines") or []]
        else:
            sources = [os.path.abspath(args.design)]
        for path in sources + args.model + [BENCH]:
            if not os.path.isfile(path):
                raise OSError(f"missing {path}")

        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(work, "files.f"), "w") as files:
            files.writelines(f"{option}\n" for option in options)
            files.writelines(f"-v {os.path.abspath(path)}\n" for path in args.model)
            files.writelines(f"{path}\n" for path in sources)
            files.write(f"{os.path.abspath(BENCH)}\n--top-module four_state_tb\n")

        log_path = os.path.join(work, "simulation.log")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.simulator) + ["-f", os.path.join(work, "files.f")],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        log = open(log_path).read()
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  cannot run on {view}: {error}")
        return 1

    # VERDICT
    # The bench prints its counts and raises $error on an unknown output, a
    # wrong register value or a short program, which the exit status carries.
    for line in re.findall(r"^(?:UNKNOWN|CSR|ERROR:?) .*$", log, re.M):
        print(f"  {line}")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", log, re.M)}
    unknown = figures.get("unknown_control_samples")
    cycles = figures.get("checked_cycles", 0)
    figure = f"{unknown if unknown is not None else 'no count of'} unknown control output samples " \
             f"in {cycles} cycles after reset, on {view}"
    if status or unknown is None or unknown > 0 or cycles == 0:
        print(f"FAIL  {figure}, simulator exit {status}, see {log_path}")
        return 1
    print(f"PASS  {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
