#!/usr/bin/env python3
"""Write the reset pins' release bound into a level's Liberty view.

The timing model's session writes the model and, in the same session and
corner, every release path of each reset pin at each transition of its table
(handoff/reset_bounds.tcl). This step replaces the arc that the model writer
gives each reset pin (a setup check after the block's own clock insertion)
with a recovery arc on the pin's rising edge against the rising edge of clk
at the block's pin, whose value at each transition is the worst release path
over the pin's synchronizers. Every other group of the model is copied as it
is. The step stops on a missing or unparsed path, a pin with no bound and a
corner that differs between the model and the paths.
"""

import argparse
import math
import re
import sys

COLUMNS = ["corner", "pin", "transition_ps", "endpoint", "path_delay", "check_role", "end_edge",
           "start_arrival_ps", "end_arrival_ps", "recovery_ps", "bound_ps"]
NUMBERS = ["transition_ps", "start_arrival_ps", "end_arrival_ps", "recovery_ps", "bound_ps"]
# The written bound is the sum of the written figures, each rounded to 0.1 fs.
SUM_TOLERANCE_PS = 0.001
# The model writer's own arc on a reset pin, which the recovery arc replaces.
REPLACED_TYPES = {"setup_rising", "recovery_rising"}


class ViewError(Exception):
    pass


def release_transitions(max_transition):
    """Zero, 5 ps doubling while below the max_transition, then the max_transition."""
    points = [0.0]
    point = 5.0
    while point < max_transition:
        points.append(point)
        point *= 2
    points.append(max_transition)
    return points


