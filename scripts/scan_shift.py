#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

CHAIN_COUNT = 8
HALF_PERIOD_NS = 5
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")


class Failure(Exception):
    pass


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.match(r"\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule\s*$", text, re.S)
    if not match:
        raise Failure(f"{path}: not a single flat module")
    ports = {}
    instances = []
    for statement in match.group(3).split(";"):
        words = statement.split()
        if not words or words[0] == "wire":
            continue
        if words[0] == "assign":
            assignment = re.match(r"\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", statement)
            if not assignment:
                raise Failure(f"{path}: cannot parse '{' '.join(words)[:80]}'")
            target, value = assignment.groups()
            instances.append(("assign", f"assign {target}", {"A": value, "Y": target}))
            continue
        if words[0] in ("input", "output"):
            width = re.match(r"\[(\d+):(\d+)\]", words[1])
            ports[words[-1]] = (words[0], abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 1)
            continue
        instance = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise Failure(f"{path}: cannot parse '{' '.join(words)[:80]}'")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3))}
        instances.append((instance.group(1), instance.group(2), pins))
    return match.group(1), ports, instances


def read_outputs(model_paths):
    outputs = {"assign": {"Y"}}
    for path in model_paths:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule", open(path).read(), re.S | re.M):
            outputs[name] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
    return outputs


def trace_chains(instances, outputs):
    driver = {}
    input_of = {}
    for cell, name, pins in instances:
        if cell not in outputs:
            raise Failure(f"no model for cell {cell}")
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                driver[net] = (cell, name)
        if len(pins) == 2 and (REPEATER.match(cell) or cell == "assign"):
            input_of[name] = next(net for pin, net in pins.items() if pin not in outputs[cell])
    flops = {name: pins for cell, name, pins in instances if cell.startswith("SDF")}
    if not flops:
        raise Failure("no scan flops in the netlist")

    # Back from a net through buffers and inverters to a scan flop (QN, so one
    # inversion) or a scan input.
    def source(net, sink):
        inversions = 0
        for _ in range(len(driver) + 1):
            if net not in driver:
                break
            cell, name = driver[net]
            if name in flops:
                return name, inversions + 1
            if name not in input_of:
                raise Failure(f"{sink}: scan path through {cell} {name}")
            inversions += 1 if INVERTER.match(cell) else 0
            net = input_of[name]
        else:
            raise Failure(f"{sink}: scan path runs in a loop")
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, inversions
        raise Failure(f"{sink}: scan path ends at undriven net {net or '(none)'}")

    following = {}
    for name, pins in flops.items():
        previous, inversions = source(pins.get("SI", ""), f"SI of {name}")
        if previous in following:
            raise Failure(f"{previous} feeds both {following[previous][0]} and {name}")
        following[previous] = (name, inversions)

    chains = []
    on_chain = set()
    for index in range(CHAIN_COUNT):
        tail, tail_inversions = source(f"scan_out[{index}]", f"scan_out[{index}]")
        node, length, inversions = f"scan_in[{index}]", 0, 0
        while node in following and node != tail:
            node, step = following[node]
            if node in on_chain:
                raise Failure(f"chain {index} runs into {node} a second time")
            length += 1
            inversions += step
            on_chain.add(node)
        if node != tail:
            raise Failure(f"chain {index} stops at {node} after {length} flops, short of scan_out[{index}]")
        chains.append((length, (inversions + tail_inversions) % 2))
    if len(on_chain) != len(flops):
        raise Failure(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops on no chain")
    return chains


def write_bench(path, top, ports, cycles, pattern_path):
    held = {"clk": "clk", "scan_in": "scan_in", "scan_en": "1'b1", "scan_mode": "1'b1",
            "rst_n": "1'b1", "csr_aresetn": "1'b1"}
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input":
            value = held.get(name, f"{width}'b0")
            connections.append(f"    .{name}({value})")
    connections.append("    .scan_out(scan_out)")
    port_list = ",\n".join(connections)
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{CHAIN_COUNT - 1}:0] scan_in = '0;
  wire [{CHAIN_COUNT - 1}:0] scan_out;
  reg [{CHAIN_COUNT - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {top} dut (
{port_list}
  );

  always #{HALF_PERIOD_NS} clk = ~clk;

  initial begin
    $readmemb("{pattern_path}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""
    open(path, "w").write(bench)


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True, help="simulator command, given -f FILE_LIST")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120, help="seconds")
    args = parser.parse_args()
    try:
        if not args.simulator.strip():
            raise Failure("no simulator command given")
        top, ports, instances = read_netlist(args.netlist)
        for port in ("scan_in", "scan_out", "scan_en", "clk"):
            if port not in ports:
                raise Failure(f"no port {port}")
        chains = trace_chains(instances, read_outputs(args.model))
        lengths = [length for length, _ in chains]
        print(f"  {sum(lengths)} scan flops on {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)}")

        # STIMULUS
        # Twice the longest chain plus a margin, so that every chain shows a
        # full chain length of random bits after its first flush.
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        cycles = 2 * max(lengths) + 32
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in range(CHAIN_COUNT)] for _ in range(cycles)]
        pattern_path = os.path.join(work, "pattern.mem")
        with open(pattern_path, "w") as memory:
            memory.writelines("".join(str(b) for b in reversed(bits)) + "\n" for bits in pattern)
        bench_path = os.path.join(work, "scan_shift_tb.v")
        write_bench(bench_path, top, ports, cycles, pattern_path)
        with open(os.path.join(work, "files.f"), "w") as files:
            files.writelines(f"-v {os.path.abspath(m)}\n" for m in args.model)
            files.write(f"{os.path.abspath(args.netlist)}\n{bench_path}\n--top-module scan_shift_tb\n")

        # SIMULATION
        log_path = os.path.join(work, "simulation.log")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.simulator) + ["-f", os.path.join(work, "files.f")],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        if status:
            raise Failure(f"simulator exit {status}, see {log_path}")
        seen = {}
        for line in open(log_path):
            if line.startswith("SHIFT "):
                _, cycle, bits = line.split()
                seen[int(cycle)] = bits[::-1]
        if sorted(seen) != list(range(cycles)) or any(len(bits) != CHAIN_COUNT for bits in seen.values()):
            raise Failure(f"{len(seen)} of {cycles} shift cycles read from {log_path}")
    except (Failure, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    # COMPARISON
    # scan_out in cycle t carries scan_in of cycle t - length, inverted once for
    # each QN and inverter on the way. Unknown bits count as wrong.
    wrong_chains = []
    for index, (length, inverted) in enumerate(chains):
        errors = [cycle for cycle in range(length, cycles)
                  if seen[cycle][index] != str(pattern[cycle - length][index] ^ inverted)]
        note = f", first at cycle {errors[0]}" if errors else ""
        print(f"{'FAIL' if errors else 'PASS'}  chain {index}: {length} flops, "
              f"{'inverting' if inverted else 'non-inverting'}, {len(errors)} of {cycles - length} bits wrong{note}")
        if errors:
            wrong_chains.append(str(index))
    shifting = CHAIN_COUNT - len(wrong_chains)
    figure = f"{shifting} of {CHAIN_COUNT} chains shift, lengths {min(lengths)} to {max(lengths)}"
    faults = [f"wrong bits out of chain {', '.join(wrong_chains)}"] if wrong_chains else []
    if max(lengths) - min(lengths) > 1:
        faults.append("chains differ by more than one flop")
    if faults:
        print(f"FAIL  {'; '.join([figure] + faults)}")
        return 1
    print(f"PASS  {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
