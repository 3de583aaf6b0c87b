#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Def:
    """A DEF file as its lines, with the VIAS and NETS sections split into entries."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file if not line.startswith("#")]
        self.head, self.vias, self.via_order, rest = self.section(lines, "VIAS")
        self.middle, self.nets, self.net_order, self.tail = self.section(rest, "NETS")

    def section(self, lines, keyword):
        begin = next((n for n, line in enumerate(lines) if line.startswith(keyword + " ")), None)
        if begin is None:
            return lines, {}, [], []
        end = lines.index("END " + keyword, begin)
        entries, order, current = {}, [], None
        for line in lines[begin + 1:end]:
            match = re.match(r"\s*- (\S+)", line)
            if current is None:
                if not match:
                    sys.exit(f"metal_splice: unexpected line in {keyword} of {self.path}: {line}")
                current = match.group(1)
                entries[current] = []
                order.append(current)
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
        return lines[:begin], entries, order, lines[end + 1:]


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    return " ".join(WIRING.split(text, 1)[0].rstrip(" ;").split())


def is_routed(entry):
    return WIRING.search(" ".join(entry)) is not None


def pin_count(entry):
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections(entry)))


def wire_lengths(entry):
    """Wire length in DEF units by layer, and vias by name, of one net's regular wiring."""
    lengths = defaultdict(int)
    vias = defaultdict(int)
    text = " ".join(line.strip() for line in entry)
    match = WIRING.search(text)
    if not match:
        return lengths, vias
    wiring = text[match.end():].rstrip(" ;")
    for statement in re.split(r"\bNEW\b", wiring):
        statement = re.sub(r"RECT\s*\([^)]*\)", " ", statement)
        statement = re.sub(r"VIRTUAL\s*\([^)]*\)", " ", statement)
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        last = None
        for point in POINT.finditer(statement):
            x, y = point.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        tail = POINT.sub(" ", statement).split()[1:]
        for word in tail:
            if word not in ("TAPER", "TAPERRULE", "STYLE", "MASK") and not word.isdigit() and not word.startswith("+"):
                vias[word] += 1
    return lengths, vias


