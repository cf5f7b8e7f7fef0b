#!/usr/bin/env python3
"""Give a grade's design file its clock period."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--clock", required=True, help="clock port whose period changes")
    parser.add_argument("--period", type=float, required=True, help="period in ns")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # set the period and target of the one clock
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"FAIL grade-design: {arguments.design} has {len(clocks)} clocks on port {arguments.clock}")
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period

    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"grade-design: {arguments.design}: {arguments.clock} at {arguments.period} ns")


if __name__ == "__main__":
    main()
