#!/usr/bin/env python3
"""Figures of routed DEFs side by side: signal wire length by layer (regular wiring of NETS, centre
lines), buffers and inverters by kind (clock tree, hold and delay cells, the rest), spare cells and
cells in all, without tap, fill and decap."""
import argparse
import re
import sys
from collections import Counter

from channel_cuts import wire_segments

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP|fakeram)")


def figures(path):
    units = None
    lengths = Counter()
    cells = Counter()
    section = None
    try:
        file = open(path)
    except OSError as error:
        sys.exit(f"layout_figures: can't read {path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                if PHYSICAL.match(master):
                    continue
                cells["cells"] += 1
                if name.startswith("spare_"):
                    cells["spare cells"] += 1
                elif re.match(r"(BUF|INV|HB|CKINV)", master):
                    if name.startswith(("clkbuf", "clkload", "cts_")):
                        cells["clock tree buffers and inverters"] += 1
                    elif master.startswith("HB") or name.startswith(("hold", "root_delay")):
                        cells["hold and delay cells"] += 1
                    else:
                        cells["other buffers and inverters"] += 1
            elif section == "NETS":
                for layer, (ax, ay), (bx, by) in wire_segments(line):
                    lengths[layer] += abs(ax - bx) + abs(ay - by)
    if not units or not cells["cells"]:
        sys.exit(f"layout_figures: {path} has no UNITS or no cells")
    return {layer: length / units for layer, length in lengths.items()}, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="NAME=DEF for each layout")
    arguments = parser.parse_args()
    names, results = [], []
    for item in arguments.defs:
        name, _, path = item.partition("=")
        names.append(name)
        results.append(figures(path))
    print("layout_figures: " + " | ".join(names))
    layers = sorted({layer for lengths, _ in results for layer in lengths}, key=lambda layer: int(layer[1:]))
    for layer in layers:
        print(f"layout_figures: wire {layer} (um): " + " | ".join(f"{lengths.get(layer, 0):,.0f}" for lengths, _ in results))
    print("layout_figures: wire in all (um): " + " | ".join(f"{sum(lengths.values()):,.0f}" for lengths, _ in results))
    for kind in ("cells", "clock tree buffers and inverters", "hold and delay cells", "other buffers and inverters",
                 "spare cells"):
        print(f"layout_figures: {kind}: " + " | ".join(f"{cells[kind]:,}" for _, cells in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
