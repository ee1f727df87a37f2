#!/usr/bin/env python3
"""Copy a flat netlist without its taps, fill and decap, with some output ports made internal wires and some
instances renamed."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--internal", action="append", default=[], help="output port made internal")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="instance renamed, such as a spare flop that a metal-only change made a register")
    args = parser.parse_args()

    renames = dict(pair.split("=", 1) for pair in args.rename)
    renamed = set()

    def instance_name(name):
        return f"\\{name} " if re.search(r"[^\w]", name) else name

    internal = set(args.internal)
    found = set()
    dropped = 0
    in_top = False
    in_header = False
    header = []

    with open(args.netlist) as source, open(args.output, "w") as target:
        for line in source:
            if not in_top and re.match(rf"\s*module\s+{re.escape(args.top)}\s*\(", line):
                in_top = True
                in_header = True
            if in_header:
                header.append(line)
                if ";" not in line:
                    continue
                text = "".join(header)
                opening = text.index("(")
                closing = text.rindex(")")
                ports = [port.strip() for port in text[opening + 1:closing].split(",")]
                kept = [port for port in ports if port not in internal]
                found.update(port for port in ports if port in internal)
                target.write(text[:opening + 1] + ",\n    ".join(kept) + text[closing:])
                in_header = False
                continue
            if in_top:
                declaration = re.match(r"(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)(\w+)\s*;", line)
                if declaration and declaration.group(3) in internal:
                    line = f"{declaration.group(1)}wire{declaration.group(2)}{declaration.group(3)};\n"
                if re.match(r"\s*endmodule", line):
                    in_top = False
            if PHYSICAL.match(line):
                dropped += 1
                continue
            if renames:
                instance = re.match(r"(\s*\w+\s+)(\\\S+|\w+)(\s*\()", line)
                if instance and instance.group(2).lstrip("\\") in renames:
                    old = instance.group(2).lstrip("\\")
                    line = instance.group(1) + instance_name(renames[old]) + instance.group(3) + line[instance.end():]
                    renamed.add(old)
            target.write(line)

    if renamed != renames.keys():
        print(f"netlist_copy: no instance {' '.join(sorted(renames.keys() - renamed))}", file=sys.stderr)
        return 1
    missing = internal - found
    if missing:
        print(f"netlist_copy: no port {' '.join(sorted(missing))} in {args.top}", file=sys.stderr)
        return 1
    print(f"netlist_copy: {len(found)} ports made internal, {len(renamed)} instances renamed, "
          f"{dropped} physical cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
