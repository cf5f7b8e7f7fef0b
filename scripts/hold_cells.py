#!/usr/bin/env python3
"""Hold cells by stage and endpoint class"""

import argparse
import collections
import fnmatch
import os
import re
import sys


def fail(message):
    print(f"FAIL hold-cells: {message}")
    sys.exit(1)


def read_table(path, header):
    try:
        source = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        first = source.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: header {first} is not {header}")
        rows = []
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            rows.append(dict(zip(header, fields)))
    return rows


STAGE_LABELS = {
    "place": "placement",
    "cts": "repair after the tree, functional",
    "scan_hold": "repair after the tree, shift",
    "grt": "global route repair",
    "route": "detailed route",
    "eco": "routed ECO",
    "eco_w5": "release 1.1 ECO",
    "eco_v4": "release 1.2 ECO",
}


def read_stages(folder, stages):
    """The stage that added each hold cell of the last database, and its row there."""
    added_by = {}
    added_row = {}
    last = None
    for stage in stages:
        if stage not in STAGE_LABELS:
            fail(f"unknown stage {stage}")
        rows = read_table(os.path.join(folder, f"{stage}.tsv"), ["instance", "state", "master", "area_um2", "pins"])
        counts = collections.Counter(row["state"] for row in rows)
        unknown = set(counts) - {"added", "kept", "removed"}
        if unknown:
            fail(f"{folder}/{stage}.tsv: unknown state {sorted(unknown)[0]}")
        for row in rows:
            try:
                row["area_um2"] = float(row["area_um2"])
            except ValueError:
                fail(f"{folder}/{stage}.tsv: area of {row['instance']} is not a number")
            if row["state"] == "added":
                if row["instance"] in added_by:
                    fail(f"{row['instance']} is added twice, in {added_by[row['instance']]} and {stage}")
                added_by[row["instance"]] = stage
                added_row[row["instance"]] = row
            elif row["state"] == "kept" and row["instance"] not in added_by:
                fail(f"{folder}/{stage}.tsv keeps {row['instance']}, which no earlier stage added")
        print(f"hold-cells: {os.path.basename(folder)} {stage}: {counts['added']} added, {counts['kept']} kept, "
              f"{counts['removed']} removed")
        last = rows
    final = {row["instance"]: row for row in last if row["state"] != "removed"}
    return {name: (added_by[name], added_row[name]["pins"].split(), row) for name, row in final.items()}


# Hold buffers that a stage inserted, from its log: the resizer's count of
# each repair, or its report of none. A stage that repairs both modes
# prints a shift mode line between them, and its functional buffers carry
# the lower numbers.
REPAIR_COUNT = re.compile(r"Inserted (\d+) hold buffers|No hold violations found")


def read_repair_log(path):
    try:
        source = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    counts = {"func": None, "scan": None}
    split = False
    with source:
        for line in source:
            if "shift mode hold" in line:
                split = True
                continue
            match = REPAIR_COUNT.search(line)
            if match:
                mode = "scan" if split else "func"
                counts[mode] = (counts[mode] or 0) + int(match.group(1) or 0)
    if counts["func"] is None:
        fail(f"{path} has no hold repair count" + (" before its shift mode line" if split else ""))
    if split and counts["scan"] is None:
        fail(f"{path} has no hold repair count after its shift mode line")
    return counts["func"], counts["scan"]


def read_clock_ports(path):
    ports = {}
    for row in read_table(path, ["instance", "master", "area_um2", "x_um", "y_um", "clock_pin", "clock_gate",
                                 "clock_port"]):
        if row["clock_pin"] != "-":
            ports[row["instance"]] = row["clock_port"]
    if not ports:
        fail(f"{path} has no register clock pin")
    return ports


def read_power(path):
    rows = read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    power = {}
    for row in rows:
        try:
            power[row["instance"]] = float(row["total_w"])
        except ValueError:
            fail(f"{path}: power of {row['instance']} is not a number")
    if not power:
        fail(f"{path} holds no instance")
    return power


