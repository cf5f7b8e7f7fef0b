#!/usr/bin/env python3
"""Set one clock's period and target in a design file of a faster grade."""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: grade_period.py DESIGN_JSON CLOCK_PORT PERIOD_NS")
    path, port, text = sys.argv[1:]
    period = float(text)
    with open(path) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"FAIL grade-period: {path} has {len(clocks)} clocks on port {port}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(path, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"grade-period: {path}: {port} at {period} ns")


if __name__ == "__main__":
    main()
