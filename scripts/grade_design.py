#!/usr/bin/env python3
"""design.json of a speed grade: the design description of the release that it lays out again, with the core
clock's period and target changed, the bench told the period so that its throughput counts the grade's clock,
and the grade's functional constraints."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="design.json of the release")
    parser.add_argument("--clock", required=True, help="port of the clock that the grade speeds up")
    parser.add_argument("--period-ns", required=True, type=float, help="the grade's period of that clock")
    parser.add_argument("--sdc", required=True, nargs="+", help="the grade's constraints of the main mode")
    arguments = parser.parse_args()

    design = json.load(open(arguments.release))
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: no clock {arguments.clock} in {arguments.release}")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    bench = design["bench"]
    if any("+period_ns=" in entry for entry in bench["plusargs"]):
        sys.exit(f"grade_design: {arguments.release} already gives the bench a period")
    bench["plusargs"] = [f"{entry} +period_ns={arguments.period_ns:g}" for entry in bench["plusargs"]]
    design["flow"]["sdc"] = arguments.sdc

    sys.stdout.write(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
