#!/usr/bin/env python3
"""Nets that cross vertical cut lines through the horizontal channels of a routed DEF, by layer: the
wiring that a channel carries east-west, as the basis of a channel's height. Channels are the spans between
the macro rows; the cuts are given in um."""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
WIRE = re.compile(r"(?:ROUTED|NEW) (M\d)\s+(?:TAPER\s+|STYLE \d+\s+)?((?:\( [^)]*\)\s*)+)")


def wire_segments(line):
    """The straight pieces of the regular wiring on one line of NETS, as layer and end points."""
    for layer, points in WIRE.findall(line):
        x = y = None
        path_points = []
        for px, py in POINT.findall(points):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            path_points.append((x, y))
        for start, end in zip(path_points, path_points[1:]):
            yield layer, start, end


def read(path):
    units = None
    rows = set()
    nets = defaultdict(list)
    section = None
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "NETS":
                section = "NETS"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
                place = words.index("(", 3)
                rows.add(int(words[place + 2]))
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1]
                for layer, (ax, ay), (bx, by) in wire_segments(line):
                    if ay == by and ax != bx:
                        nets[name].append((layer, min(ax, bx), max(ax, bx), ay))
    return units, sorted(rows), nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--cuts", type=float, nargs="+", required=True, help="x of each cut, um")
    parser.add_argument("--macro-height", type=float, default=84.0)
    arguments = parser.parse_args()
    units, rows, nets = read(arguments.def_file)
    if len(rows) != 3:
        print(f"channel_cuts: {len(rows)} macro rows found, not 3")
        return 1
    height = round(arguments.macro_height * units)
    channels = {"south": (rows[0] + height, rows[1]), "north": (rows[1] + height, rows[2])}
    print(f"channel_cuts: {arguments.def_file}, channels " + ", ".join(
        f"{name} {low / units:.2f} to {high / units:.2f} um" for name, (low, high) in channels.items()))
    for cut in arguments.cuts:
        x = round(cut * units)
        for channel, (low, high) in channels.items():
            layers = defaultdict(set)
            for name, segments in nets.items():
                for layer, x0, x1, y in segments:
                    if x0 <= x < x1 and low <= y < high:
                        layers[layer].add(name)
            crossing = set().union(*layers.values()) if layers else set()
            text = " ".join(f"{layer} {len(layers[layer])}" for layer in sorted(layers))
            print(f"channel_cuts: x {cut:.1f} um, {channel} channel ({(high - low) / units:.2f} um): "
                  f"{len(crossing)} nets ({text})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
