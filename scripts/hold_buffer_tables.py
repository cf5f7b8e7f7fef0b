#!/usr/bin/env python3
"""Hold buffers of the routed ECO by path class and stage"""

import argparse
import collections
import fnmatch
import os
import re
import statistics
import sys


def fail(message):
    print(f"FAIL hold-buffers: {message}")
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
    if not rows:
        fail(f"{path} holds no row")
    return rows


HOLD_HEADER = ["endpoint", "startpoint", "start_clock", "end_clock", "slack_ns", "arrival_ns", "required_ns",
               "launch_clock_ns", "capture_clock_ns"]


def read_hold(path):
    table = {}
    for row in read_table(path, HOLD_HEADER):
        for key in ("slack_ns", "arrival_ns", "required_ns"):
            try:
                row[key] = float(row[key])
            except ValueError:
                fail(f"{path}: {key} of {row['endpoint']} is not a number")
        for key in ("launch_clock_ns", "capture_clock_ns"):
            row[key] = None if row[key] == "-" else float(row[key])
        table[row["endpoint"]] = row
    print(f"hold-buffers: {os.path.basename(path)}, {len(table)} endpoints")
    return table


# Sign-off's endpoint slacks: the rows "slack min hold" and "slack min
# removal" of its sta.tsv, with the output holds.
def read_signoff_hold(path):
    table = {}
    try:
        source = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7:
                fail(f"{path} line {number}: slack row with {len(fields)} fields")
            try:
                table[fields[5]] = float(fields[4])
            except ValueError:
                fail(f"{path} line {number}: slack is not a number")
    if not table:
        fail(f"{path} has no hold slack")
    print(f"hold-buffers: sign-off {path.split('/timing/')[-1]}, {len(table)} endpoints")
    return table


# Path classes of scripts/grade_paths.tcl, with scan inputs and the lane
# grant outputs named apart, since most hold buffers sit in front of them.
CLASSES = [
    ("capture register shift", "*", "*u_bank_control.read_word*/SCD"),
    ("capture register shift", "*", "*u_row_reader.captured_data*/SCD"),
    ("scan inputs", "*", "*/SCD"),
    ("bank read", "*.u_bank.u_macro/*", "*"),
    ("row buffer read", "*.u_row_buffer.u_macro/*", "*"),
    ("SRAM inputs", "*", "*.u_macro/*"),
    ("write buffer to writer", "*.u_write_buffer.*", "*.u_writer.*"),
    ("merge heads", "*.u_prefetch.read_index*", "*"),
    ("lane grant outputs", "*", "lane?_grant*"),
    ("output stream", "out_ready", "*"),
    ("output stream", "*", "out_*"),
    ("timing generator", "tg_*", "*"),
    ("reset release", "*reset*", "*"),
]


