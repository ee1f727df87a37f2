#!/usr/bin/env python3
"""Copies a GDS with one spacing break: an M2 block 100 nm long and 40 nm tall placed 10 nm from a
horizontal M2 wire of a changed net, where no other M2 lies within 40 nm of the block. The minimum M2
spacing is 18 nm. Runs under a Python with the klayout module."""
import argparse
import re
import sys

import klayout.db as db

M2 = (20, 0)
LENGTH = 0.100
HEIGHT = 0.040
GAP = 0.010
CLEAR = 0.040


def m2_wires(def_path, nets):
    """Horizontal M2 segments of the named nets, as (x1, x2, y) in um."""
    wires = []
    segment = re.compile(r"M2 \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    name = None
    in_nets = False
    with open(def_path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                break
            elif in_nets and words[:1] == ["-"]:
                name = words[1]
            if in_nets and name in nets:
                for x1, y1, x2, y2 in segment.findall(line):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if y1 == y2 and x1 != x2:
                        low, high = sorted((int(x1), int(x2)))
                        wires.append((name, low / 1000, high / 1000, int(y1) / 1000))
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the changed layout")
    parser.add_argument("--nets", required=True, help="file of changed nets, one a line")
    arguments = parser.parse_args()

    nets = set(open(arguments.nets).read().split())
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*M2)
    half = 0.009
    for name, low, high, y in sorted(m2_wires(arguments.def_path, nets)):
        if high - low < LENGTH + 2 * CLEAR:
            continue
        middle = (low + high) / 2
        for side in (1, -1):
            near = y + side * (half + GAP)
            far = near + side * HEIGHT
            block = db.DBox(middle - LENGTH / 2, min(near, far), middle + LENGTH / 2, max(near, far))
            around = block.enlarged(CLEAR, CLEAR)
            band = db.DBox(around.left, y - half, around.right, y + half)
            window = db.Region(around.to_itype(layout.dbu))
            metal = db.Region(top.begin_shapes_rec_overlapping(layer, around))
            others = (metal & window) - db.Region(band.to_itype(layout.dbu))
            missing = db.Region(band.to_itype(layout.dbu)) - metal
            if others.is_empty() and missing.is_empty():
                top.shapes(layer).insert(block)
                layout.write(arguments.out)
                print(f"spacing_break: M2 block ({block.left:.3f}, {block.bottom:.3f}) to "
                      f"({block.right:.3f}, {block.top:.3f}) um, {GAP * 1000:.0f} nm from {name} at y {y:.3f}")
                return 0
    print("spacing_break: no M2 wire of a changed net with room for the block")
    return 1


if __name__ == "__main__":
    sys.exit(main())
