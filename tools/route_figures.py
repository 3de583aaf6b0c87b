import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from congestion_map import macro_boxes, read_def, read_overflow, read_sizes

FREE_TRACKS = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; "
                         r"all have free tracks\.$")


class CannotRun(Exception):
    pass


def find_channels(def_path, lefs, master, expected):
    sizes = read_sizes(lefs)
    if master not in sizes:
        raise CannotRun("no LEF gives the size of %s" % master)
    _, placed = read_def(def_path, sizes)
    orients = {name: orient for name, _, _, _, orient in placed}
    slices = {}
    for name, box in macro_boxes([macro for macro in placed if macro[1] == master], sizes):
        match = re.search(r"u_slice_(\d+)\.u_macro_([ab])\.u_ram$", name)
        if match:
            slices.setdefault(int(match.group(1)), {})[match.group(2)] = (name, box)

    channels = []
    for number in sorted(slices):
        pair = slices[number]
        if set(pair) != {"a", "b"}:
            raise CannotRun("slice %d has no macro %s" % (number, "a" if "a" not in pair else "b"))
        name_a, box_a = pair["a"]
        _, box_b = pair["b"]
        if not orients[name_a].startswith("F"):
            raise CannotRun("macro a of slice %d is not mirrored (%s)" % (number, orients[name_a]))
        box = (box_a[2], max(box_a[1], box_b[1]), box_b[0], min(box_a[3], box_b[3]))
        if box[2] <= box[0] or box[3] <= box[1]:
            raise CannotRun("slice %d: macro b does not face macro a across a channel" % number)
        channels.append((number, box))
    if len(channels) != expected:
        raise CannotRun("%d channels of %s pairs in %s, %d expected" % (len(channels), master, def_path, expected))
    return channels


def inside(box, channel):
    cx = (box[0] + box[2]) / 2
    cy = (box[1] + box[3]) / 2
    return channel[0] <= cx <= channel[2] and channel[1] <= cy <= channel[3]


# The statement on the real capacity is the line just before the one that
# records writing the report. The report's checksum in that line must match,
# because a report left from another run would otherwise be judged against
# this log's statement.
def real_capacity_line(log_path, report_path):
    lines = open(log_path, errors="replace").read().splitlines()
    wanted = os.path.realpath(report_path)
    found = None
    for index, line in enumerate(lines):
        match = re.match(r"wrote (\S+) sha256=(\w+)", line)
        if match and os.path.realpath(match.group(1)) == wanted:
            found = index, match.group(2)
    if found is None:
        raise CannotRun("%s never records writing %s" % (log_path, report_path))
    index, checksum = found
    if hashlib.sha256(open(report_path, "rb").read()).hexdigest() != checksum:
        raise CannotRun("%s is not the report that %s records" % (report_path, log_path))
    return lines[index - 1].strip() if index > 0 else ""


def judge_real_capacity(line, edges):
    tracks = sum(edge[3] for edge in edges)
    match = FREE_TRACKS.match(line)
    if match:
        if int(match.group(2)) != tracks:
            raise CannotRun("the log states %s tracks over, the report holds %d" % (match.group(2), tracks))
        return True, "%d tracks over the adjusted capacity, all on edges with free tracks" % tracks
    if "GRT-9010" in line:
        return False, "the router states '%s'" % line
    if edges:
        raise CannotRun("no statement on the real capacity before the report's line in the log")
    return True, "no edge over the adjusted capacity"


def figures(args):
    channels = find_channels(args.def_path, args.lef, args.master, args.channels)
    try:
        edges = read_overflow(args.report)
    except SystemExit as error:
        raise CannotRun(str(error.code))
    statement = real_capacity_line(args.log, args.report)

    # PER CHANNEL
    print("  %-8s %-17s %-17s %6s %15s %12s" % ("channel", "x (um)", "y (um)", "width", "vertical edges", "tracks over"))
    channel_edges = channel_tracks = crowded = 0
    for number, box in channels:
        over = [edge[3] for edge in edges if edge[0] == "Vertical" and edge[3] > 0 and inside(edge[4], box)]
        print("  slice %-2d %7.2f - %7.2f %7.2f - %7.2f %6.2f %15d %12d"
              % (number, box[0], box[2], box[1], box[3], box[2] - box[0], len(over), sum(over)))
        channel_edges += len(over)
        channel_tracks += sum(over)
        crowded += 1 if over else 0

    # VERDICTS
    verdicts = []
    if channel_edges:
        verdicts.append((False, "channel_overflow", "%d tracks over the adjusted capacity on %d vertical %s in %d of %d "
                         "channels" % (channel_tracks, channel_edges, "edge" if channel_edges == 1 else "edges",
                                       crowded, len(channels))))
    else:
        verdicts.append((True, "channel_overflow", "no vertical edge over the adjusted capacity in %d channels"
                         % len(channels)))
    passed, figure = judge_real_capacity(statement, edges)
    verdicts.append((passed, "real_capacity", figure))

    total = sum(edge[3] for edge in edges)
    verdicts.append((total <= args.total_bar, "total_overflow", "%d tracks over the adjusted capacity on %d edges "
                     "(bar %d)" % (total, len(edges), args.total_bar)))
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Judge a trial floorplan on its global-route congestion.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the global-routed database")
    parser.add_argument("--report", required=True, help="congestion report at the end of global route")
    parser.add_argument("--log", required=True, help="log of the global-route stage")
    parser.add_argument("--lef", action="append", required=True, help="LEF of each macro, repeated")
    parser.add_argument("--master", default="fakeram_256x128")
    parser.add_argument("--channels", type=int, default=8, help="number of slice channels expected")
    parser.add_argument("--total-bar", type=int, default=38, help="tracks over the adjusted capacity allowed in all")
    args = parser.parse_args()

    # Every failure to read or parse ends with exit 2, so that a crash is
    # never taken for a verdict.
    try:
        verdicts = figures(args)
    except CannotRun as error:
        print("FAIL  cannot run: %s" % error)
        sys.exit(2)
    except Exception as error:
        print("FAIL  cannot run: %s: %s" % (type(error).__name__, error))
        sys.exit(2)

    for passed, name, figure in verdicts:
        print("%s  %s  %s" % ("PASS" if passed else "FAIL", name, figure))
    sys.exit(0 if all(verdict[0] for verdict in verdicts) else 1)


if __name__ == "__main__":
    main()