def read_bounds(path, corner):
    """Rows by pin and transition; every line must parse and name one real path."""
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ViewError(f"{path}: header is not {' '.join(COLUMNS)}")
    bounds = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if len(fields) != len(COLUMNS):
            raise ViewError(f"{where}: unparsed line, {len(fields)} fields for {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["corner"] != corner:
            raise ViewError(f"{where}: corner {row['corner']} in the paths, {corner} in the model")
        if row["endpoint"] == "none":
            raise ViewError(f"{where}: no release path from {row['pin']} at {row['transition_ps']} ps")
        try:
            for name in NUMBERS:
                row[name] = float(row[name])
                if not math.isfinite(row[name]):
                    raise ValueError(name)
        except ValueError:
            raise ViewError(f"{where}: unparsed line, {name} is {fields[COLUMNS.index(name)]!r}")
        if row["path_delay"] != "1" or row["check_role"] != "recovery" or row["end_edge"] != "rise":
            raise ViewError(f"{where}: not a release path under the pin's path delay bound (path_delay "
                            f"{row['path_delay']}, check {row['check_role']}, edge {row['end_edge']})")
        total = row["end_arrival_ps"] - row["start_arrival_ps"] + row["recovery_ps"]
        if abs(total - row["bound_ps"]) > SUM_TOLERANCE_PS:
            raise ViewError(f"{where}: bound {row['bound_ps']} is not arrival less start plus recovery ({total:.4f})")
        bounds.setdefault(row["pin"], {}).setdefault(row["transition_ps"], []).append(row)
    return bounds


def find_group(text, start):
    """End of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ViewError("unbalanced braces")


def pin_group(text, pin):
    match = re.search(r'\n(\s*)pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        raise ViewError(f"no pin {pin} in the model")
    return match.start() + 1, find_group(text, match.start()), match.group(1)


def timing_groups(text, start, end):
    groups = []
    for match in re.finditer(r'\n\s*timing\s*\(\s*\)\s*\{', text[start:end]):
        first = start + match.start() + 1
        groups.append((first, find_group(text, first)))
    return groups


def format_number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def write_view(model_path, bounds_path, corner, pins, out_path):
    with open(model_path) as model:
        text = model.read()
    library = re.search(r'\blibrary\s*\(\s*"?(\w+)"?\s*\)', text)
    if not library or not library.group(1).endswith(f"_{corner}"):
        name = library.group(1) if library else "none"
        raise ViewError(f"{model_path}: library {name} is not of corner {corner}")
    unit = re.search(r'\btime_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != "1ps":
        raise ViewError(f"{model_path}: time unit {unit.group(1) if unit else 'none'}, the paths are in ps")
    bounds = read_bounds(bounds_path, corner)
    unknown = sorted(set(bounds) - set(pins))
    if unknown:
        raise ViewError(f"{bounds_path}: paths of {', '.join(unknown)}, which is not a reset pin")

    templates = []
    arcs = {}
    summary = []
    for pin in pins:
        if pin not in bounds:
            raise ViewError(f"{bounds_path}: pin {pin} has no bound")
        first, last, indent = pin_group(text, pin)
        maximum = re.search(r'max_transition\s*:\s*([0-9.eE+-]+)\s*;', text[first:last])
        if not maximum:
            raise ViewError(f"{model_path}: pin {pin} has no max_transition")
        points = release_transitions(float(maximum.group(1)))
        found = sorted(bounds[pin])
        if found != points:
            raise ViewError(f"{bounds_path}: pin {pin} is timed at {found} ps, its table needs {points}")
        endpoints = {point: sorted(row["endpoint"] for row in bounds[pin][point]) for point in points}
        for point in points:
            if endpoints[point] != endpoints[points[0]]:
                raise ViewError(f"{bounds_path}: pin {pin} reaches {', '.join(endpoints[point])} at {point} ps and "
                                f"{', '.join(endpoints[points[0]])} at {points[0]} ps: a release path is missing")
        worst = [max(bounds[pin][point], key=lambda row: row["bound_ps"]) for point in points]
        name = f"reset_release_{pin}"
        index = ",".join(format_number(point) for point in points)
        values = ",".join(f"{row['bound_ps']:.3f}" for row in worst)
        templates.append(f"  lu_table_template({name}) {{\n    variable_1 : constrained_pin_transition;\n"
                         f"    index_1(\"{index}\");\n  }}\n")
        inner = indent + "  "
        arcs[pin] = (f"{inner}/* Release bound: worst release path from this pin's rising edge to a synchronizer's\n"
                     f"{inner}   asynchronous pin, derated, plus its recovery time, from the block's clk pin with\n"
                     f"{inner}   no insertion credit. Written by handoff/reset_arcs.py. */\n"
                     f"{inner}timing() {{\n{inner}  related_pin : \"clk\";\n{inner}  timing_type : recovery_rising;\n"
                     f"{inner}  rise_constraint({name}) {{\n{inner}    values(\"{values}\");\n{inner}  }}\n{inner}}}\n")
        for point, row in zip(points, worst):
            summary.append(f"{corner} {pin} at {format_number(point)} ps: {row['bound_ps']:.3f} ps at {row['endpoint']} "
                           f"({len(bounds[pin][point])} paths)")

    # Pins from the last in the text to the first, so that offsets stay valid.
    located = sorted(((pin_group(text, pin), pin) for pin in pins), reverse=True)
    for (first, last, indent), pin in located:
        groups = timing_groups(text, first, last)
        for start, end in groups:
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', text[start:end])
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', text[start:end])
            if not kind or kind.group(1) not in REPLACED_TYPES or not related or related.group(1) != "clk":
                raise ViewError(f"{model_path}: pin {pin} has an arc ({kind.group(1) if kind else 'no type'}) that "
                                "is not the model writer's release check")
        pin_text = text[first:last]
        for start, end in reversed(groups):
            line_start = text.rindex("\n", 0, start) + 1 - first
            line_end = end - first
            if pin_text[line_end:line_end + 1] == "\n":
                line_end += 1
            pin_text = pin_text[:line_start] + pin_text[line_end:]
        closing_line = pin_text.rindex("\n", 0, pin_text.rindex("}")) + 1
        pin_text = pin_text[:closing_line] + arcs[pin] + pin_text[closing_line:]
        text = text[:first] + pin_text + text[last:]

    last_template = None
    for match in re.finditer(r'\n\s*lu_table_template\s*\(', text):
        last_template = match
    if last_template is None:
        raise ViewError(f"{model_path}: no lu_table_template")
    after = find_group(text, last_template.start()) + 1
    text = text[:after] + "".join(templates) + text[after:]

    with open(out_path, "w") as out:
        out.write(text)
    for line in summary:
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="the model as its writer gives it")
    parser.add_argument("--bounds", required=True, help="the release paths of the same session")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--pin", action="append", required=True, help="a reset pin, once each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write_view(args.model, args.bounds, args.corner, args.pin, args.out)
    except ViewError as error:
        print(f"FAIL  reset arcs: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
