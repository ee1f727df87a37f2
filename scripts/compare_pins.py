#!/usr/bin/env python3
"""Compare the signal pins of two DEF files shape for shape: name, direction, layer, rectangle, placement and
orientation of every port, and the order of the pins along each edge. Supply pins are left out, since the
power grid adds them after the pin stage. Exit status 0 when they are equal, 1 when they differ, 2 when a file
can't be read."""
import argparse
import re
import sys


def signal_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"compare_pins: can't read {path}: {error}")
        sys.exit(2)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        print(f"compare_pins: {path} has no PINS section")
        sys.exit(2)
    pins = {}
    for entry in section.group(1).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        if "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                           r".*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not ports:
            print(f"compare_pins: {path}: pin {name} has no placed shape: {entry[:120]}")
            sys.exit(2)
        pins[name] = (direction.group(1) if direction else "-", tuple(sorted(ports)))
    return pins


def edge_order(pins):
    """Pins of each edge in order along it, taken from the first port's location."""
    edges = {}
    for name, (_, ports) in pins.items():
        _, _, _, _, _, _, x, y, orientation = ports[0]
        edges.setdefault(orientation, []).append((int(x), int(y), name))
    return {edge: [name for _, _, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose pins are kept")
    parser.add_argument("candidate", help="DEF that must carry the same pins")
    arguments = parser.parse_args()
    reference = signal_pins(arguments.reference)
    candidate = signal_pins(arguments.candidate)
    differences = 0
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            print(f"compare_pins: {name} missing from {arguments.candidate}")
            differences += 1
        elif name not in reference:
            print(f"compare_pins: {name} not in {arguments.reference}")
            differences += 1
        elif reference[name] != candidate[name]:
            print(f"compare_pins: {name} differs: {reference[name]} against {candidate[name]}")
            differences += 1
    if edge_order(reference) != edge_order(candidate):
        print("compare_pins: the order of the pins along an edge differs")
        differences += 1
    print(f"compare_pins: {len(reference)} signal pins of {arguments.reference}, {len(candidate)} of "
          f"{arguments.candidate}, {differences} differences")
    print("compare_pins: PASS" if differences == 0 else "compare_pins: FAIL")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
