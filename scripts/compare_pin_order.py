#!/usr/bin/env python3
"""Compare the signal ports of two DEF files by name and direction, the die edge of each, and the order of
the pins along each edge, for layouts with outlines of their own. Supply pins are left out. Exit status 0
when they agree, 1 when they differ, 2 when a file can't be read."""
import argparse
import re
import sys

SHOWN = 10


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"compare_pin_order: can't read {path}: {error}")
        sys.exit(2)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not area or not section:
        print(f"compare_pin_order: {path} has no rectangular DIEAREA or no PINS section")
        sys.exit(2)
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    pins = {}
    for entry in section.group(1).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        if "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not places:
            print(f"compare_pin_order: {path}: pin {name} is not placed")
            sys.exit(2)
        # a pin's place is the middle of its shape, which reaches the die edge nearest to it
        x, y = (int(value) for value in places[0])
        distances = sorted((abs(value), edge) for value, edge in ((x - x0, "west"), (x1 - x, "east"),
                                                                  (y - y0, "south"), (y1 - y, "north")))
        if distances[0][0] == distances[1][0]:
            print(f"compare_pin_order: {path}: pin {name} at ({x}, {y}) is as near two die edges")
            sys.exit(2)
        edge = distances[0][1]
        along = y if edge in ("west", "east") else x
        pins[name] = (direction.group(1) if direction else "-", edge, along)
    return pins


def edge_order(pins):
    edges = {}
    for name, (_, edge, along) in pins.items():
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose ports, edges and order are kept")
    parser.add_argument("candidate", help="DEF that must carry them")
    arguments = parser.parse_args()
    reference = read_pins(arguments.reference)
    candidate = read_pins(arguments.candidate)
    differences = 0

    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            print(f"compare_pin_order: {name} missing")
            differences += 1
        elif name not in reference:
            print(f"compare_pin_order: {name} is not a port of the reference")
            differences += 1
        else:
            if reference[name][0] != candidate[name][0]:
                print(f"compare_pin_order: {name} is {candidate[name][0]}, the reference's is {reference[name][0]}")
                differences += 1
            if reference[name][1] != candidate[name][1]:
                print(f"compare_pin_order: {name} on the {candidate[name][1]} edge, the reference's on the "
                      f"{reference[name][1]}")
                differences += 1

    # order of the ports that both carry on the same edge
    reference_order = edge_order(reference)
    candidate_order = edge_order(candidate)
    for edge in ("west", "east", "south", "north"):
        shared = [name for name in reference_order.get(edge, [])
                  if name in candidate and candidate[name][1] == edge]
        placed = [name for name in candidate_order.get(edge, []) if name in set(shared)]
        misplaced = [(index, want, got) for index, (want, got) in enumerate(zip(shared, placed)) if want != got]
        for index, want, got in misplaced[:SHOWN]:
            print(f"compare_pin_order: {edge} edge, pin {index + 1}: {got} where the reference has {want}")
        if len(misplaced) > SHOWN:
            print(f"compare_pin_order: {edge} edge, {len(misplaced) - SHOWN} more pins out of order")
        differences += len(misplaced)
        print(f"compare_pin_order: {edge} edge: {len(candidate_order.get(edge, []))} pins, "
              f"{len(reference_order.get(edge, []))} in the reference, {len(misplaced)} out of order")

    print(f"compare_pin_order: {len(candidate)} ports, {differences} differences")
    print("compare_pin_order: FAIL" if differences else "compare_pin_order: PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
