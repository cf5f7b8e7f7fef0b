#!/usr/bin/env python3
"""Lane flush fan-out check."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

LANES = 4
X = 2

# The raw flush is the output of each lane's flush synchronizer, active low.
SEED_NAMES = (
    "g_lane[{lane}].u_lane_receiver.u_flush_sync.reset_n",
    "g_lane[{lane}].u_lane_receiver.flush_n",
)
SEED_VALUE = 0

# The core is judged out of reset. In reset every core register but the
# flush copy is held, and the copy loads the raw flush only then, so that it
# shows at the release whether the lane is still in reset.
RUNNING_NAMES = ("core_reset_n",)
RUNNING_VALUE = 1

# Modules kept whole, so that their inputs are endpoints.
BLACK_BOXES = ("clock_gate",)


def fail(message):
    print(f"FAIL flush-fanout: {message}")
    sys.exit(1)


def v_not(a):
    return X if a == X else 1 - a


def v_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def v_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def v_xor(a, b):
    return X if a == X or b == X else a ^ b


def v_mux(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else X


# Each gate has its input pins, its three-valued function and its function
# on bit vectors of every case at once, where m has a 1 for each case.
GATES = {
    "$_BUF_": ("A", lambda a: a, lambda m, a: a),
    "$_NOT_": ("A", v_not, lambda m, a: m ^ a),
    "$_AND_": ("AB", v_and, lambda m, a, b: a & b),
    "$_NAND_": ("AB", lambda a, b: v_not(v_and(a, b)), lambda m, a, b: m ^ (a & b)),
    "$_OR_": ("AB", v_or, lambda m, a, b: a | b),
    "$_NOR_": ("AB", lambda a, b: v_not(v_or(a, b)), lambda m, a, b: m ^ (a | b)),
    "$_XOR_": ("AB", v_xor, lambda m, a, b: a ^ b),
    "$_XNOR_": ("AB", lambda a, b: v_not(v_xor(a, b)), lambda m, a, b: m ^ a ^ b),
    "$_ANDNOT_": ("AB", lambda a, b: v_and(a, v_not(b)), lambda m, a, b: a & (m ^ b)),
    "$_ORNOT_": ("AB", lambda a, b: v_or(a, v_not(b)), lambda m, a, b: a | (m ^ b)),
    "$_MUX_": ("ABS", v_mux, lambda m, a, b, s: (a & (m ^ s)) | (b & s)),
    "$_NMUX_": ("ABS", lambda a, b, s: v_not(v_mux(a, b, s)), lambda m, a, b, s: m ^ ((a & (m ^ s)) | (b & s))),
    "$_AOI3_": ("ABC", lambda a, b, c: v_not(v_or(v_and(a, b), c)), lambda m, a, b, c: m ^ ((a & b) | c)),
    "$_OAI3_": ("ABC", lambda a, b, c: v_not(v_and(v_or(a, b), c)), lambda m, a, b, c: m ^ ((a | b) & c)),
    "$_AOI4_": ("ABCD", lambda a, b, c, d: v_not(v_or(v_and(a, b), v_and(c, d))),
                lambda m, a, b, c, d: m ^ ((a & b) | (c & d))),
    "$_OAI4_": ("ABCD", lambda a, b, c, d: v_not(v_and(v_or(a, b), v_or(c, d))),
                lambda m, a, b, c, d: m ^ ((a | b) & (c | d))),
}

# Flops with an enable or a synchronous reset are left out on purpose. Their
# pins would be judged one by one, where the check needs the next value.
REGISTER = re.compile(r"^\$_(DFF_[NP]|DFF_[NP][NP][01]|ALDFF_[NP][NP]|DFFSR_[NP][NP][NP]"
                      r"|DLATCH_[NP]|DLATCH_[NP][NP][01]|DLATCHSR_[NP][NP][NP]|SR_[NP][NP]|FF)_$")
IGNORED = {"$scopeinfo"}


def elaborate(design, liberty, out_dir, yosys):
    netlist = os.path.join(out_dir, "netlist.json")
    registers = os.path.join(out_dir, "registers.txt")
    for path in (netlist, registers):
        if os.path.exists(path):
            os.remove(path)

    # check every source before the run
    sources = design.get("files", [])
    if not sources:
        fail("design.json names no RTL file")
    for path in list(sources) + list(liberty):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Enables become multiplexers in front of D, so that a register, and a
    # clock gate that synthesis infers from its enable, are judged on the
    # register's next value.
    top = design["top"]
    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    includes = "".join(f" -I {path}" for path in design.get("inc", []))
    lines = [f"read_liberty -lib {path}" for path in liberty]
    lines += [
        f"read_slang --top {top} {boxes} --ignore-assertions{includes} " + " ".join(sources),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        f"tee -q -o {registers} select -list t:$*dff* t:$*dlatch* t:$sr",
        "memory",
        "dffunmap",
        "techmap",
        "opt_clean",
        f"tee -q -o {os.path.join(out_dir, 'stat.txt')} stat",
        f"write_json {netlist}",
    ]
    script = os.path.join(out_dir, "flush_fanout.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # run it
    log = os.path.join(out_dir, "yosys.log")
    print(f"flush-fanout: elaborating {top} from {len(sources)} files ({script})")
    started = time.time()
    try:
        result = subprocess.run([yosys, "-q", "-l", log, "-s", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        fail(f"{yosys} is not installed")
    except subprocess.TimeoutExpired:
        fail("elaboration ran past 600 s")
    if result.returncode != 0 or not os.path.isfile(netlist) or not os.path.isfile(registers):
        print(result.stdout[-3000:].rstrip())
        fail(f"elaboration failed, see {log}")
    print(f"flush-fanout: flat netlist written in {time.time() - started:.1f} s")
    return netlist, registers


class Netlist:
    def __init__(self, path, top, register_list):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            fail(f"{top} is not in the netlist")
        module = modules[top]
        self.modules = modules
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]

        # Bits 0 and 1 hold the constants and the last one holds x and z.
        self.size = 2
        for entry in self.netnames.values():
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    self.size = max(self.size, bit + 1)
        self.unknown = self.size
        self.size += 1

        # name every bit
        self.labels = defaultdict(list)
        for name, entry in self.netnames.items():
            if entry.get("hide_name"):
                continue
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    number = offset + (len(bits) - 1 - index if entry.get("upto") else index)
                    self.labels[bit].append((name, number if len(bits) > 1 else None))

        # Flattening merges a register with its port aliases, so keep the
        # names that the elaboration gave the flops.
        self.registers = set()
        with open(register_list) as handle:
            for line in handle:
                name = line.strip().split("/", 1)[-1]
                if name.startswith("$driver$"):
                    self.registers.add(name[len("$driver$"):])

    def bit(self, bit):
        if isinstance(bit, int):
            return bit
        return {"0": 0, "1": 1}.get(bit, self.unknown)

    def label(self, bit, register=False):
        labels = self.labels.get(bit)
        if not labels:
            return (f"net{bit}", None)
        own = [label for label in labels if label[0] in self.registers] if register else []
        return min(own or labels, key=lambda label: (-label[0].count("."), len(label[0]), label[0]))

    def directions(self, cell):
        found = cell.get("port_directions")
        if found:
            return found
        module = self.modules.get(cell["type"], {})
        return {port: entry["direction"] for port, entry in module.get("ports", {}).items()}


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.random = random.Random(1)
        self.gates = []
        self.driver = {}
        self.endpoints = defaultdict(list)

        # sort the cells
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in IGNORED:
                continue
            if kind in GATES:
                inputs, function, vector = GATES[kind]
                output = pins["Y"][0]
                if isinstance(output, int):
                    self.drive(output, name)
                    self.gates.append((function, vector, tuple(netlist.bit(pins[pin][0]) for pin in inputs), output))
                continue
            if REGISTER.match(kind):
                directions = {pin: "output" if pin == "Q" else "input" for pin in pins}
                group = "register"
            elif not kind.startswith("$"):
                directions = netlist.directions(cell)
                group = "clock gate" if kind == "clock_gate" else "macro" if kind.startswith("RM_") else "cell"
            else:
                fail(f"{name} has the unknown cell type {kind}")

            # every input pin of a register or black box is an endpoint
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"pin {pin} of {name} ({kind}) has no direction")
                for index, bit in enumerate(bits):
                    if direction in ("output", "inout") and isinstance(bit, int):
                        self.drive(bit, name)
                    if direction in ("input", "inout"):
                        self.endpoints[netlist.bit(bit)].append((group, name, pin, index, len(bits)))

        # top ports
        for port, entry in netlist.ports.items():
            for index, bit in enumerate(entry["bits"]):
                if entry["direction"] in ("input", "inout") and isinstance(bit, int):
                    self.drive(bit, f"port {port}")
                if entry["direction"] in ("output", "inout"):
                    self.endpoints[netlist.bit(bit)].append(("output", port, None, index, len(entry["bits"])))

        # order the gates, so that each comes after its inputs
        self.gate_of = {gate[3]: index for index, gate in enumerate(self.gates)}
        readers = defaultdict(list)
        pending = []
        for index, gate in enumerate(self.gates):
            count = 0
            for bit in gate[2]:
                if bit in self.gate_of:
                    readers[bit].append(index)
                    count += 1
            pending.append(count)
        self.order = [index for index, count in enumerate(pending) if count == 0]
        for index in self.order:
            for reader in readers[self.gates[index][3]]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    self.order.append(reader)
        if len(self.order) != len(self.gates):
            looped = [netlist.label(self.gates[index][3])[0] for index, count in enumerate(pending) if count][:5]
            fail(f"combinational loop through {', '.join(looped)}")
        self.rank = {index: position for position, index in enumerate(self.order)}
        self.fanout = defaultdict(list)
        for gate in self.gates:
            for bit in gate[2]:
                self.fanout[bit].append(gate[3])

    def drive(self, bit, owner):
        if bit in self.driver:
            fail(f"{self.netlist.label(bit)[0]} is driven by both {self.driver[bit]} and {owner}")
        self.driver[bit] = owner

    def cone(self, seed):
        reached = {seed}
        stack = [seed]
        while stack:
            for bit in self.fanout.get(stack.pop(), ()):
                if bit not in reached:
                    reached.add(bit)
                    stack.append(bit)
        return reached

    def simulate(self, seed, held, seed_value=SEED_VALUE):
        values = [X] * self.netlist.size
        values[0] = 0
        values[1] = 1
        values[seed] = seed_value
        for bit in held:
            values[bit] = RUNNING_VALUE
        for index in self.order:
            function, _, inputs, output = self.gates[index]
            if output != seed and output not in held:
                values[output] = function(*[values[bit] for bit in inputs])
        return values

    def enumerate(self, bit, values, limit, samples=256):
        # Three-valued simulation loses values that reconverge (a & ~a), so
        # an unknown endpoint is tried for every case of the unknown sources
        # in its cone. Nets that the simulation found constant stay constant.
        # A cone with too many sources gets random cases, which can show
        # that it varies but never that it is forced.
        support = []
        cone = []
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen or values[net] != X:
                continue
            seen.add(net)
            index = self.gate_of.get(net)
            if index is None:
                support.append(net)
            else:
                cone.append(index)
                stack.extend(self.gates[index][2])

        # give each source its column of the truth table
        exhaustive = len(support) <= limit
        cases = 1 << len(support) if exhaustive else samples
        every = (1 << cases) - 1
        vector = {}
        for position, net in enumerate(support):
            if exhaustive:
                run = 1 << position
                vector[net] = int(("1" * run + "0" * run) * (cases // (2 * run)), 2)
            else:
                vector[net] = self.random.getrandbits(cases)

        # evaluate the cone on every case at once
        def value(net):
            if values[net] == X:
                return vector[net]
            return every if values[net] == 1 else 0

        for index in sorted(cone, key=self.rank.__getitem__):
            _, function, inputs, output = self.gates[index]
            vector[output] = function(every, *[value(net) for net in inputs])
        result = vector[bit]
        if result not in (0, every):
            return X, len(support)
        if not exhaustive:
            return None, len(support)
        return (1 if result else 0), len(support)


    def depends(self, bit, values, seed, limit):
        # With the seed unknown in values, tell whether bit changes with the
        # seed for some case of the other unknown sources of its cone. None
        # means that the cone has too many sources to try them all.
        support = []
        cone = []
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen or values[net] != X:
                continue
            seen.add(net)
            index = None if net == seed else self.gate_of.get(net)
            if index is None:
                support.append(net)
            else:
                cone.append(index)
                stack.extend(self.gates[index][2])
        if seed not in support:
            return False
        others = [net for net in support if net != seed]
        if len(others) > limit:
            return None
        cases = 1 << len(others)
        every = (1 << cases) - 1
        columns = {}
        for position, net in enumerate(others):
            run = 1 << position
            columns[net] = int(("1" * run + "0" * run) * (cases // (2 * run)), 2)

        # evaluate the cone once with the seed low and once with it high
        results = []
        for seed_column in (0, every):
            vector = dict(columns)
            vector[seed] = seed_column
            for index in sorted(cone, key=self.rank.__getitem__):
                _, function, inputs, output = self.gates[index]
                vector[output] = function(every, *[
                    vector[net] if values[net] == X else (every if values[net] == 1 else 0)
                    for net in inputs])
            results.append(vector[bit])
        return results[0] != results[1]


def find_seeds(netlist):
    seeds = []
    for lane in range(LANES):
        bits = set()
        for pattern in SEED_NAMES:
            entry = netlist.netnames.get(pattern.format(lane=lane))
            if entry:
                bits.update(entry["bits"])
        names = " or ".join(pattern.format(lane=lane) for pattern in SEED_NAMES)
        if not bits:
            fail(f"lane {lane}: no net named {names}")
        if len(bits) != 1 or not isinstance(next(iter(bits)), int):
            fail(f"lane {lane}: {names} is not one driven bit ({sorted(map(str, bits))})")
        seeds.append(bits.pop())
    if len(set(seeds)) != LANES:
        fail("two lanes share one flush net")
    return seeds


def find_running(netlist):
    bits = set()
    for name in RUNNING_NAMES:
        entry = netlist.netnames.get(name)
        if not entry:
            fail(f"no net named {name}")
        bits.update(entry["bits"])
    if len(bits) != 1 or not isinstance(next(iter(bits)), int):
        fail(f"{' or '.join(RUNNING_NAMES)} is not one driven bit ({sorted(map(str, bits))})")
    return bits


def endpoint_name(netlist, endpoint):
    group, name, pin, index, width = endpoint
    if group == "register":
        cell = netlist.cells[name]
        label, number = netlist.label(cell["connections"]["Q"][0], register=True)
        source = os.path.basename(cell.get("attributes", {}).get("src", "").split(":")[0])
        return (group, label if pin == "D" else f"{label} pin {pin}", number, source)
    if group == "output":
        return (group, name, index if width > 1 else None, "")
    return (group, f"{name}.{pin}", index if width > 1 else None, netlist.cells[name]["type"])


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def bit_list(numbers):
    numbers = sorted(set(number for number in numbers if number is not None))
    if not numbers:
        return ""
    ranges = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
        if number is not None:
            start = previous = number
    return "[" + ",".join(reversed(ranges)) + "]"


def main():
    parser = argparse.ArgumentParser(description="Judge every use of the raw lane flush.")
    parser.add_argument("copy", help="folder with the copy's design.json")
    parser.add_argument("--out", required=True, help="folder for the netlist and reports")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of a cell or macro kept whole")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sources", type=int, default=16,
                        help="enumerate an endpoint whose cone has at most this many unknown sources")
    args = parser.parse_args()
    started = time.time()

    # read the copy's design file
    design_path = os.path.join(args.copy, "design.json")
    if not os.path.isfile(design_path):
        fail(f"{design_path} is missing")
    with open(design_path) as handle:
        design = json.load(handle)
    if not args.liberty:
        fail("no Liberty for the SRAM macros")
    os.makedirs(args.out, exist_ok=True)

    # elaborate flat and build the gate graph
    netlist_path, register_list = elaborate(design, args.liberty, args.out, args.yosys)
    netlist = Netlist(netlist_path, design["top"], register_list)
    graph = Graph(netlist)
    registers = sum(1 for cell in netlist.cells.values() if REGISTER.match(cell["type"]))
    boxes = sum(1 for cell in netlist.cells.values() if not cell["type"].startswith("$"))
    print(f"flush-fanout: {len(graph.gates)} gates, {registers} register bits, {boxes} black boxes, "
          f"{len(netlist.ports)} ports")
    seeds = find_seeds(netlist)
    running = find_running(netlist)
    print(f"flush-fanout: the core is out of reset ({', '.join(RUNNING_NAMES)} held at {RUNNING_VALUE})")

    # judge each lane alone, with the other lanes' flushes unknown
    rows = []
    failing = []
    total_bits = 0
    total_loose = 0
    for lane, seed in enumerate(seeds):
        reached = graph.cone(seed)
        values = graph.simulate(seed, running)
        unknown_seed = graph.simulate(seed, running, X)
        groups = defaultdict(list)
        enumerated = 0
        detached = 0
        for bit in reached:
            for endpoint in graph.endpoints.get(bit, ()):
                group, label, number, source = endpoint_name(netlist, endpoint)
                value, note = values[bit], None
                if value == X:
                    # skip an endpoint that the flush reaches only through logic that the running core blocks
                    if graph.depends(bit, unknown_seed, seed, args.sources) is False:
                        detached += 1
                        rows.append(f"lane {lane}  {'detached':12}  {group:10}  {label}"
                                    f"{bit_list([number]) if number is not None else ''}"
                                    f"  (does not change with the flush while the core runs)")
                        continue
                    value, sources = graph.enumerate(bit, values, args.sources)
                    enumerated += 1
                    if value is None:
                        value, note = X, ("not proved", sources)
                    else:
                        note = ("varies" if value == X else "enumerated", sources)
                groups[(group, label, source)].append((number, value, note))
        if not groups:
            fail(f"lane {lane}: the raw flush reaches no endpoint")

        # sum up the lane
        loose = 0
        for (group, label, source), members in sorted(groups.items(), key=lambda item: natural(item[0][1])):
            unknown = [member for member in members if member[1] == X]
            fixed = sorted({member[1] for member in members if member[1] != X})
            state = "unforced" if unknown else "forced to " + "/".join(map(str, fixed))
            notes = [source] if source else []
            for kind in ("varies", "not proved", "enumerated"):
                counts = [member[2][1] for member in (unknown or members) if member[2] and member[2][0] == kind]
                if counts:
                    notes.append(f"{kind} over {max(counts)} unknown sources")
            tail = f"  ({', '.join(notes)})" if notes else ""
            rows.append(f"lane {lane}  {state:12}  {group:10}  {label}{bit_list(m[0] for m in members)}{tail}")
            if unknown:
                loose += len(unknown)
                failing.append(f"  unforced  lane {lane}  {group:10}  {label}{bit_list(m[0] for m in unknown)}{tail}")
        bits = sum(len(members) for members in groups.values())
        total_bits += bits
        total_loose += loose
        print(f"flush-fanout: lane {lane}: flush reaches {bits} endpoint bits of {len(groups)} registers and pins, "
              f"{enumerated} enumerated, {loose} not forced, {detached} detached while the core runs")

    # write every endpoint
    report = os.path.join(args.out, "endpoints.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"flush-fanout: every endpoint is listed in {report}")

    # list the failures
    for line in failing:
        print(line)
    print(f"flush-fanout: {total_bits} endpoint bits on {LANES} lanes, {total_loose} not forced, "
          f"in {len(failing)} registers and pins, {time.time() - started:.0f} s")
    if failing:
        lanes = sorted({line.split()[2] for line in failing})
        fail(f"{len(failing)} endpoints take the raw flush without being forced (lanes {', '.join(lanes)})")
    print(f"PASS flush-fanout: every endpoint of the raw flush is forced to a constant on all {LANES} lanes")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