def class_of(row):
    start_clock = re.sub(r"lane\d_clk", "lane", row["start_clock"])
    end_clock = re.sub(r"lane\d_clk", "lane", row["end_clock"])
    if start_clock != end_clock and "-" not in (start_clock, end_clock):
        return f"crossing {start_clock} to {end_clock}"
    for name, start_pattern, end_pattern in CLASSES:
        if fnmatch.fnmatchcase(row["startpoint"], start_pattern) and fnmatch.fnmatchcase(row["endpoint"], end_pattern):
            if end_clock != "core_clk" and name not in ("SRAM inputs", "lane grant outputs"):
                return f"{end_clock} {name}"
            return name
    return f"{end_clock} other"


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
    parser.add_argument("--eco", required=True, help="cells of the routed ECO (eco_buffers.tcl)")
    parser.add_argument("--first-repair", type=int, required=True,
                        help="buffers of the functional repair, which the ECO inserts before the shift repair")
    parser.add_argument("--timing", required=True, help="folder of hold_paths.tcl tables, STAGE_MODE_CORNER.tsv")
    parser.add_argument("--margins", default="func=0.11,scan=0.13")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    margins = {}
    for item in arguments.margins.split(","):
        mode, _, value = item.partition("=")
        try:
            margins[mode] = float(value)
        except ValueError:
            fail(f"margin {item} is not MODE=NS")

    eco = read_table(arguments.eco, ["instance", "change", "master", "area_um2", "pins"])
    added = [row for row in eco if row["change"] == "added"]
    for row in added:
        if not re.fullmatch(r"hold\d+", row["instance"]):
            fail(f"{row['instance']} was added by the ECO but is not a hold buffer")
    added.sort(key=lambda row: int(row["instance"][4:]))
    if not 0 < arguments.first_repair < len(added):
        fail(f"{arguments.first_repair} buffers of the first repair, of {len(added)} added")
    buffers = {"func": added[:arguments.first_repair], "scan": added[arguments.first_repair:]}
    print(f"hold-buffers: {len(added)} buffers added, {len(buffers['func'])} by the functional repair "
          f"(up to {buffers['func'][-1]['instance']}), {len(buffers['scan'])} by the shift repair")

    power = {row["instance"]: float(row["total_w"])
             for row in read_table(arguments.instances,
                                   ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])}

    stages = [("cts", "4_cts, placement estimate"), ("grt", "5_1_grt, global route"),
              ("route", "5_route, extracted at sign-off's RC")]
    timing = {}
    for stage, _ in stages:
        for mode in ("func", "scan"):
            for corner in ("fast", "slow"):
                timing[stage, mode, corner] = read_hold(os.path.join(arguments.timing, f"{stage}_{mode}_{corner}.tsv"))
    signoff = {mode: read_signoff_hold(os.path.join(arguments.signoff_timing, mode, "fast_1p32V_m40C", "sta.tsv"))
               for mode in ("func", "scan")}

    # The endpoint each buffer was put in for: of the pins behind it, the one
    # with the least hold slack before the ECO, over both corners.
    def before(mode, endpoint):
        slacks = [timing["route", mode, corner][endpoint]["slack_ns"] for corner in ("fast", "slow")
                  if endpoint in timing["route", mode, corner]]
        return min(slacks) if slacks else None

    target = {}
    unreached = 0
    for mode, rows in buffers.items():
        for row in rows:
            timed = [(before(mode, pin), pin) for pin in row["pins"].split() if before(mode, pin) is not None]
            if not timed:
                unreached += 1
                continue
            target[row["instance"]] = (mode, min(timed)[1])
    if unreached:
        fail(f"{unreached} buffers reach no timed endpoint")

    # buffers by class
    counts = collections.defaultdict(collections.Counter)
    endpoints = collections.defaultdict(set)
    area = collections.Counter()
    watts = collections.Counter()
    by_name = {row["instance"]: row for row in added}
    for name, (mode, endpoint) in target.items():
        path = timing["route", mode, "fast"].get(endpoint) or timing["route", mode, "slow"][endpoint]
        kind = class_of(path)
        counts[kind][mode] += 1
        endpoints[kind, mode].add(endpoint)
        area[kind] += float(by_name[name]["area_um2"])
        if name not in power:
            fail(f"{name} is not in the power table")
        watts[kind] += power[name]
    rows = []
    for kind in sorted(counts, key=lambda k: -sum(counts[k].values())):
        rows.append([kind, counts[kind]["func"], len(endpoints[kind, "func"]), counts[kind]["scan"],
                     len(endpoints[kind, "scan"]), f"{area[kind]:.0f}", f"{watts[kind] * 1e6:.1f}"])
    rows.append(["all classes", sum(c["func"] for c in counts.values()),
                 len({e for (k, m), s in endpoints.items() if m == "func" for e in s}),
                 sum(c["scan"] for c in counts.values()),
                 len({e for (k, m), s in endpoints.items() if m == "scan" for e in s}),
                 f"{sum(area.values()):.0f}", f"{sum(watts.values()) * 1e6:.1f}"])
    class_table = table(["Class", "Func buffers", "Func endpoints", "Shift buffers", "Shift endpoints",
                         "Area um2", "Power uW"], rows)

    # hold by stage, every endpoint, fast corner and the worst of both
    stage_rows = []
    for mode in ("func", "scan"):
        margin = margins[mode]
        for stage, label in stages:
            fast = timing[stage, mode, "fast"]
            slow = timing[stage, mode, "slow"]
            pins = [row for name, row in fast.items() if "/" in name]
            ports = [row for name, row in fast.items() if "/" not in name]
            stage_rows.append([mode, label, f"{min(r['slack_ns'] for r in fast.values()):.3f}",
                               f"{min(r['slack_ns'] for r in slow.values()):.3f}",
                               sum(1 for r in pins if r["slack_ns"] < margin),
                               sum(1 for r in ports if r["slack_ns"] < margin),
                               sum(1 for r in fast.values() if r["slack_ns"] < margin + 0.04)])
        final = signoff[mode]
        stage_rows.append([mode, "6_final, sign-off", f"{min(final.values()):.3f}", "",
                           sum(1 for name, s in final.items() if "/" in name and s < margin),
                           sum(1 for name, s in final.items() if "/" not in name and s < margin),
                           sum(1 for s in final.values() if s < margin + 0.04)])
    stage_table = table(["Mode", "Stage and parasitics", "Worst fast", "Worst slow", "Pins under margin",
                         "Ports under margin", "Under margin + 0.04"], stage_rows)

    # targets by their slack before the ECO
    band_rows = []
    for mode in ("func", "scan"):
        margin = margins[mode]
        slacks = [before(mode, endpoint) for name, (m, endpoint) in target.items() if m == mode]
        bands = [("under the margin", None, margin), ("margin to +0.02 ns", margin, margin + 0.02),
                 ("+0.02 to +0.04 ns", margin + 0.02, margin + 0.04), ("+0.04 to +0.06 ns", margin + 0.04, margin + 0.06),
                 ("more than +0.06 ns", margin + 0.06, None)]
        for label, low, high in bands:
            chosen = [s for s in slacks if (low is None or s >= low) and (high is None or s < high)]
            band_rows.append([mode, f"{margin:.2f}", label, len(chosen)])
    band_table = table(["Mode", "Margin ns", "Slack before the ECO", "Buffers"], band_rows)

    # slack change of the buffered endpoints from the tree to routing
    change_rows = []
    for mode in ("func", "scan"):
        chosen = {endpoint for name, (m, endpoint) in target.items() if m == mode}
        for label, subset in (("every buffered endpoint", chosen),
                              ("under the margin at routing",
                               {e for e in chosen if timing["route", mode, "fast"][e]["slack_ns"] < margins[mode]})):
            deltas = collections.defaultdict(list)
            for endpoint in subset:
                first = timing["cts", mode, "fast"].get(endpoint)
                last = timing["route", mode, "fast"].get(endpoint)
                if first is None or last is None:
                    fail(f"{endpoint} is not timed at both stages")
                deltas["slack"].append(last["slack_ns"] - first["slack_ns"])
                if None in (first["launch_clock_ns"], last["launch_clock_ns"],
                            first["capture_clock_ns"], last["capture_clock_ns"]):
                    continue
                deltas["launch"].append(last["launch_clock_ns"] - first["launch_clock_ns"])
                deltas["capture"].append(last["capture_clock_ns"] - first["capture_clock_ns"])
                deltas["data"].append((last["arrival_ns"] - last["launch_clock_ns"])
                                      - (first["arrival_ns"] - first["launch_clock_ns"]))
            if not deltas["slack"]:
                continue
            change_rows.append([mode, label, len(deltas["slack"]),
                                f"{statistics.median(deltas['slack']):+.3f}", f"{min(deltas['slack']):+.3f}",
                                f"{statistics.median(deltas['launch']):+.3f}",
                                f"{statistics.median(deltas['capture']):+.3f}",
                                f"{statistics.median(deltas['data']):+.3f}"])
    change_table = table(["Mode", "Endpoints", "Count", "Slack median", "Slack least", "Launch clock",
                          "Capture clock", "Data path"], change_rows)

    # slack of the buffered endpoints at sign-off
    final_rows = []
    for mode in ("func", "scan"):
        chosen = sorted({endpoint for name, (m, endpoint) in target.items() if m == mode})
        missing = [e for e in chosen if e not in signoff[mode]]
        if missing:
            fail(f"{len(missing)} buffered endpoints have no sign-off hold slack, such as {missing[0]}")
        values = [signoff[mode][e] for e in chosen]
        final_rows.append([mode, len(values), f"{min(values):.3f}", f"{statistics.median(values):.3f}",
                           f"{max(values):.3f}"])
    final_table = table(["Mode", "Endpoints", "Least", "Median", "Most"], final_rows)

    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write("Generated by scripts/hold_buffer_tables.py.\n\n")
        for block in (class_table, stage_table, band_table, change_table, final_table):
            out.write(block + "\n\n")
    for block in (class_table, stage_table, band_table, change_table, final_table):
        print(block)
    print(f"hold-buffers: {len(target)} buffers classed, written to {arguments.out}")


if __name__ == "__main__":
    main()
