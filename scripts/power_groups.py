#!/usr/bin/env python3
"""Power by group from the sign-off power tables"""

import argparse
import collections
import os
import re
import statistics
import sys


def fail(message):
    print(f"FAIL power-groups: {message}")
    sys.exit(1)


def open_input(path):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open_input(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: header {first} is not {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power figure is not a number")
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_groups(path):
    groups = collections.defaultdict(set)
    clocks = {}
    finished = False
    with open_input(path) as log:
        for number, line in enumerate(log, start=1):
            line = line.rstrip("\n")
            if line.startswith("GROUP "):
                parts = line.split(" ", 2)
                if len(parts) != 3 or parts[1] not in ("sequential", "clock"):
                    fail(f"{path} line {number}: unknown group line")
                groups[parts[1]].add(parts[2])
            elif line.startswith("CLOCK "):
                parts = line.split()
                if len(parts) != 4:
                    fail(f"{path} line {number}: clock line without source, period and registers")
                clocks[parts[1]] = (float(parts[2]), int(parts[3]))
            elif line == "SCRIPT FINISHED":
                finished = True
            else:
                fail(f"{path} line {number}: unparsed line")
    if not finished:
        fail(f"{path} has no end mark; the run that wrote it did not finish")
    for kind in ("sequential", "clock"):
        if not groups[kind]:
            fail(f"{path} lists no {kind} instance")
    return groups, clocks


# Pin activity as the sign-off run set it: transitions per second and the
# share of time high, by instance and pin.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    trailer = False
    with open_input(path) as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            if trailer:
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path} line {number}: activity is not a number")
            elif line.startswith("foreach {objects setter}"):
                trailer = True
            else:
                fail(f"{path} line {number}: unparsed line")
    if not trailer:
        fail(f"{path} has no closing loop; it may be cut short")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_cells(path):
    header = ["instance", "master", "area_um2", "x_um", "y_um", "clock_pin", "clock_gate", "clock_port"]
    area = {}
    clock_pins = []
    with open_input(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: header {first} is not {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{path} line {number}: {len(fields)} fields, 8 expected")
            try:
                area[fields[0]] = float(fields[2])
            except ValueError:
                fail(f"{path} line {number}: area is not a number")
            if fields[5] != "-":
                clock_pins.append({"instance": fields[0], "master": fields[1], "pin": fields[5],
                                   "gate": fields[6], "port": fields[7]})
    return area, clock_pins


# Clock pin capacitance of each register master and the supply voltage,
# from the Liberty file that the power run read.
def read_liberty(path, masters):
    capacitance = {}
    voltage = None
    cell = None
    pin = None
    with open_input(path) as library:
        for line in library:
            match = re.match(r'\s*nom_voltage\s*:\s*([0-9.]+)', line)
            if match and voltage is None:
                voltage = float(match.group(1))
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*capacitance\s*:\s*([0-9.eE+-]+)', line)
            if match and cell in masters and pin == "CLK" and cell not in capacitance:
                capacitance[cell] = float(match.group(1)) * 1e-12
    if voltage is None:
        fail(f"{path} gives no nominal voltage")
    for master in masters:
        if master not in capacitance:
            fail(f"{path} gives no CLK capacitance for {master}")
    return capacitance, voltage


def is_physical(cell):
    return any(word in cell for word in ("fill", "decap", "antenna", "tap"))


def table(title_row, rows):
    widths = [max(len(str(row[column])) for row in [title_row] + rows) for column in range(len(title_row))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(title_row, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


# Synthesis names the clock gates that it infers on register enables
# clockgate$_N. Their rows go by the module of the registers behind them.
INFERRED_GATE = re.compile(r"clockgate\$_\d+")


def module_of(names):
    """Module path that holds every register named, with indices as [k]."""
    paths = [re.sub(r"\[\d+\]", "[k]", name).split(".")[:-1] for name in names]
    common = []
    for parts in zip(*paths):
        if len(set(parts)) != 1:
            break
        common.append(parts[0])
    return ".".join(common)


def analyse(label, instances, clocks_log, activity_path, cells, liberty, eco_path=None):
    print(f"power-groups: {label}: reading {instances}")
    power = read_instances(instances)
    groups, clocks = read_groups(clocks_log)
    print(f"power-groups: {len(power)} instances, {len(groups['sequential'])} sequential, "
          f"{len(groups['clock'])} on clock nets")
    activity = read_activity(activity_path)
    print(f"power-groups: activity of {len(activity)} pins and ports")
    area, clock_pins = read_cells(cells)
    print(f"power-groups: {len(area)} cells in the cell list, {len(clock_pins)} register and SRAM clock pins")
    eco = set()
    if eco_path:
        with open_input(eco_path) as listing:
            if listing.readline().split("\t")[:2] != ["instance", "change"]:
                fail(f"{eco_path} has no ECO cell header")
            eco = {line.split("\t")[0] for line in listing if line.split("\t")[1] == "added"}
        print(f"power-groups: {len(eco)} cells added by the routed ECO")

    missing = [name for name in power if name not in area]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the cell list, such as {missing[0]}")

    # group every instance
    group_of = {}
    for name, row in power.items():
        cell = row["cell"]
        if cell.startswith("RM_IHPSG13"):
            group_of[name] = "SRAMs"
        elif name in groups["clock"]:
            group_of[name] = "clock gates" if "lgcp" in cell else "clock tree buffers and inverters"
        elif name in groups["sequential"]:
            group_of[name] = "registers"
        elif re.fullmatch(r"hold\d+", name):
            group_of[name] = "hold buffers"
        elif is_physical(cell):
            group_of[name] = "fill, taps and antenna cells"
        else:
            group_of[name] = "logic"

    # Energy of one clock transition inside each register master, from the
    # registers whose D, Q and scan input never toggle: their internal power
    # is the clock pin's alone.
    registers = [name for name, group in group_of.items() if group == "registers"]
    energy_samples = collections.defaultdict(list)
    for name in registers:
        clock = activity.get(f"{name}.CLK")
        if clock is None:
            fail(f"no activity for the clock pin of {name}")
        quiet = all(activity.get(f"{name}.{pin}", (None,))[0] == 0 for pin in ("D", "Q", "SCD"))
        if quiet and clock[0] > 0:
            energy_samples[power[name]["cell"]].append(power[name]["internal"] / clock[0])
    energy = {}
    for master in sorted({power[name]["cell"] for name in registers}):
        samples = energy_samples.get(master, [])
        if not samples:
            fail(f"no quiet register of {master} to split its clock pin power")
        energy[master] = statistics.median(samples)
        spread = (max(samples) - min(samples)) / energy[master]
        print(f"power-groups: {master}: {energy[master] * 1e15:.2f} fJ a clock transition, "
              f"from {len(samples)} quiet registers, spread {spread:.1%}")
    capacitance, voltage = read_liberty(liberty, set(energy))

    clock_part = {}
    load_part = {}
    for name in registers:
        density = activity[f"{name}.CLK"][0]
        clock_part[name] = min(energy[power[name]["cell"]] * density, power[name]["internal"])
        load_part[name] = 0.5 * capacitance[power[name]["cell"]] * voltage * voltage * density

    # sums by group
    totals = {group: collections.Counter() for group in GROUP_ORDER}
    for name, group in group_of.items():
        row = power[name]
        totals[group].update({"count": 1, "area": area[name], "internal": row["internal"],
                              "switching": row["switching"], "leakage": row["leakage"], "total": row["total"]})
    everything = sum(row["total"] for row in power.values())
    summed = sum(totals[group]["total"] for group in GROUP_ORDER)
    if abs(summed - everything) > 1e-9 * max(1.0, abs(everything)):
        fail("the groups do not add up to the total")

    # register and hold buffer split
    clock_total = sum(clock_part.values())
    register_total = totals["registers"]["total"]
    gated_names = {pin["instance"] for pin in clock_pins if pin["gate"] != "-"}
    parts = [
        ("registers, clock pin (internal)", clock_total),
        ("of which behind a clock gate", sum(v for k, v in clock_part.items() if k in gated_names)),
        ("registers, data and rest (internal, Q net, leakage)", register_total - clock_total),
        ("register clock pin load, inside the clock tree's switching", sum(load_part.values())),
    ]
    hold = [name for name, group in group_of.items() if group == "hold buffers"]
    if eco:
        unknown = [name for name in eco if name not in power]
        if unknown:
            fail(f"{len(unknown)} ECO cells are not in the power table, such as {unknown[0]}")
        eco_sum = sum(power[name]["total"] for name in eco)
        parts.append((f"hold buffers of the routed ECO ({len(eco)} cells, "
                      f"{sum(area[name] for name in eco):.0f} um2)", eco_sum))
        parts.append((f"hold buffers of earlier stages ({len(hold) - len(eco & set(hold))} cells)",
                      sum(power[name]["total"] for name in hold if name not in eco)))

    # clock gating by domain
    by_port = collections.defaultdict(lambda: [0, 0])
    for pin in clock_pins:
        if pin["master"].startswith("RM_IHPSG13") or not pin["port"] in clocks:
            continue
        by_port[pin["port"]][0] += 1
        if pin["gate"] != "-":
            by_port[pin["port"]][1] += 1

    # enable rate of each kind of gate
    behind = collections.Counter(pin["gate"] for pin in clock_pins if pin["gate"] != "-")
    gated_registers = collections.defaultdict(list)
    for pin in clock_pins:
        if INFERRED_GATE.fullmatch(pin["gate"]):
            gated_registers[pin["gate"]].append(pin["instance"])
    kinds = collections.defaultdict(list)
    for name, group in group_of.items():
        if group != "clock gates":
            continue
        clock = activity.get(f"{name}.CLK")
        gated_clock = activity.get(f"{name}.GCLK")
        enable = activity.get(f"{name}.GATE")
        if clock is None or gated_clock is None or enable is None:
            fail(f"no activity for the pins of clock gate {name}")
        if clock[0] <= 0:
            fail(f"clock gate {name} has a still clock")
        if INFERRED_GATE.fullmatch(name):
            if not gated_registers[name]:
                fail(f"inferred clock gate {name} drives no register")
            kind = ("inferred", module_of(gated_registers[name]))
        else:
            kind = ("design", re.sub(r"\[\d+\]", "[k]", name).replace(".u_cell", ""))
        kinds[kind].append((name, gated_clock[0] / clock[0], enable[1], behind[name]))
    inferred = sum(len(entries) for kind, entries in kinds.items() if kind[0] == "inferred")
    if inferred:
        print(f"power-groups: {inferred} inferred clock gates in "
              f"{sum(1 for kind in kinds if kind[0] == 'inferred')} modules")

    return {"label": label, "power": power, "totals": totals, "everything": everything, "parts": parts,
            "by_port": by_port, "kinds": kinds}


GROUP_ORDER = ["clock tree buffers and inverters", "clock gates", "registers", "SRAMs", "logic", "hold buffers",
               "fill, taps and antenna cells"]


def gate_label(kind):
    source, name = kind
    if source == "design":
        return f"``{name}``"
    return f"inferred in ``{name}``" if name else "inferred at the top level"


def gate_order(kinds):
    """Design gates first, then inferred ones, each by registers behind them."""
    return sorted(kinds, key=lambda k: (k[0] != "design", -sum(entry[3] for entry in kinds[k])))


def weighted_rate(entries):
    weight = sum(entry[3] for entry in entries)
    return sum(entry[1] * entry[3] for entry in entries) / weight if weight else 0.0


def report(result, out_path):
    totals = result["totals"]
    everything = result["everything"]
    power = result["power"]
    rows = []
    for group in GROUP_ORDER:
        sums = totals[group]
        rows.append([group, sums["count"], f"{sums['area']:.0f}", milliwatts(sums["internal"]),
                     milliwatts(sums["switching"]), milliwatts(sums["leakage"]), milliwatts(sums["total"]),
                     f"{sums['total'] / everything:.1%}"])
    rows.append(["total", len(power), f"{sum(totals[group]['area'] for group in GROUP_ORDER):.0f}",
                 milliwatts(sum(row['internal'] for row in power.values())),
                 milliwatts(sum(row['switching'] for row in power.values())),
                 milliwatts(sum(row['leakage'] for row in power.values())), milliwatts(everything), "100.0%"])
    group_table = table(["Group", "Cells", "Area um2", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                         "Share"], rows)

    split_table = table(["Part", "mW"], [[part, milliwatts(watts)] for part, watts in result["parts"]])

    by_port = result["by_port"]
    domain_rows = []
    for port in sorted(by_port, key=lambda name: (name != "core_clk", name)):
        count, gated = by_port[port]
        domain_rows.append([port, count, gated, f"{gated / count:.1%}"])
    count = sum(value[0] for value in by_port.values())
    gated = sum(value[1] for value in by_port.values())
    domain_rows.append(["all clocks", count, gated, f"{gated / count:.1%}"])
    domain_table = table(["Clock", "Register clock pins", "Behind a gate", "Share"], domain_rows)

    kinds = result["kinds"]
    gate_rows = []
    for kind in gate_order(kinds):
        entries = kinds[kind]
        gate_rows.append([gate_label(kind), len(entries), sum(entry[3] for entry in entries),
                          f"{weighted_rate(entries):.2%}",
                          f"{min(entry[1] for entry in entries):.2%} to {max(entry[1] for entry in entries):.2%}",
                          f"{statistics.mean(entry[2] for entry in entries):.2%}"])
    entries = [entry for value in kinds.values() for entry in value]
    weight = sum(entry[3] for entry in entries)
    gate_rows.append(["all gates", len(entries), weight,
                      f"{sum(entry[1] * entry[3] for entry in entries) / weight:.2%}", "", ""])
    gate_table = table(["Gate", "Gates", "Registers", "Enabled cycles", "Range", "Enable high"], gate_rows)

    with open(out_path, "w", encoding="utf-8") as out:
        out.write(f"Generated by scripts/power_groups.py for {result['label']}.\n\n")
        for block in (group_table, split_table, domain_table, gate_table):
            out.write(block + "\n\n")
    print(group_table)
    print(split_table)
    print(domain_table)
    print(gate_table)
    print(f"power-groups: {result['label']}: {milliwatts(everything)} mW in {len(GROUP_ORDER)} groups, "
          f"written to {out_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--clocks-log", required=True, help="sign-off's power/clocks.log")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--cells", required=True, help="cell list of the final database (cell_list.tcl)")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--eco", help="cells of the routed ECO (eco_buffers.tcl), for its own row")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    report(analyse(arguments.label, arguments.instances, arguments.clocks_log, arguments.activity, arguments.cells,
                   arguments.liberty, arguments.eco), arguments.out)


def analyse_folder(label, folder, cells, liberty):
    return analyse(label, os.path.join(folder, "power", "instances.tsv"), os.path.join(folder, "power", "clocks.log"),
                   os.path.join(folder, "activity", "activity.tcl"), cells, liberty)


# Two layouts side by side, each in the goal's window and over the whole
# run: sign-off folders of power and activity, and the final cell list.
def compare():
    parser = argparse.ArgumentParser(prog="power_groups.py compare",
                                     description="Power by group of two layouts side by side")
    parser.add_argument("--record", nargs=5, action="append", required=True,
                        metavar=("LABEL", "SHORT", "WINDOW", "RUN", "CELLS"),
                        help="name and column name of a layout, sign-off folders of the window and of the whole "
                             "run (- for none), and the cell list of its final database")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(sys.argv[2:])
    if len(arguments.record) != 2:
        fail(f"{len(arguments.record)} records given, 2 expected")

    # check every folder before the long reads
    for label, _, window, run, cells in arguments.record:
        for folder in [window] + ([run] if run != "-" else []):
            if not os.path.isdir(folder):
                fail(f"{label}: missing sign-off folder {folder}")

    results = []
    shorts = [record[1] for record in arguments.record]
    for label, _, window, run, cells in arguments.record:
        first = analyse_folder(f"{label}, window", window, cells, arguments.liberty)
        whole = None
        if run != "-":
            whole = analyse_folder(f"{label}, whole run", run, cells, arguments.liberty)
            if set(whole["power"]) != set(first["power"]):
                fail(f"{label}: the window and the whole run are not of the same layout")
        results.append((label, first, whole))
    labels = [label for label, _, _ in results]
    runs = [whole for _, _, whole in results]

    def figure(result, value):
        return "-" if result is None else value(result)

    # groups in mW
    columns = [f"{short} window" for short in shorts] + [f"{short} run" for short in shorts]
    group_rows = []
    for group in GROUP_ORDER + ["total"]:
        def watts(result, group=group):
            return result["everything"] if group == "total" else result["totals"][group]["total"]

        def cells(result, group=group):
            return len(result["power"]) if group == "total" else result["totals"][group]["count"]
        group_rows.append([group] + [cells(first) for _, first, _ in results]
                          + [milliwatts(watts(first)) for _, first, _ in results]
                          + [figure(whole, lambda result: milliwatts(watts(result))) for whole in runs])
    part_rows = []
    for number, (part, _) in enumerate(results[0][1]["parts"]):
        part_rows.append([part, "", ""] + [milliwatts(first["parts"][number][1]) for _, first, _ in results]
                         + [figure(whole, lambda result: milliwatts(result["parts"][number][1])) for whole in runs])
    group_table = table(["Group"] + [f"Cells {short}" for short in shorts] + [f"{column} mW" for column in columns],
                        group_rows + part_rows)

    # share of register clock pins behind a gate
    domain_rows = []
    ports = sorted({port for _, first, _ in results for port in first["by_port"]},
                   key=lambda name: (name != "core_clk", name))
    for port in ports + ["all clocks"]:
        row = [port]
        for _, first, _ in results:
            if port == "all clocks":
                count = sum(value[0] for value in first["by_port"].values())
                gated = sum(value[1] for value in first["by_port"].values())
            else:
                count, gated = first["by_port"].get(port, (0, 0))
            row += [count, gated, f"{gated / count:.1%}" if count else "-"]
        domain_rows.append(row)
    domain_table = table(["Clock"] + [f"{title} {short}" for short in shorts
                                      for title in ("Pins", "Gated", "Share")], domain_rows)

    # enable rates by gate kind, window and run
    kinds = {}
    for _, first, _ in results:
        for kind, entries in first["kinds"].items():
            kinds.setdefault(kind, 0)
            kinds[kind] += sum(entry[3] for entry in entries)
    gate_rows = []
    order = sorted(kinds, key=lambda k: (k[0] != "design", -kinds[k]))
    for kind in order + ["all"]:
        row = [gate_label(kind) if kind != "all" else "all gates"]
        for _, first, _ in results:
            entries = [e for value in first["kinds"].values() for e in value] if kind == "all" \
                else first["kinds"].get(kind, [])
            row += [len(entries), sum(entry[3] for entry in entries)]
        for result in [first for _, first, _ in results] + runs:
            if result is None:
                row.append("-")
                continue
            entries = [e for value in result["kinds"].values() for e in value] if kind == "all" \
                else result["kinds"].get(kind, [])
            row.append(f"{weighted_rate(entries):.2%}" if entries else "-")
        gate_rows.append(row)
    gate_table = table(["Gate"] + [f"{title} {short}" for short in shorts for title in ("Gates", "Registers")]
                       + [f"Enabled {column}" for column in columns], gate_rows)

    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write(f"Generated by scripts/power_groups.py compare for {labels[0]} ({shorts[0]}) and {labels[1]} "
                  f"({shorts[1]}).\n\n")
        for block in (group_table, domain_table, gate_table):
            out.write(block + "\n\n")
        missing = [label for label, _, whole in results if whole is None]
        if missing:
            out.write(f"No whole-run outputs were given for {' and '.join(missing)}; those columns are empty.\n")
    print(group_table)
    print(domain_table)
    print(gate_table)
    print(f"power-groups: comparison written to {arguments.out}")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "compare":
        compare()
    else:
        main()
