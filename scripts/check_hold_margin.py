#!/usr/bin/env python3
"""Hold slack of every clock at the fast corner, from the final stage's slack reports (extracted wires, one
report a mode), against the margin kept for flat chip timing. Exit status 0 on PASS, 1 on FAIL."""
import argparse
import re
import sys

LINE = re.compile(r"^hold\s+fast\s+(\S+)\s+wns\s+(\S+) ps\s+tns\s+(\S+) ps$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="slack reports of the final stage, one a mode")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--margin-ps", type=float, required=True)
    arguments = parser.parse_args()
    failed = False
    for path in arguments.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"check_hold_margin: can't read {path}: {error.strerror}")
            failed = True
            continue
        found = {}
        for line in lines:
            match = LINE.match(line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
        for clock in arguments.clocks:
            if clock not in found:
                print(f"check_hold_margin: {path}: no hold line of {clock} at the fast corner")
                failed = True
                continue
            verdict = "below" if found[clock] < arguments.margin_ps else "at least"
            failed = failed or found[clock] < arguments.margin_ps
            print(f"check_hold_margin: {path}: {clock} {found[clock]:+.1f} ps, {verdict} {arguments.margin_ps:+.1f}")
    print("check_hold_margin: FAIL" if failed else "check_hold_margin: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
