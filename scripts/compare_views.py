#!/usr/bin/env python3
"""Differences between two releases' hand-off views: the abstract line by line, and each timing model
by arc kind, with the largest change of any table value."""
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def lef_lines(path):
    # the first line names the build that wrote the file
    return [line for line in path.read_text().splitlines() if not line.startswith("#")]


def arcs(path):
    """Values of every table and scalar, keyed by pin, arc kind, related pin and table name."""
    found = {}
    pin = None
    kind = related = None
    table = None
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            kind = related = None
        match = re.match(r"timing_type\s*:\s*\"?(\w+)\"?", line)
        if match:
            kind = match.group(1)
        match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", line)
        if match:
            related = match.group(1)
        match = re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", line)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                        "rise_constraint", "fall_constraint"):
            table = match.group(1)
        if line.startswith("values") and pin and table:
            text = line
            while not text.rstrip().endswith(";"):
                index += 1
                text += lines[index].strip()
            values = [float(value) for value in NUMBER.findall(text[text.index("("):])]
            found[(pin, kind or "combinational", related, table)] = values
            table = None
        match = re.match(r"area\s*:\s*([-\d.]+)", line)
        if match:
            found[("cell", "area", None, "area")] = [float(match.group(1))]
        index += 1
    return found


def compare_models(old_path, new_path):
    old = arcs(old_path)
    new = arcs(new_path)
    if set(old) != set(new):
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        print(f"compare_views: {new_path.name}: {len(added)} arcs added, {len(removed)} removed")
    kinds = {}
    for key in sorted(set(old) & set(new)):
        before, after = old[key], new[key]
        if len(before) != len(after):
            raise SystemExit(f"compare_views: {new_path.name}: {key} changed its table size")
        worst = max((abs(a - b), a - b) for a, b in zip(after, before))
        kind = key[1] if key[3] != "area" else "area"
        count, largest, arc = kinds.get(kind, (0, (0.0, 0.0), None))
        if worst[0] > 0:
            count += 1
        if worst[0] > largest[0]:
            largest, arc = worst, key
        kinds[kind] = (count, largest, arc)
    for kind, (count, largest, arc) in sorted(kinds.items()):
        where = f" at {arc[0]} ({arc[3]})" if arc else ""
        print(f"compare_views: {new_path.name}: {kind}: {count} arcs changed, largest change "
              f"{largest[1]:+.2f}{where}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path, help="folder of the earlier release's views")
    parser.add_argument("new", type=Path, help="folder of the later release's views")
    args = parser.parse_args()
    old_lef = lef_lines(args.old / "classifier.lef")
    new_lef = lef_lines(args.new / "classifier.lef")
    changed = sum(1 for a, b in zip(old_lef, new_lef) if a != b) + abs(len(old_lef) - len(new_lef))
    print(f"compare_views: classifier.lef: {changed} of {len(new_lef)} lines differ")
    models = sorted(path.name for path in args.new.glob("classifier_*_*.lib"))
    if not models:
        raise SystemExit(f"compare_views: no timing models in {args.new}")
    for name in models:
        if not (args.old / name).exists():
            raise SystemExit(f"compare_views: no {name} in {args.old}")
        compare_models(args.old / name, args.new / name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
