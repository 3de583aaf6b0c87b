#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "revision", "revision_tb.sv")


def run(design, bench, top, simulator, models, work, timeout):
    """Run a register bench on one design; return (passed, figure)."""
    view = "RTL" if design.endswith(".json") else design
    options = []
    if design.endswith(".json"):
        root = os.path.dirname(os.path.abspath(design))
        description = json.load(open(design))
        sources = [os.path.join(root, path) for path in description["files"]]
        options = [f"+incdir+{os.path.join(root, path)}" for path in description["inc"]]
    else:
        sources = [os.path.abspath(design)]
    for path in sources + models + [bench]:
        if not os.path.isfile(path):
            return False, f"cannot run on {view}: missing {path}"

    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as files:
        files.writelines(f"{option}\n" for option in options)
        files.writelines(f"-v {os.path.abspath(path)}\n" for path in models)
        files.writelines(f"{path}\n" for path in sources)
        files.write(f"{os.path.abspath(bench)}\n--top-module {top}\n")

    log_path = os.path.join(work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(simulator) + ["-f", file_list], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, f"cannot run on {view}: {error}"

    # The bench ends with BENCH PASS, or BENCH FAIL and the first failure.
    lines = [line for line in open(log_path).read().splitlines() if line.startswith("BENCH ")]
    last = lines[-1] if lines else "no BENCH line"
    if status or last != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        return False, f"{view}: {last}, simulator exit {status}, see {log_path}"
    return True, f"{view}: BENCH PASS"


def main():
    parser = argparse.ArgumentParser(
        description="Run a register's own bench on the RTL (a design description) or on netlists.")
    parser.add_argument("designs", nargs="+", help="design description (.json) or flat netlist")
    parser.add_argument("--bench", default=BENCH, help="bench file")
    parser.add_argument("--top", default="revision_tb", help="bench top module")
    parser.add_argument("--register", default="REVISION", help="register named in the verdict line")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given -f FILE_LIST")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--work", default="build/checks-w256_m1/revision")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    if not args.simulator.strip():
        print("FAIL  cannot run: no simulator command given")
        return 1

    # A netlist that is missing fails, as any other run that cannot start.
    failed = []
    for index, design in enumerate(args.designs):
        name = re.sub(r"\W+", "_", os.path.splitext(design)[0]).strip("_")
        passed, figure = run(design, args.bench, args.top, args.simulator, args.model,
                             os.path.join(args.work, f"{index}_{name}"), args.timeout)
        print(f"  {'pass' if passed else 'FAIL'}  {figure}")
        if not passed:
            failed.append(os.path.basename(design))

    if failed:
        print(f"FAIL  {args.register} bench fails on {', '.join(failed)} ({len(failed)} of {len(args.designs)})")
        return 1
    print(f"PASS  {args.register} bench passes on {', '.join(os.path.basename(design) for design in args.designs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
