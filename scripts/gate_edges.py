#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.#=])
""", re.S | re.X)

REPEATER = re.compile(r"(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
GATE = re.compile(r"ICG")
GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}

# The bench samples the valid outputs from the first clock edge on, before
# the synchronous resets have taken, so a random power-up state of the
# netlist can fail it at cycle 0. Registers start at zero by default, as in
# the RTL bench.
INITIAL_STATES = {"zeros": 0, "ones": 1, "random": 2}


class Failure(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins            # net bits of each pin, most significant first
        self.start = start          # statement's span in the netlist text
        self.end = end


def label(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
def tokens_of(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            excerpt = text[position:position + 40].split("\n")[0].strip()
            raise Failure(f"cannot parse {path} line {line}: '{excerpt}'")
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1, -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            self.fail(f"'{expected}' expected")
        self.index += 1
        return token

    def fail(self, reason):
        token = self.peek()
        where = f"at '{token[1]}'" if token[0] != "end" else "at the end"
        raise Failure(f"cannot parse {self.path}: {reason} {where}")

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            self.index -= 1
            self.fail("a name expected")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.index -= 1
            self.fail("a bit index expected")
        return int(token[1])


def read_netlist(path, top):
    text = open(path).read()
    reader = Reader(tokens_of(text, path), path)
    modules = {}
    while reader.peek()[0] != "end":
        reader.take("module")
        name = reader.identifier()
        while reader.take()[1] != ";":
            pass
        modules[name] = read_module(reader)
    if top not in modules:
        raise Failure(f"no module {top} in {path}")
    if len(modules) > 1:
        raise Failure(f"{path} holds {len(modules)} modules; a flat netlist of {top} is expected")
    return text, modules[top]


def read_module(reader):
    widths = {}
    ports = {}
    instances = []
    aliases = {}

    def bits(expression_reader):
        token = expression_reader.peek()
        if token[1] == "{":
            expression_reader.take("{")
            if expression_reader.peek()[0] == "number" and expression_reader.peek(1)[1] == "{":
                count = expression_reader.integer()
                expression_reader.take("{")
                inner = bits(expression_reader)
                while expression_reader.peek()[1] == ",":
                    expression_reader.take(",")
                    inner += bits(expression_reader)
                expression_reader.take("}")
                expression_reader.take("}")
                return inner * count
            result = bits(expression_reader)
            while expression_reader.peek()[1] == ",":
                expression_reader.take(",")
                result += bits(expression_reader)
            expression_reader.take("}")
            return result
        if token[0] == "number":
            expression_reader.take()
            value = token[1]
            if "'" not in value:
                return [("const", value)]
            size, digits = value.split("'")
            width = int(size) if size else 32
            return [("const", digits)] * width
        name = expression_reader.identifier()
        if expression_reader.peek()[1] == "[":
            expression_reader.take("[")
            high = expression_reader.integer()
            low = high
            if expression_reader.peek()[1] == ":":
                expression_reader.take(":")
                low = expression_reader.integer()
            expression_reader.take("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return [(name, None)]

    while True:
        kind, word, start, _ = reader.peek()
        if word == "endmodule":
            reader.take()
            return {"widths": widths, "ports": ports, "instances": instances, "aliases": aliases}

        # declarations
        if word in ("input", "output", "inout", "wire"):
            reader.take()
            if reader.peek()[1] == "wire":
                reader.take()
            span = None
            if reader.peek()[1] == "[":
                reader.take("[")
                high = reader.integer()
                reader.take(":")
                low = reader.integer()
                reader.take("]")
                span = (high, low)
            while True:
                name = reader.identifier()
                if span:
                    widths[name] = span
                if word != "wire":
                    ports[name] = word
                if reader.take()[1] == ";":
                    break
                reader.index -= 1
                reader.take(",")
            continue

        # assignments, taken as buffers
        if word == "assign":
            reader.take()
            target = bits(reader)
            reader.take("=")
            value = bits(reader)
            reader.take(";")
            if len(target) != len(value):
                reader.fail("an assignment of unequal widths")
            for target_bit, value_bit in zip(target, value):
                aliases[target_bit] = value_bit
            continue

        # cell instances
        if kind not in ("name", "escaped"):
            reader.fail("a declaration or an instance expected")
        cell = reader.identifier()
        if reader.peek()[1] == "#":
            reader.take("#")
            reader.take("(")
            depth = 1
            while depth:
                symbol = reader.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = reader.identifier()
        reader.take("(")
        pins = {}
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            pins[pin] = bits(reader) if reader.peek()[1] != ")" else []
            reader.take(")")
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        end = reader.take(";")[3]
        instances.append(Instance(cell, name, pins, start, end))


# CELL MODELS
def read_models(paths):
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no cell model {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, re.S | re.M):
            directions = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;)]*?)(?=;|\)|\b(?:input|output|inout)\b)",
                                               body):
                names = re.sub(r"\[[^\]]*\]|\b(?:reg|wire|logic|signed)\b", " ", names)
                for pin in names.split(","):
                    if pin.strip():
                        directions[pin.strip()] = direction
            models[name] = directions
    return models


# CLOCK TRACE
def trace_pins(module, models, macros):
    drivers = {}
    for instance in module["instances"]:
        if instance.cell not in models:
            raise Failure(f"no model for cell {instance.cell} ({label(instance.name)})")
        for pin, nets in instance.pins.items():
            if models[instance.cell].get(pin) != "output":
                continue
            for index, net in enumerate(reversed(nets)):
                if net[0] == "const":
                    continue
                drivers.setdefault(net, []).append((instance, pin, index))
    for target, value in module["aliases"].items():
        drivers.setdefault(target, []).append((None, value, 0))

    def trace(net):
        stages = []
        inversions = 0
        for _ in range(len(module["instances"]) + 1):
            driving = drivers.get(net, [])
            if len(driving) > 1:
                return None, stages, inversions, f"{net_name(net)} has {len(driving)} drivers"
            if not driving:
                if net[0] == "const":
                    return None, stages, inversions, f"tied to {net[1]}"
                if net[0] in module["ports"]:
                    return None, stages, inversions, f"reaches port {net_name(net)}"
                return None, stages, inversions, f"{net_name(net)} is undriven"
            instance, pin, _ = driving[0]
            if instance is None:
                net = pin
                continue
            directions = models[instance.cell]
            inputs = [name for name, direction in directions.items() if direction == "input"]
            if GATE.match(instance.cell) and GATE_PINS <= set(directions) and pin == "GCLK":
                return instance, stages, inversions, ""
            if REPEATER.match(instance.cell) and len(inputs) == 1 and len(directions) == 2:
                stages.append(instance)
                inversions += 1 if INVERTER.match(instance.cell) else 0
                source = instance.pins.get(inputs[0], [])
                if len(source) != 1:
                    return None, stages, inversions, f"{label(instance.name)}/{inputs[0]} is not connected"
                net = source[0]
                continue
            return None, stages, inversions, f"driven by {instance.cell} {label(instance.name)}/{pin}"
        return None, stages, inversions, "the trace loops"

    pins = []
    for instance in module["instances"]:
        if instance.cell not in macros:
            continue
        clocks = sorted(pin for pin, direction in models[instance.cell].items()
                        if direction == "input" and pin.endswith("clk"))
        for pin in clocks:
            nets = instance.pins.get(pin, [])
            entry = {"macro": instance, "pin": pin, "name": f"{label(instance.name)}/{pin}"}
            if len(nets) != 1:
                entry.update(gate=None, stages=[], inversions=0, reason=f"{pin} is not connected")
            else:
                gate, stages, inversions, reason = trace(nets[0])
                entry.update(net=nets[0], gate=gate, stages=stages, inversions=inversions, reason=reason)
            pins.append(entry)
    return pins


def net_name(net):
    name, index = net
    return label(name) if index is None else f"{label(name)}[{index}]"


# SPOILED COPIES
# A bypassed gate: the stage after it (the first buffer, or the macro pin
# itself) is moved to the gate's CLK net. A gate held open: its ENA is tied
# high.
def reconnect(text, instance, pin, old, new):
    statement = text[instance.start:instance.end]
    pattern = re.compile(r"(\.\s*" + re.escape(pin) + r"\s*\(\s*)" + net_pattern(old) + r"(\s*\))")
    patched, count = pattern.subn(lambda match: match.group(1) + new + match.group(2), statement)
    if count != 1:
        raise Failure(f"cannot reconnect {label(instance.name)}/{pin}")
    return text[:instance.start] + patched + text[instance.end:]


def spoil(text, entry, fault):
    gate = entry["gate"]
    gated = gate.pins.get("GCLK", [])
    source = gate.pins.get("CLK", [])
    enable = gate.pins.get("ENA", [])
    if len(gated) != 1 or len(source) != 1 or len(enable) != 1:
        raise Failure(f"gate {label(gate.name)} has no single CLK, ENA and GCLK net")
    if fault == "open":
        return (reconnect(text, gate, "ENA", enable[0], "1'b1"),
                f"{label(gate.name)}/ENA moved from {net_name(enable[0])} to 1'b1")
    stage = entry["stages"][-1] if entry["stages"] else entry["macro"]
    pins = [pin for pin, nets in stage.pins.items() if nets == gated]
    if len(pins) != 1:
        raise Failure(f"{label(stage.name)} has {len(pins)} pins on {net_name(gated[0])}")
    return (reconnect(text, stage, pins[0], gated[0], reference(source[0])),
            f"{label(stage.name)}/{pins[0]} moved from {label(gate.name)}/GCLK to {net_name(source[0])}")


def net_pattern(net):
    name, index = net
    pattern = re.escape(name) + (r"(?=\s)" if name.startswith("\\") else r"\b")
    return pattern if index is None else pattern + rf"\s*\[\s*{index}\s*\]"


def reference(net):
    name, index = net
    if index is None:
        return name + " " if name.startswith("\\") else name
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


# SEQUENTIAL CELLS
# The kit models its flops with UDP tables, which Verilator evaluates as
# blocking updates, so that a shift register collapses in one edge. Every
# flop and latch of the netlist gets a model with nonblocking updates here,
# and the kit files that define them are left out of the build. The clock
# gates keep the kit's own model, copied with the primitives it uses, so that
# the edges at the macro pins come from the kit's cell and not from the
# monitor's own latch.
SEQUENTIAL = [
    (re.compile(r"DFFHQNx\d"), "(QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                               "  always @(posedge CLK) QN <= ~D;\n"),
    (re.compile(r"DFFLQNx\d"), "(QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                               "  always @(negedge CLK) QN <= ~D;\n"),
    (re.compile(r"DFFHQx\d"), "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                              "  always @(posedge CLK) Q <= D;\n"),
    (re.compile(r"DFFLQx\d"), "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                              "  always @(negedge CLK) Q <= D;\n"),
    (re.compile(r"DFFASRHQNx\d"), "(QN, D, RESETN, SETN, CLK);\n  output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                                  "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                                  "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n"
                                  "    else QN <= ~D;\n"),
    (re.compile(r"SDFHx\d"), "(QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                             "  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"),
    (re.compile(r"SDFLx\d"), "(QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                             "  always @(negedge CLK) QN <= ~(SE ? SI : D);\n"),
    (re.compile(r"DHLx\d"), "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                            "  always_latch if (CLK) Q = D;\n"),
    (re.compile(r"DLLx\d"), "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                            "  always_latch if (!CLK) Q = D;\n"),
]
KIT_CELL = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL)$")
KIT_SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")


def write_sequential_models(path, module, model_paths):
    kit_text = "\n".join(open(model).read() for model in model_paths)
    lines = ["// Generated by scripts/gate_edges.py for the kit's sequential cells in the netlist.", ""]
    primitives = set()
    copied = set()
    for cell in sorted({instance.cell for instance in module["instances"]}):
        kit = KIT_CELL.match(cell)
        if not kit or not KIT_SEQUENTIAL.match(kit.group(1)):
            continue
        if not GATE.match(kit.group(1)):
            body = next((body for pattern, body in SEQUENTIAL if pattern.fullmatch(kit.group(1))), None)
            if body is None:
                raise Failure(f"no Verilator model for the sequential cell {cell}")
            lines += [f"module {cell} {body}endmodule", ""]
            continue

        # clock gates
        rvt = f"{kit.group(1)}_ASAP7_75t_R"
        found = re.search(rf"^\s*module\s+{rvt}\b.*?\bendmodule", kit_text, re.S | re.M)
        if not found:
            raise Failure(f"no kit model for the clock gate {rvt}")
        if rvt not in copied:
            lines += [found.group().strip(), ""]
            copied.add(rvt)
            primitives |= set(re.findall(r"^\s*(altos_\w+)\s*\(", found.group(), re.M))
        if cell != rvt:
            lines += [f"module {cell} (GCLK, ENA, SE, CLK);", "  output GCLK;", "  input ENA, SE, CLK;",
                      f"  {rvt} u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));", "endmodule", ""]
    for primitive in sorted(primitives):
        found = re.search(rf"^\s*primitive\s+{primitive}\b.*?\bendprimitive", kit_text, re.S | re.M)
        if not found:
            raise Failure(f"no kit primitive {primitive}")
        lines += [found.group().strip(), ""]
    with open(path, "w") as models:
        models.write("\n".join(lines))


# MONITOR
def hierarchical(path, instance, pin):
    name = instance.name + " " if instance.name.startswith("\\") else instance.name
    return f"{path}.{name}.{pin}"


def write_monitor(path, pins, bench_top, dut, clock):
    port = f"bench.{dut}.{clock}"
    lines = ["`timescale 1ns/1ps", "", "// Generated by scripts/gate_edges.py from the netlist under test.",
             "module gate_edges_top;", f"  {bench_top} bench ();", "",
             "  longint cycles = 0;", f"  always @(posedge {port}) cycles <= cycles + 1;", ""]
    for index, entry in enumerate(pins):
        gate = entry["gate"]
        root = f"bench.{dut}"
        lines += [
            f"  // {entry['name']}",
            f"  wire pin_clock_{index} = {hierarchical(root, entry['macro'], entry['pin'])};",
            f"  wire gate_clock_{index} = {hierarchical(root, gate, 'CLK')};",
            f"  wire gate_enable_{index} = {hierarchical(root, gate, 'ENA')} | {hierarchical(root, gate, 'SE')};",
            f"  logic latched_{index};",
            f"  longint edges_{index} = 0;",
            f"  longint enabled_{index} = 0;",
            f"  always @(posedge pin_clock_{index}) edges_{index} <= edges_{index} + 1;",
            f"  always_latch if (!gate_clock_{index}) latched_{index} = gate_enable_{index};",
            f"  always @(posedge {port}) if (latched_{index}) enabled_{index} <= enabled_{index} + 1;",
            ""]
    lines += ["  final begin", '    $display("GATE_EDGES cycles %0d", cycles);']
    lines += [f'    $display("GATE_EDGES pin {index} %0d %0d", edges_{index}, enabled_{index});'
              for index in range(len(pins))]
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as monitor:
        monitor.write("\n".join(lines))


# SIMULATION
def simulate(args, design, root, module, monitor, work):
    bench = design["bench"]
    sequential = os.path.join(work, "sequential_cells.v")
    write_sequential_models(sequential, module, args.model)
    models = [path for path in args.model
              if not any(KIT_SEQUENTIAL.match(name) and KIT_CELL.match(name)
                         for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))]
    sources = [os.path.abspath(args.netlist)] + [os.path.join(root, path) for path in bench["files"]]
    for path in sources:
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as files:
        files.writelines(f"-v {os.path.abspath(path)}\n" for path in models)
        files.write(f"{sequential}\n")
        files.writelines(f"+incdir+{os.path.join(root, path)}\n" for path in bench.get("inc", []))
        files.writelines(f"{path}\n" for path in sources + [os.path.abspath(monitor)])

    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", "gate_edges_top", "-Mdir", obj, "-f", file_list,
               "--output-split", "10000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0"]
    started = time.time()
    build_log = os.path.join(work, "build.log")
    try:
        with open(build_log, "w") as log:
            log.write(" ".join(shlex.quote(word) for word in command) + "\n")
            log.flush()
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.build_timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"cannot build the simulation: {error}")
    binary = os.path.join(obj, "Vgate_edges_top")
    if status or not os.path.isfile(binary):
        raise Failure(f"cannot build the simulation, exit {status}, see {build_log}")
    built = time.time()

    period = design["clocks"][0]["period_ns"]
    run = [binary, f"+test={args.test}", f"+period_ns={period}",
           f"+verilator+rand+reset+{INITIAL_STATES[args.initial]}", f"+verilator+seed+{args.seed}"]
    run_log = os.path.join(work, "run.log")
    try:
        with open(run_log, "w") as log:
            status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=args.run_timeout,
                                    cwd=root).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"cannot run the simulation: {error}")
    finished = time.time()
    print(f"  build {built - started:.0f} s, run {finished - built:.0f} s, log {run_log}")

    output = open(run_log, errors="replace").read().splitlines()
    verdicts = [line for line in output if line.startswith("BENCH ")]
    if status or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in " ".join(verdicts):
        last = verdicts[-1] if verdicts else "no BENCH line"
        raise Failure(f"the {args.test} run ends with {last}, exit {status}, see {run_log}")

    cycles = None
    counts = {}
    for line in output:
        words = line.split()
        if words[:2] == ["GATE_EDGES", "cycles"] and len(words) == 3:
            cycles = int(words[2])
        elif words[:2] == ["GATE_EDGES", "pin"] and len(words) == 5:
            counts[int(words[2])] = (int(words[3]), int(words[4]))
        elif words[:1] == ["GATE_EDGES"]:
            raise Failure(f"cannot parse '{line}' in {run_log}")
    if not cycles:
        raise Failure(f"no clock cycles counted in {run_log}")
    return cycles, counts


# VERDICT
def main():
    parser = argparse.ArgumentParser(
        description="Count each macro clock pin's rising edges on the workload against its clock gate's "
                    "enabled cycles.")
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design_lp.json", help="design description with the bench")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--work", default="build/gate_edges")
    parser.add_argument("--dut", default="dut", help="instance of the design in the bench")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--initial", choices=sorted(INITIAL_STATES), default="zeros",
                        help="power-up state of every register")
    parser.add_argument("--seed", type=int, default=1, help="seed of a random power-up state")
    parser.add_argument("--pins", type=int, default=20, help="macro clock pins expected")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent of the enabled cycles")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--run-timeout", type=int, default=600)
    parser.add_argument("--spoil", nargs=3, metavar=("FAULT", "PIN", "COPY"),
                        help="write a copy with the gate of PIN bypassed or held open (FAULT bypass or open), "
                             "and stop")
    args = parser.parse_args()

    try:
        if not args.model:
            raise Failure("no cell models given")
        root = os.path.dirname(os.path.abspath(args.design))
        design = json.load(open(args.design))
        text, module = read_netlist(args.netlist, design["top"])
        models = read_models(args.model)
        missing = [macro for macro in design["macros"] if macro not in models]
        if missing:
            raise Failure(f"no model for macro {', '.join(missing)}")
        pins = trace_pins(module, models, set(design["macros"]))
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    if args.spoil:
        fault, name, copy = args.spoil
        entry = next((entry for entry in pins if entry["name"] == name and entry["gate"]), None)
        try:
            if fault not in ("bypass", "open") or entry is None:
                raise Failure(f"no gated pin {name}, or no fault {fault}")
            spoiled, change = spoil(text, entry, fault)
            with open(copy, "w") as output:
                output.write(spoiled)
        except (Failure, OSError) as error:
            print(f"FAIL  cannot spoil the netlist: {error}")
            return 1
        print(f"{fault} {name}: {change}")
        return 0

    # Tracing
    pins.sort(key=lambda entry: entry["name"])
    width = max([len(entry["name"]) for entry in pins] + [3])
    gate_width = max([len(label(entry["gate"].name)) for entry in pins if entry["gate"]] + [4])
    ungated = [entry for entry in pins if entry["gate"] is None]
    if ungated or len(pins) != args.pins:
        print(f"  {'pin':<{width}}  gate")
        for entry in pins:
            gate = label(entry["gate"].name) if entry["gate"] else f"none, {entry['reason']}"
            print(f"  {entry['name']:<{width}}  {gate}")
        problems = []
        if ungated:
            named = "; ".join(f"{entry['name']} {entry['reason']}" for entry in ungated[:3])
            more = f" and {len(ungated) - 3} more" if len(ungated) > 3 else ""
            problems.append(f"{len(ungated)} of {len(pins)} macro clock pins with no gate: {named}{more}")
        if len(pins) != args.pins:
            problems.append(f"{len(pins)} macro clock pins where {args.pins} are expected")
        print(f"FAIL  {'; '.join(problems)}")
        return 1

    # Simulation
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    monitor = os.path.join(work, "gate_edges_top.sv")
    write_monitor(monitor, pins, design["bench"]["top"], args.dut, design["clocks"][0]["port"])
    try:
        cycles, counts = simulate(args, design, root, module, monitor, work)
        if sorted(counts) != list(range(len(pins))):
            raise Failure(f"counts of {len(counts)} pins where {len(pins)} were monitored")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    # Table
    print(f"  {'pin':<{width}}  {'gate':<{gate_width}}  {'edges':>7}  {'enabled':>7}  {'diff %':>7}  "
          f"{'open %':>6}  verdict")
    failures = []
    differences = []
    for index, entry in enumerate(pins):
        edges, enabled = counts[index]
        difference = abs(edges - enabled) / enabled * 100 if enabled else (0.0 if edges == 0 else float("inf"))
        reasons = []
        if edges >= cycles:
            reasons.append("toggles every cycle")
        if difference > args.tolerance:
            reasons.append(f"{difference:.2f}% off its gate's enable")
        differences.append(difference)
        verdict = ", ".join(reasons) if reasons else "ok"
        print(f"  {entry['name']:<{width}}  {label(entry['gate'].name):<{gate_width}}  {edges:>7}  {enabled:>7}  "
              f"{difference:>7.2f}  {enabled / cycles * 100:>6.1f}  {verdict}")
        if reasons:
            failures.append(f"{entry['name']} {' and '.join(reasons)} ({edges} edges, {enabled} enabled cycles)")

    shares = [counts[index][1] / cycles * 100 for index in range(len(pins))]
    if failures:
        print(f"FAIL  {len(failures)} of {len(pins)} macro clock pins: {'; '.join(failures)}")
        return 1
    print(f"PASS  {len(pins)} macro clock pins within {args.tolerance:g}% of their gates' enabled cycles "
          f"(largest difference {max(differences):.2f}%), gates open {min(shares):.1f} to {max(shares):.1f}% "
          f"of {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
