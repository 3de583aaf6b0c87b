#!/usr/bin/env python3
"""Mask layers on which two GDS layouts of one block differ.

Usage: mask_layers.py A.gds B.gds [--top NAME] [--names LAYERS.lyp]

Each layer and datatype of the two layouts is flattened under the top cell
and compared by XOR, in hierarchical (deep) mode. The report gives, for
every layer that either layout holds, the area of each layout's shapes and
of their XOR, in um2. Layers with an XOR area are the masks that differ.

A report, not a check: exit 0 when the comparison ran, whatever it found,
and non-zero when a file cannot be read or a top cell is missing.
"""
import argparse
import re
import sys

import klayout.db as kdb


def load(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
    else:
        tops = layout.top_cells()
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        sys.exit(f"mask_layers: no single top cell {top_name or ''} in {path}")
    return layout, top


def layer_names(path):
    names = {}
    if not path:
        return names
    import xml.etree.ElementTree as ET
    for prop in ET.parse(path).getroot().iter("properties"):
        source = (prop.findtext("source") or "").split("@")[0].strip()
        match = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", prop.findtext("name") or "")
        if "/" in source and match:
            names[source] = match.group(1).strip()
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--top")
    parser.add_argument("--names", help="a KLayout layer properties file for layer names")
    args = parser.parse_args()

    layout_a, top_a = load(args.a, args.top)
    layout_b, top_b = load(args.b, args.top)
    names = layer_names(args.names)
    dbu = layout_a.dbu
    keys = sorted({(info.layer, info.datatype) for lay in (layout_a, layout_b) for info in lay.layer_infos()})

    store_a = kdb.DeepShapeStore()
    store_b = kdb.DeepShapeStore()
    differing = []
    print(f"{'layer':>8}  {'name':<20} {'area A (um2)':>14} {'area B (um2)':>14} {'XOR (um2)':>12}")
    for layer, datatype in keys:
        index_a = layout_a.find_layer(layer, datatype)
        index_b = layout_b.find_layer(layer, datatype)
        region_a = kdb.Region(top_a.begin_shapes_rec(index_a), store_a) if index_a is not None else kdb.Region()
        region_b = kdb.Region(top_b.begin_shapes_rec(index_b), store_b) if index_b is not None else kdb.Region()
        xor = region_a ^ region_b
        area_a = region_a.area() * dbu * dbu
        area_b = region_b.area() * dbu * dbu
        area_x = xor.area() * dbu * dbu
        key = f"{layer}/{datatype}"
        if area_x > 0:
            differing.append(key)
        print(f"{key:>8}  {names.get(key, '-'):<20} {area_a:14.3f} {area_b:14.3f} {area_x:12.3f}")
    print(f"differing layers: {' '.join(differing) if differing else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