# Endpoint classes of scripts/hold_buffer_tables.py, matched on the
# endpoint alone because no timing session gives the startpoint here.
# Classes that need the startpoint fall into "other". A removal check
# on a register's reset pin is the release of a reset. SRAM inputs, gate
# enables and the lane grants are not split by clock.
UNCLOCKED = ("SRAM inputs", "clock gate enables", "lane grant outputs")
CLASSES = [
    ("capture register shift", "*u_bank_control.read_word*/SCD"),
    ("capture register shift", "*u_row_reader.captured_data*/SCD"),
    ("scan inputs", "*/SCD"),
    ("SRAM inputs", "*.u_macro/*"),
    ("reset release", "*/RESET_B"),
    ("clock gate enables", "*/GATE"),
    ("lane grant outputs", "lane?_grant*"),
    ("output stream", "out_*"),
]


def class_of(endpoint, clock_ports):
    """Rank and name of an endpoint's class."""
    rank, name = len(CLASSES), "other"
    for number, (label, pattern) in enumerate(CLASSES):
        if fnmatch.fnmatchcase(endpoint, pattern):
            rank, name = number, label
            break
    if "/" in endpoint:
        clock = clock_ports.get(endpoint.rsplit("/", 1)[0])
        if clock is None and name not in UNCLOCKED:
            fail(f"endpoint {endpoint} has no clock in the cell list")
    else:
        clock = "ring_clk" if endpoint.startswith("ring") else "core_clk"
    clock = re.sub(r"lane\d_clk", "lane", clock or "core_clk")
    if clock != "core_clk" and name not in UNCLOCKED:
        return rank, f"{clock} {name}"
    return rank, name


