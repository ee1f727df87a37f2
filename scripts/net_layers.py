#!/usr/bin/env python3
import argparse
import re
import sys

LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def block_vias(path):
    """Cut layers of the vias that the DEF defines itself."""
    cuts = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("VIAS "):
                inside = True
                continue
            if line.startswith("END VIAS"):
                break
            if inside and line.strip().startswith("- "):
                name = line.split()[1]
                found = re.findall(r"\b(V\d)\b", line)
                if found:
                    cuts[name] = found[0]
    return cuts


def net_layers(path, names):
    cuts = block_vias(path)
    layers = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in names else None
                if current:
                    layers[current] = {}
            if current is None:
                continue
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", line):
                layers[current][layer] = layers[current].get(layer, 0) + 1
            for via in re.findall(r"\)\s+(\w+)(?=\s|;|$)", line):
                cut = cuts.get(via)
                tech = re.fullmatch(r"VIA(\d)\d", via)
                if tech:
                    cut = f"V{tech.group(1)}"
                if cut:
                    layers[current][cut] = layers[current].get(cut, 0) + 1
            if line.rstrip().endswith(";"):
                current = None
    return layers


def main():
    parser = argparse.ArgumentParser(description="wire and via layers of some nets in two DEFs")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets", help="file with one net name a line")
    arguments = parser.parse_args()
    names = open(arguments.nets).read().split()
    before = net_layers(arguments.before, set(names))
    after = net_layers(arguments.after, set(names))

    def text(layers):
        if layers is None:
            return "new net"
        return " ".join(layer for layer in LAYER_ORDER if layer in layers) or "no wiring"

    held = False
    print(f"{'net':32} {'release 1.3':40} release 1.4")
    for name in names:
        old, new = before.get(name), after.get(name)
        print(f"{name:32} {text(old):40} {text(new)}")
        for layers in (old, new):
            if layers and any(layer in layers for layer in LAYER_ORDER[LAYER_ORDER.index('V5'):]):
                held = True
    print("net_layers: " + ("a net has wiring on V5 or above" if held else "every net on M1 to M5 and V1 to V4 alone"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
