#!/usr/bin/env python3
"""Circle the macro clock gates on a routed layout's picture."""
import argparse
import re
import subprocess

from spare_map import COMPONENT, fail, image_size, legend, read_def

GATE = re.compile(r"(u_macro_[ab]\.u_clock_gate|u_sram\.u_(write|read)_clock_gate)\.u_icg$")
BUFFER = re.compile(r"^clk_macro_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of the whole die")
    parser.add_argument("--resolution", type=float, default=0.2, help="um a pixel of the picture")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--gates", type=int, default=20, help="gates that the layout must hold")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    gates, buffers = [], []
    for name, master, x, y in COMPONENT.findall(layout["components"]):
        place = (int(x) / layout["dbu"], int(y) / layout["dbu"])
        if GATE.search(name.replace("\\", "")) and master.startswith("ICG"):
            gates.append(place)
        elif BUFFER.match(name):
            buffers.append(place)
    if len(gates) != args.gates:
        fail(f"{args.def_file} holds {len(gates)} macro clock gates, expected {args.gates}")
    print(f"{len(gates)} macro clock gates, {len(buffers)} macro clock buffers")

    # The picture has the die in its middle with an equal margin all round.
    width, height = image_size(args.image)
    die = layout["die"]
    margin_x = (width - (die[2] - die[0]) / args.resolution) / 2
    margin_y = (height - (die[3] - die[1]) / args.resolution) / 2
    if margin_x < 0 or margin_y < 0 or abs(margin_x - margin_y) > 2:
        fail(f"{args.image} is no picture of the die at {args.resolution} um a pixel")

    def circle(place, radius):
        x = margin_x + (place[0] - die[0]) / args.resolution
        y = margin_y + (die[3] - place[1]) / args.resolution
        return f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}"

    command = ["convert", args.image, "-fill", "none", "-strokewidth", "4",
               "-stroke", "yellow", "-draw", " ".join(circle(place, 14) for place in gates),
               "-resize", f"{args.width}x"]
    command += legend(args.width, [("yellow", "circle", "clock gate of a macro clock pin, beside its buffer")])
    command += ["-colors", "256", "-depth", "8", args.out]
    subprocess.run(command, check=True)


if __name__ == "__main__":
    main()
