#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(path, names):
    """The NETS entries of the named nets, as lists of lines."""
    entries = {}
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
            if current is None:
                match = re.match(r"\s*- (\S+)", line)
                if match and match.group(1) in names:
                    current = match.group(1)
                    entries[current] = []
            if current is not None:
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
    return entries


def connections(lines):
    text = " ".join(line.strip() for line in lines)
    return text.split(" + ")[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser(description="DEF with the wiring of some nets taken from another DEF")
    parser.add_argument("base", help="DEF whose other nets are kept as they are")
    parser.add_argument("routed", help="DEF that holds the new wiring of the nets")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    names = set(open(arguments.nets).read().split())
    routed = net_entries(arguments.routed, names)
    missing = sorted(names - routed.keys())
    if missing:
        print(f"splice_nets: FAIL, not in {arguments.routed}: {' '.join(missing)}")
        return 1

    replaced = set()
    current = None
    inside = False
    with open(arguments.base) as base, open(arguments.output, "w") as output:
        for line in base:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and current is None:
                match = re.match(r"\s*- (\S+)", line)
                if match and match.group(1) in names:
                    current = match.group(1)
                    kept = [line]
            if current is None:
                output.write(line)
                continue
            if line is not kept[0]:
                kept.append(line)
            if line.rstrip().endswith(";"):
                if connections(kept) != connections(routed[current]):
                    print(f"splice_nets: FAIL, {current} connects other pins in the two DEFs")
                    return 1
                output.writelines(routed[current])
                replaced.add(current)
                current = None

    if replaced != names:
        print(f"splice_nets: FAIL, not in {arguments.base}: {' '.join(sorted(names - replaced))}")
        return 1
    print(f"splice_nets: {len(replaced)} nets take their wiring from {arguments.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