def read_names(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


# SPLICE
# The fix's nets take their entries, wires included, from the routed scratch
# DEF, and every other line of the patched DEF stays as it is. New vias of the
# router join the VIAS section.
def splice(args):
    patched = Def(args.patched)
    routed = Def(args.routed)
    names = read_names(args.nets)
    failures = []
    for name in names:
        if name not in patched.nets:
            failures.append(f"{name} is not in the patched DEF")
        elif name not in routed.nets:
            failures.append(f"{name} has no entry among the routed nets")
        elif connections(patched.nets[name]) != connections(routed.nets[name]):
            failures.append(f"{name} has other connections in the routed DEF")
        elif pin_count(routed.nets[name]) > 1 and not is_routed(routed.nets[name]):
            failures.append(f"{name} is not routed")
    new_vias = []
    for via in routed.via_order:
        if via not in patched.vias:
            new_vias.append(via)
        elif patched.vias[via] != routed.vias[via]:
            failures.append(f"via {via} differs between the patched and the routed DEF")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    chosen = set(names)
    with open(args.out, "w") as out:
        for line in patched.head:
            out.write(line + "\n")
        if patched.via_order or new_vias:
            out.write(f"VIAS {len(patched.via_order) + len(new_vias)} ;\n")
            for via in patched.via_order:
                out.write("\n".join(patched.vias[via]) + "\n")
            for via in new_vias:
                out.write("\n".join(routed.vias[via]) + "\n")
            out.write("END VIAS\n")
        for line in patched.middle:
            out.write(line + "\n")
        out.write(f"NETS {len(patched.net_order)} ;\n")
        for name in patched.net_order:
            entry = routed.nets[name] if name in chosen else patched.nets[name]
            out.write("\n".join(entry) + "\n")
        out.write("END NETS\n")
        for line in patched.tail:
            out.write(line + "\n")
    print(f"spliced {len(names)} nets, {len(new_vias)} new vias, into {args.out}")
    return 0


def without_components(lines):
    """The lines without the COMPONENTS section, which a change of cells rewrites."""
    begin = next((n for n, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if begin is None:
        return lines
    end = lines.index("END COMPONENTS", begin)
    return lines[:begin] + lines[end + 1:]


# COMPARISON WITH THE START
# Every line outside the nets and vias is the same, every net outside the
# fix's list is the same to the byte, and every net of the list is routed.
# The wire of the fix's nets is given by layer, before and after.
def compare(args):
    start = Def(args.start)
    final = Def(args.final)
    names = set(read_names(args.nets))
    failures = []
    middle = "components, pins and special nets"
    start_middle, final_middle = start.middle, final.middle
    if args.cells_changed:
        middle = "pins and special nets"
        start_middle, final_middle = without_components(start_middle), without_components(final_middle)
    for part, before, after in (("header", start.head, final.head), (middle, start_middle, final_middle),
                                ("end", start.tail, final.tail)):
        if before != after:
            line = next((a for a, b in zip(after, before) if a != b), "(length differs)")
            failures.append(f"the {part} differs from the start, first at: {line.strip()[:120]}")
    for via, entry in start.vias.items():
        if final.vias.get(via) != entry:
            failures.append(f"via {via} of the start is changed or missing")
    changed = []
    for name in start.net_order:
        if name not in final.nets:
            failures.append(f"net {name} of the start is missing")
        elif final.nets[name] != start.nets[name]:
            changed.append(name)
            if name not in names:
                failures.append(f"net {name} is not in the fix's list and changed")
    added = [name for name in final.net_order if name not in start.nets]
    for name in added:
        if name not in names:
            failures.append(f"new net {name} is not in the fix's list")
    for name in names:
        if name not in final.nets:
            failures.append(f"net {name} of the list is not in the final DEF")
        elif pin_count(final.nets[name]) > 1 and not is_routed(final.nets[name]):
            failures.append(f"net {name} of the list is not routed")

    before, after = defaultdict(int), defaultdict(int)
    vias_before, vias_after = defaultdict(int), defaultdict(int)
    for name in names:
        for def_file, lengths, vias in ((start, before, vias_before), (final, after, vias_after)):
            if name in def_file.nets:
                wires, cuts = wire_lengths(def_file.nets[name])
                for layer, length in wires.items():
                    lengths[layer] += length
                for via, count in cuts.items():
                    vias[via] += count
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(start.head)).group(1))
    print(f"nets of the list {len(names)}: changed {len(changed)}, new {len(added)}")
    print(f"{'layer':<8}{'before (um)':>14}{'after (um)':>14}{'added (um)':>14}")
    for layer in sorted(set(before) | set(after)):
        print(f"{layer:<8}{before[layer] / units:14.2f}{after[layer] / units:14.2f}"
              f"{(after[layer] - before[layer]) / units:14.2f}")
    print(f"{'total':<8}{sum(before.values()) / units:14.2f}{sum(after.values()) / units:14.2f}"
          f"{(sum(after.values()) - sum(before.values())) / units:14.2f}")
    print(f"{'via':<8}{'before':>14}{'after':>14}{'added':>14}")
    for via in sorted(set(vias_before) | set(vias_after)):
        print(f"{via:<8}{vias_before[via]:14d}{vias_after[via]:14d}{vias_after[via] - vias_before[via]:14d}")
    if failures:
        for failure in failures[:50]:
            print(f"FAIL  {failure}")
        if len(failures) > 50:
            print(f"FAIL  and {len(failures) - 50} more")
        return 1
    print(f"PASS  {len(start.net_order) - len(changed)} nets outside the list unchanged, "
          f"{len(changed)} changed and {len(added)} new nets all in the list and routed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Splice the fix's routed nets into the patched DEF, "
                                                 "and compare the result with the start.")
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("nets")
    splice_parser.add_argument("out")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("start")
    compare_parser.add_argument("final")
    compare_parser.add_argument("nets")
    compare_parser.add_argument("--cells-changed", action="store_true",
                                help="leave the cells to the frozen check: a base-layer change adds cells")
    args = parser.parse_args()
    return splice(args) if args.command == "splice" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