def table(title_row, rows):
    widths = [max(len(str(row[column])) for row in [title_row] + rows) for column in range(len(title_row))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(title_row, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=5, action="append", required=True,
                        metavar=("LABEL", "FOLDER", "STAGES", "INSTANCES", "CELLS"),
                        help="hold_cells.tcl tables of each stage in FOLDER, the stages in order, "
                             "sign-off's power/instances.tsv of the window, cell list of the final database")
    parser.add_argument("--repair-log", nargs=3, action="append", default=[], metavar=("LABEL", "STAGE", "LOG"),
                        help="log of a stage, whose count must agree and which splits a stage that repairs "
                             "both modes")
    parser.add_argument("--total", action="append", default=[], metavar="LABEL=CELLS:AREA",
                        help="hold cells and area (um2) that a layout must hold")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    repair_logs = collections.defaultdict(dict)
    for label, stage, path in arguments.repair_log:
        repair_logs[label][stage] = path
    totals = {}
    for item in arguments.total:
        label, _, figures = item.rpartition("=")
        try:
            cells, area = (float(value) for value in figures.split(":"))
        except ValueError:
            fail(f"total {item} is not LABEL=CELLS:AREA")
        totals[label] = (int(cells), area)

    stage_rows = []
    class_rows = []
    notes = []
    for label, folder, stage_list, instances, cells in arguments.layout:
        stages = stage_list.split()
        print(f"hold-cells: {label}: stages {', '.join(stages)}")
        final = read_stages(folder, stages)
        power = read_power(instances)
        clock_ports = read_clock_ports(cells)

        # Check each logged stage's count, and split a stage that repaired
        # both modes by numbering.
        mode_of = {}
        split_stages = set()
        for stage, path in repair_logs[label].items():
            if stage not in stages:
                fail(f"{label}: log of stage {stage}, which is not among its stages")
            functional, shift = read_repair_log(path)
            names = sorted((name for name, (added, _, _) in final.items() if added == stage), key=lambda n: int(n[4:]))
            if len(names) != functional + (shift or 0):
                fail(f"{label}: {len(names)} hold cells of stage {stage}, its log counts {functional}"
                     + (f" + {shift}" if shift is not None else ""))
            print(f"hold-cells: {label}: {stage} agrees with its log, {len(names)} hold cells")
            if shift is None:
                continue
            split_stages.add(stage)
            for number, name in enumerate(names):
                mode_of[name] = "func" if number < functional else "scan"
            if functional and shift:
                print(f"hold-cells: {label}: {stage} functional up to {names[functional - 1]}, "
                      f"shift from {names[functional]}")

        # one endpoint class a cell, the first in class order of the pins it feeds
        missing = [name for name in final if name not in power]
        if missing:
            fail(f"{label}: {len(missing)} hold cells are not in the power table, such as {missing[0]}")
        sums = collections.defaultdict(collections.Counter)
        mixed = 0
        for name, (stage, pins, row) in final.items():
            if not pins:
                fail(f"{label}: {name} feeds no pin")
            kinds = [kind for _, kind in sorted({class_of(pin, clock_ports) for pin in pins})]
            if len(kinds) > 1:
                mixed += 1
            if stage in split_stages:
                stage = f"{stage}_{mode_of[name]}"
            sums[stage, kinds[0]].update({"count": 1, "area": row["area_um2"], "power": power[name]})

        # stage rows
        stage_order = []
        for stage in stages:
            stage_order += [f"{stage}_func", f"{stage}_scan"] if stage in split_stages else [stage]
        stage_names = dict(STAGE_LABELS)
        for stage in split_stages:
            stage_names[f"{stage}_func"] = f"{STAGE_LABELS[stage]}, functional"
            stage_names[f"{stage}_scan"] = f"{STAGE_LABELS[stage]}, shift"
        whole = collections.Counter()
        for stage in stage_order:
            part = collections.Counter()
            for (name, _), value in sums.items():
                if name == stage:
                    part.update(value)
            whole.update(part)
            stage_rows.append([label, stage_names[stage], part["count"], f"{part['area']:.0f}",
                               f"{part['power'] * 1e6:.1f}"])
        stage_rows.append([label, "all stages", whole["count"], f"{whole['area']:.0f}", f"{whole['power'] * 1e6:.1f}"])
        print(f"hold-cells: {label}: {whole['count']} hold cells, {whole['area']:.0f} um2, "
              f"{whole['power'] * 1e6:.1f} uW")
        if label in totals:
            cells_expected, area_expected = totals[label]
            if whole["count"] != cells_expected or round(whole["area"]) != round(area_expected):
                fail(f"{label}: {whole['count']} cells of {whole['area']:.0f} um2, "
                     f"{cells_expected} cells of {area_expected:.0f} um2 expected")
            print(f"hold-cells: {label}: total agrees with {cells_expected} cells of {area_expected:.0f} um2")

        # class rows, stages as columns
        kinds = sorted({kind for _, kind in sums}, key=lambda k: -sum(v["count"] for (s, n), v in sums.items()
                                                                      if n == k))
        for kind in kinds:
            counts = [sums[stage, kind]["count"] for stage in stage_order]
            area = sum(sums[stage, kind]["area"] for stage in stage_order)
            watts = sum(sums[stage, kind]["power"] for stage in stage_order)
            class_rows.append((label, stage_order, [kind] + counts + [sum(counts), f"{area:.0f}",
                                                                       f"{watts * 1e6:.1f}"]))
        notes.append(f"{label}: {mixed} of {whole['count']} hold cells feed endpoints of more than one class "
                     f"and are counted in the first.")

    stage_table = table(["Layout", "Stage", "Hold cells", "Area um2", "Power uW"], stage_rows)
    short = {"place": "Place", "cts": "CTS func", "scan_hold": "CTS shift", "grt": "GRT", "route": "Route",
             "grt_func": "GRT func", "grt_scan": "GRT shift", "eco_func": "ECO func", "eco_scan": "ECO shift",
             "eco_w5": "1.1 ECO", "eco_v4": "1.2 ECO"}
    class_tables = []
    for label in [layout[0] for layout in arguments.layout]:
        rows = [row for name, _, row in class_rows if name == label]
        order = next(order for name, order, _ in class_rows if name == label)

        # leave out the stages that added no hold cell
        used = [column for column in range(len(order)) if any(row[1 + column] for row in rows)]
        rows = [[row[0]] + [row[1 + column] for column in used] + row[1 + len(order):] for row in rows]
        class_tables.append((label, table(["Class"] + [short[order[column]] for column in used]
                                          + ["Cells", "Area um2", "Power uW"], rows)))

    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write("Generated by scripts/hold_cells.py.\n\n")
        out.write(stage_table + "\n\n")
        for label, block in class_tables:
            out.write(f"{label[0].upper()}{label[1:]}, hold cells by endpoint class and stage:\n\n{block}\n\n")
        for note in notes:
            out.write(note[0].upper() + note[1:] + "\n\n")
    print(stage_table)
    for label, block in class_tables:
        print(f"{label}:")
        print(block)
    for note in notes:
        print(f"hold-cells: {note}")
    print(f"hold-cells: written to {arguments.out}")


if __name__ == "__main__":
    main()
