#!/usr/bin/env python3
"""Standard cells by unit, from a netlist grouped by module"""

import re
import sys
from collections import defaultdict

# units of the plan's table, as instance paths below the top
UNITS = [
    ("lane receiver", r"g_lane\[\d\]\.u_lane_receiver"),
    ("burst decoder", r"g_lane\[\d\]\.u_burst_decoder"),
    ("slot scheduler", r"u_slot_scheduler"),
    ("event aligner", r"u_event_store\.g_lane\[\d\]\.u_aligner"),
    ("write buffer", r"u_event_store\.g_lane\[\d\]\.u_write_buffer"),
    ("bank writer", r"u_event_store\.g_lane\[\d\]\.u_writer"),
    ("bank control", r"u_event_store\.g_lane\[\d\]\.g_bank\[\d\]"),
    ("event merge", r"u_event_store\.u_merge"),
    ("window sequencer", r"u_event_store\.u_window_sequencer"),
    ("row buffer control", r"u_row_buffer_control"),
    ("output packer", r"u_output_packer"),
    ("timebase", r"u_timebase"),
    ("configuration ring", r"u_config_ring"),
    ("status counters", r"u_status_counters"),
]


def fail(message):
    print(f"FAIL unit-cells: {message}")
    sys.exit(1)


def read_modules(path):
    modules = {}
    current = None
    statement = ""
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            match = re.match(r"^module\s+(\S+?)\s*\(", line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            cell = re.match(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\($", line)
            if cell:
                modules[current].append((cell.group(1), cell.group(2).lstrip("\\")))
    if not modules:
        fail(f"{path}: no module")
    return modules


def count(modules, name, path, totals):
    for master, instance in modules[name]:
        child = f"{path}.{instance}" if path else instance
        if master in modules:
            count(modules, master, child, totals)
        elif master.startswith("sg13g2_"):
            totals[child] = 1
        elif not master.startswith("RM_IHPSG13_"):
            fail(f"unknown cell {master} at {child}")


def main():
    if len(sys.argv) != 3:
        fail("usage: unit_cells.py NETLIST TOP")
    netlist, top = sys.argv[1:]
    modules = read_modules(netlist)
    if top not in modules:
        fail(f"{netlist}: no module {top}")
    cells = {}
    count(modules, top, "", cells)
    by_unit = defaultdict(int)
    copies = defaultdict(set)
    for path in cells:
        unit = "glue logic, resets and clock gates"
        for name, pattern in UNITS:
            match = re.match(pattern + r"(\.|$)", path)
            if match:
                unit = name
                copies[name].add(match.group(0).rstrip("."))
                break
        by_unit[unit] += 1
    total = sum(by_unit.values())
    print(f"unit-cells: {total} standard cells in {netlist}")
    for name, _ in UNITS + [("glue logic, resets and clock gates", "")]:
        number = len(copies[name]) or 1
        print(f"unit-cells: {name:36s} {number:2d} x {by_unit[name] // number:6d} = {by_unit[name]:6d}")
    missing = [name for name, _ in UNITS if not by_unit[name]]
    if missing:
        fail("no cells in " + ", ".join(missing))


main()
