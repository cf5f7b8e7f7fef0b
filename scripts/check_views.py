#!/usr/bin/env python3
# Hand-off view check

import argparse
import datetime
import hashlib
import os
import re
import struct
import subprocess
import sys

TOP = "graupel_seq"
MANIFEST = "graupel_seq.manifest"
MARK = re.compile(r"graupel_seq hand-off view, commit ([0-9a-f]{12}(?:-dirty)?), "
                  r"flow run (\d{4}-\d\d-\d\d \d\d:\d\d:\d\d UTC)")
CORNERS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}
MODES = ("func", "scan")
VIEWS = ["graupel_seq.gds", "graupel_seq.lef", "graupel_seq.v",
         "graupel_seq_func.sdc", "graupel_seq_scan.sdc",
         "graupel_seq_slow.lib", "graupel_seq_typical.lib", "graupel_seq_fast.lib",
         "graupel_seq_slow.spef", "graupel_seq_typical.spef", "graupel_seq_fast.spef",
         "lane_timing.rst"]

# capacitance unit of each corner's SPEF, as sign-off scales its extraction
CAPACITANCE_SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}

# Pin edges and layers of the plan's floorplan (section "Pins"). The
# keep-out spans 55% to 80% of the die width on the north edge.
PIN_PLACES = [
    (re.compile(r"lane\d_(clk|rst_n|frame|data\[\d\]|grant\[\d\])"), "north", "Metal2"),
    (re.compile(r"out_(data\[\d+\]|valid|last|ready)|core_clk"), "south", "Metal2"),
    (re.compile(r"scan_(in|out)\[\d\]|scan_en|test_mode|ring_\w+|tg_\w+|core_rst_n"), "west", "Metal3"),
]
KEEPOUT_SHARE = (0.55, 0.80)
SUPPLY_LAYER = "TopMetal2"

# clock periods of each mode (plan, section "Clocks, resets and modes")
PERIODS = {
    "func": {"core_clk": 7.2727, "lane0_clk": 10.0, "lane1_clk": 10.0, "lane2_clk": 10.0,
             "lane3_clk": 10.0, "ring_clk": 40.0},
    "scan": {clock: 40.0 for clock in ("core_clk", "lane0_clk", "lane1_clk", "lane2_clk",
                                       "lane3_clk", "ring_clk")},
}
RESETS = ("core_rst_n", "ring_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n")


class ParseError(Exception):
    pass


class Problems:
    def __init__(self):
        self.items = []

    def add(self, section, text):
        self.items.append(f"{section}: {text}")
        print(f"check-views: problem, {section}: {text}")


problems = Problems()


def progress(text):
    print(f"check-views: {text}", flush=True)


def close(a, b, tolerance):
    return abs(a - b) <= tolerance


# Ports of the RTL top level, name -> (direction, width, msb, lsb)
def read_rtl_ports(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"\bmodule\s+graupel_seq\b[^(]*\((.*?)\);", text, re.S)
    if not header:
        raise ParseError(f"{path}: no module graupel_seq header")
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not match:
            raise ParseError(f"{path}: port declaration not understood: {declaration.strip()}")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = (direction, 1, None, None)
        else:
            ports[name] = (direction, abs(int(msb) - int(lsb)) + 1, int(msb), int(lsb))
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


# DEF of the routed database: die, components, vias, pins and the routing
# of the nets that reach a port
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "vias": {}, "die": None, "units": None}
    section = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("DIEAREA"):
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
                continue
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS") and section is None:
                section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section is None or not words:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "COMPONENTS":
                read_def_component(design, text, number)
            elif section == "VIAS":
                layers = re.search(r"\+ LAYERS (\w+) \w+ (\w+)", text)
                if layers:
                    design["vias"][text.split()[1]] = layers.groups()
            elif section == "PINS":
                read_def_pin(design, text, number)
            elif "( PIN " in text:
                name = re.match(r"\s*-\s+(\S+)", text).group(1).replace("\\", "")
                design["nets"][name] = text
    if design["die"] is None or len(design["die"]) != 4 or not design["units"]:
        raise ParseError(f"{path}: no DIEAREA or UNITS")
    if not design["pins"] or not design["nets"] or not design["components"]:
        raise ParseError(f"{path}: no COMPONENTS, PINS or NETS section")
    return design


def read_def_component(design, text, number):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not match:
        raise ParseError(f"DEF line {number}: component not understood")
    location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
    design["components"][match.group(1).replace("\\", "")] = (match.group(2), location)


def read_def_pin(design, text, number):
    name = re.match(r"\s*-\s+(\S+)", text)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not (name and direction and place):
        raise ParseError(f"DEF line {number}: pin not understood")
    if place.group(3) != "N":
        raise ParseError(f"DEF line {number}: pin orientation {place.group(3)} not handled")
    x, y = int(place.group(1)), int(place.group(2))
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    design["pins"][name.group(1).replace("\\", "")] = (direction.group(1), shapes)


# LEF reader for the kit's cells and the block's abstract. Statements it
# does not know are errors, so nothing in a view goes unread.
def lef_tokens(path):
    tokens = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                tokens.append((word, number))
    return tokens


def read_statement(tokens, index):
    words = []
    while index < len(tokens) and tokens[index][0] != ";":
        words.append(tokens[index][0])
        index += 1
    if index >= len(tokens):
        raise ParseError(f"statement at line {tokens[index - 1][1]} has no ';'")
    return words, index + 1


def read_geometry(tokens, index, shapes):
    layer = None
    while True:
        word, number = tokens[index]
        if word == "END":
            return index + 1
        words, index = read_statement(tokens, index)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            shapes.append((layer, *values))
        elif words[0] in ("POLYGON", "VIA", "WIDTH", "CLASS"):
            shapes.append((layer, "other"))
        else:
            raise ParseError(f"line {number}: {words[0]} not expected in a geometry")


PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                  "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                  "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "TAPERRULE",
                  "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY"}


def read_lef(path):
    tokens = lef_tokens(path)
    macros = {}
    index = 0
    while index < len(tokens):
        word, number = tokens[index]
        if word == "MACRO":
            name = tokens[index + 1][0]
            index = read_macro(tokens, index + 2, name, macros)
        elif word == "END" and tokens[index + 1][0] == "LIBRARY":
            index += 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "LAYER", "VIA", "VIARULE", "SITE",
                      "NONDEFAULTRULE", "SPACING"):
            index = skip_block(tokens, index, word)
        else:
            words, index = read_statement(tokens, index)
            if words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                                "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"):
                raise ParseError(f"{path} line {number}: {words[0]} not understood")
    return macros


# Skip a block of the technology part, which ends with END and its name.
def skip_block(tokens, index, word):
    name = tokens[index + 1][0] if word not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else word
    index += 1
    while index < len(tokens):
        if tokens[index][0] == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == name:
            return index + 2
        index += 1
    raise ParseError(f"block {word} {name} has no END")


def read_macro(tokens, index, name, macros):
    macro = {"pins": {}, "obstructions": [], "size": None}
    while True:
        word, number = tokens[index]
        if word == "END" and tokens[index + 1][0] == name:
            macros[name] = macro
            return index + 2
        if word == "PIN":
            index = read_pin(tokens, index + 2, tokens[index + 1][0], macro)
        elif word == "OBS":
            index = read_geometry(tokens, index + 1, macro["obstructions"])
        else:
            words, index = read_statement(tokens, index)
            if words[0] not in MACRO_STATEMENTS:
                raise ParseError(f"line {number}: {words[0]} not understood in MACRO {name}")
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))


def read_pin(tokens, index, name, macro):
    pin = {"direction": None, "use": None, "shapes": [], "antenna": []}
    while True:
        word, number = tokens[index]
        if word == "END" and tokens[index + 1][0] == name:
            macro["pins"][name] = pin
            return index + 2
        if word == "PORT":
            index = read_geometry(tokens, index + 1, pin["shapes"])
            continue
        words, index = read_statement(tokens, index)
        if words[0] not in PIN_STATEMENTS:
            raise ParseError(f"line {number}: {words[0]} not understood in PIN {name}")
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
            layer = words[3] if len(words) > 3 and words[2] == "LAYER" else None
            pin["antenna"].append((words[0], float(words[1]), layer))


# Liberty reader: groups, simple and complex attributes
LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path} line {line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(open(path).read(), path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            found = tokens[index] if index < len(tokens) else ("end of file", "-")
            raise ParseError(f"{path} line {found[1]}: expected '{value}', found '{found[0]}'")
        index += 1

    while index < len(tokens):
        word, line = tokens[index]
        if word == "}":
            if len(stack) == 1:
                raise ParseError(f"{path} line {line}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if not re.fullmatch(r"[A-Za-z_][\w.]*", word):
            raise ParseError(f"{path} line {line}: '{word}' is not an attribute or group name")
        index += 1
        if index < len(tokens) and tokens[index][0] == ":":
            index += 1
            value, _ = tokens[index]
            index += 1
            expect(";")
            stack[-1].attributes.setdefault(word, []).append(value.strip('"'))
        elif index < len(tokens) and tokens[index][0] == "(":
            index += 1
            arguments = []
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    arguments.append(tokens[index][0].strip('"'))
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index][0] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                expect(";")
                stack[-1].attributes.setdefault(word, []).append(arguments)
        else:
            raise ParseError(f"{path} line {line}: '{word}' is followed by neither ':' nor '('")
    if len(stack) != 1:
        raise ParseError(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


# marks and manifest
def check_marks(folder, database):
    section = "marks"
    marks = {}
    for view in VIEWS:
        path = os.path.join(folder, view)
        if view.endswith(".gds") or not os.path.isfile(path):
            continue
        with open(path, errors="replace") as stream:
            head = "".join(stream.readline() for _ in range(3))
        found = MARK.search(head)
        if not found:
            problems.add(section, f"{view} has no line naming the commit and the flow run")
            continue
        marks[view] = found.groups()
    values = set(marks.values())
    if len(values) > 1:
        problems.add(section, f"the views name different commits or runs: {sorted(values)}")
    if not values:
        return None
    commit, run = sorted(values)[0]
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc)
    expected = stamp.strftime("%Y-%m-%d %H:%M:%S UTC")
    if run != expected:
        problems.add(section, f"flow run {run} is not the routed database's time {expected}")
    known = subprocess.run(["git", "cat-file", "-e", commit.replace("-dirty", "") + "^{commit}"],
                           capture_output=True)
    if known.returncode != 0:
        problems.add(section, f"commit {commit} is not in this repository")
    progress(f"{section}: {len(marks)} text views name commit {commit} and flow run {run}")
    return commit, run


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder, mark):
    section = "manifest"
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        problems.add(section, f"{MANIFEST} is missing")
        return
    lines = open(path).read().splitlines()
    if not lines or not MARK.search(lines[0]) or not lines[0].startswith("# "):
        problems.add(section, "first line does not name the commit and the flow run")
    if len(lines) < 2 or lines[1].split("\t") != ["file", "bytes", "sha256", "commit", "flow run"]:
        problems.add(section, "column heading line missing or changed")
    listed = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            problems.add(section, f"line {number} not understood: {line}")
            continue
        listed[fields[0]] = fields
    for view in VIEWS:
        if view not in listed:
            problems.add(section, f"{view} is not listed")
            continue
        _, size, digest, commit, run = listed[view]
        target = os.path.join(folder, view)
        if not os.path.isfile(target):
            continue
        if int(size) != os.path.getsize(target):
            problems.add(section, f"{view}: listed with {size} bytes, has {os.path.getsize(target)}")
        elif digest != sha256(target):
            problems.add(section, f"{view}: sha256 differs from the listed one")
        if mark and (commit, run) != mark:
            problems.add(section, f"{view}: listed with commit {commit} and run {run}, the views name {mark}")
    for view in listed:
        if view not in VIEWS:
            problems.add(section, f"{view} is listed but is no hand-off view")
    progress(f"{section}: {len(listed)} files listed")


# GDS: stream records, top structure and the masters of the layout
def check_gds(path, design):
    section = "gds"
    data = open(path, "rb").read()
    position = 0
    defined = {}
    referenced = set()
    current = None
    first = last = None
    while position < len(data):
        if position + 4 > len(data):
            raise ParseError(f"record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ParseError(f"record of length {length} at byte {position}")
        if first is None:
            first = kind
        last = kind
        body = data[position + 4:position + length]
        if kind == 0x06:
            current = body.rstrip(b"\0").decode()
            defined[current] = 0
        elif kind == 0x12:
            referenced.add(body.rstrip(b"\0").decode())
        elif kind in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D) and current is not None:
            defined[current] += 1
        position += length
        if kind == 0x04:
            break
    if first != 0x00 or last != 0x04:
        problems.add(section, "stream does not run from HEADER to ENDLIB")
    tops = sorted(set(defined) - referenced)
    if tops != [TOP]:
        problems.add(section, f"top structures are {tops}, not [{TOP}]")
    masters = {master for master, _ in design["components"].values()}
    missing = sorted(master for master in masters if not defined.get(master))
    if missing:
        problems.add(section, f"{len(missing)} cells of the layout are missing or empty: {', '.join(missing[:5])}")
    progress(f"{section}: {len(defined)} structures, top {tops}, {len(masters)} masters of the layout present")


def rounded(shapes, units):
    return sorted((layer, *(round(value / units, 3) for value in box)) for layer, *box in shapes)


# LEF: outline, pins, edges, layers and antenna values
def check_lef(path, design, ports, cells):
    section = "lef"
    macros = read_lef(path)
    if list(macros) != [TOP]:
        raise ParseError(f"macros {list(macros)}, not [{TOP}]")
    macro = macros[TOP]
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in design["die"]]
    width, height = x1 - x0, y1 - y0
    if macro["size"] is None or not (close(macro["size"][0], width, 0.001) and close(macro["size"][1], height, 0.001)):
        problems.add(section, f"SIZE {macro['size']} is not the die {width:.3f} x {height:.3f}")
    progress(f"{section}: SIZE {macro['size'][0]} BY {macro['size'][1]}, die {width:.3f} x {height:.3f} um")

    bits = port_bits(ports)
    names = set(macro["pins"])
    for name in sorted(set(bits) - names):
        problems.add(section, f"port {name} has no PIN")
    for name in sorted(names - set(bits) - {"VDD", "VSS"}):
        problems.add(section, f"PIN {name} is no port of the RTL")

    edges = {}
    for name, direction in sorted(bits.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        if (pin["direction"] or "").lower() != direction:
            problems.add(section, f"{name} is {pin['direction']}, the RTL has {direction}")
        rule = next(((edge, layer) for pattern, edge, layer in PIN_PLACES if pattern.fullmatch(name)), None)
        if rule is None:
            problems.add(section, f"{name} has no edge in the plan")
            continue
        edge, layer = rule
        shapes = [shape for shape in pin["shapes"] if len(shape) == 5]
        if len(shapes) != len(pin["shapes"]) or not shapes:
            problems.add(section, f"{name} has no plain rectangle")
            continue
        for shape_layer, left, bottom, right, top in shapes:
            if shape_layer != layer:
                problems.add(section, f"{name} is on {shape_layer}, the plan gives {layer}")
            on_edge = {"north": close(top, height, 0.001), "south": close(bottom, 0.0, 0.001),
                       "west": close(left, 0.0, 0.001)}[edge]
            if not on_edge:
                problems.add(section, f"{name} is not on the {edge} edge ({left} {bottom} {right} {top})")
            edges[name] = ((left + right) / 2, (bottom + top) / 2)
        def_pin = design["pins"].get(name)
        if def_pin is None:
            problems.add(section, f"{name} is no pin of the routed database")
        elif rounded(def_pin[1], units) != rounded(shapes, 1):
            problems.add(section, f"{name} differs from the routed database's pin")

    # lane sides of the keep-out, and each lane clock amid its data pins
    keepout_west, keepout_east = (share * width for share in KEEPOUT_SHARE)
    for lane in range(4):
        members = [name for name in edges if name.startswith(f"lane{lane}_")]
        for name in members:
            x = edges[name][0]
            if lane < 2 and x >= keepout_west or lane >= 2 and x <= keepout_east:
                problems.add(section, f"{name} at x {x:.2f} is on the wrong side of the keep-out")
        data = sorted(edges[name][0] for name in members if "_data[" in name)
        clock = edges.get(f"lane{lane}_clk")
        if len(data) == 8 and clock and not data[3] < clock[0] < data[4]:
            problems.add(section, f"lane{lane}_clk is not in the middle of its data pins")
    for name, (x, y) in edges.items():
        if close(x, width, 1.0):
            problems.add(section, f"{name} is on the east edge, which has no pins")

    # supply pins
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        if pin is None:
            problems.add(section, f"supply pin {supply} is missing")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {SUPPLY_LAYER} or pin["use"] != use:
            problems.add(section, f"{supply} is on {sorted(layers)} with USE {pin['use']}, not {SUPPLY_LAYER} {use}")
    progress(f"{section}: {len(bits)} signal pins checked for edge, layer and direction, supplies on {SUPPLY_LAYER}")

    check_antennas(macro, design, bits, cells)


# Antenna values. For every layer of a port's net, the gates (inputs) or
# diffusions (outputs and diodes) that the pin reaches through the block's
# own wiring on that layer and below are summed from the kit's cell LEFs.
# The abstract gives one value for each layer on which that sum grows, so
# the last is the whole net.
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def via_layers(name, design):
    if name in design["vias"]:
        return design["vias"][name]
    match = re.match(r"(Top)?Via(\d)", name)
    if not match:
        raise ParseError(f"via {name} not known")
    number = int(match.group(2))
    if match.group(1):
        return ("Metal5", "TopMetal1") if number == 1 else ("TopMetal1", "TopMetal2")
    return f"Metal{number}", f"Metal{number + 1}"


# Pieces of a routed net: boxes on a layer, and vias that join two layers
# at a point.
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def route_pieces(text, design):
    boxes = []
    vias = []
    for wiring in re.finditer(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*?)(?=\s\+\s|;)", text, re.S):
        for path in re.split(r"\bNEW\b", wiring.group(1)):
            words = re.findall(r"\(|\)|[^\s()]+", path)
            if not words:
                continue
            layer = words[0]
            point = None
            patch = False
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    index = end + 1
                    if patch:
                        left, bottom, right, top = (int(value) for value in values)
                        boxes.append((layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
                        patch = False
                        continue
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    start = point or (x, y)
                    boxes.append((layer, min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y)))
                    point = (x, y)
                    continue
                index += 1
                if word == "RECT" and point is not None:
                    patch = True
                elif word == "TAPER":
                    continue
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 1
                elif point is not None and re.match(r"\w+$", word) and word not in ("VIRTUAL",):
                    bottom, top = via_layers(word, design)
                    vias.append((bottom, top, point))
                    layer = top if layer == bottom else bottom
                    if index < len(words) and words[index] in ORIENTATIONS:
                        index += 1
                else:
                    raise ParseError(f"routing word {word} not understood")
            if point is None:
                raise ParseError(f"routing path without a point: {path.strip()[:40]}")
    return boxes, vias


def place_box(box, size, location, units):
    left, right = sorted(round(value * units) for value in (box[0], box[2]))
    bottom, top = sorted(round(value * units) for value in (box[1], box[3]))
    width, height = (round(value * units) for value in size)
    x, y, orientation = location
    if orientation == "N":
        return x + left, y + bottom, x + right, y + top
    if orientation == "FS":
        return x + left, y + height - top, x + right, y + height - bottom
    if orientation == "FN":
        return x + width - right, y + bottom, x + width - left, y + top
    if orientation == "S":
        return x + width - right, y + height - top, x + width - left, y + height - bottom
    raise ParseError(f"orientation {orientation} not handled")


def reach_by_layer(name, design, cells):
    text = design["nets"][name]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
    boxes, vias = route_pieces(text, design)
    units = design["units"]

    # pieces: wires, patches and via ends, the port's shapes and the sinks' pin shapes
    pieces = [(layer, tuple(box), None) for layer, *box in boxes]
    links = []
    for bottom, top, (x, y) in vias:
        links.append((len(pieces), len(pieces) + 1, top))
        pieces.append((bottom, (x, y, x, y), None))
        pieces.append((top, (x, y, x, y), None))
    for layer, *box in design["pins"][name][1]:
        pieces.append((layer, tuple(box), "port"))
    totals = [0.0, 0.0]
    for instance, terminal in connections:
        if instance == "PIN":
            continue
        master, location = design["components"][instance.replace("\\", "")]
        cell = cells.get(master)
        if cell is None or terminal not in cell["pins"]:
            raise ParseError(f"no LEF pin {master} {terminal}")
        pin = cell["pins"][terminal]
        if pin["gate"] is None and pin["diffusion"] is None:
            raise ParseError(f"{master} pin {terminal} has no antenna data")
        if location is None:
            raise ParseError(f"{instance} is not placed")
        areas = (pin["gate"] or 0.0, pin["diffusion"] or 0.0)
        totals[0] += areas[0]
        totals[1] += areas[1]
        for layer, *box in pin["shapes"]:
            pieces.append((layer, place_box(box, cell["size"], location, units), (instance, terminal, areas)))

    # pieces of one layer that touch
    touching = []
    for first in range(len(pieces)):
        layer, (left, bottom, right, top), _ = pieces[first]
        for second in range(first + 1, len(pieces)):
            other, (other_left, other_bottom, other_right, other_top), _ = pieces[second]
            if layer == other and left <= other_right and other_left <= right and bottom <= other_top \
                    and other_bottom <= top:
                touching.append((first, second, layer))

    # join what exists once each layer is made, and sum what the port reaches
    reach = []
    for level, layer in enumerate(LAYERS):
        made = set(LAYERS[:level + 1])
        parent = list(range(len(pieces)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for first, second, piece_layer in touching:
            if piece_layer in made:
                parent[find(first)] = find(second)
        for low, high, top in links:
            if top in made:
                parent[find(low)] = find(high)
        ports = {find(index) for index, piece in enumerate(pieces) if piece[2] == "port"}
        reached = {piece[2][:2]: piece[2][2] for index, piece in enumerate(pieces)
                   if isinstance(piece[2], tuple) and piece[0] in made and find(index) in ports}
        reach.append((layer, sum(area[0] for area in reached.values()), sum(area[1] for area in reached.values())))
    used = {layer for layer, *_ in boxes} | {layer for via in vias for layer in via[:2]}
    return reach, totals, used


def growth(reach, which):
    steps = []
    last = 0.0
    for layer, *areas in reach:
        if areas[which] > last + 1e-6:
            steps.append((layer, areas[which]))
            last = areas[which]
    return steps


def listing(values):
    return ", ".join(f"{area:.4f} on {layer}" for layer, area in values)


def check_antennas(macro, design, bits, cells):
    section = "antenna"
    checked = 0
    for name, direction in sorted(bits.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        if name not in design["nets"]:
            problems.add(section, f"{name} has no net in the routed database")
            continue
        try:
            reach, totals, used = reach_by_layer(name, design, cells)
        except ParseError as error:
            problems.add(section, f"{name}: {error}")
            continue
        written = {}
        for kind, value, layer in pin["antenna"]:
            written.setdefault(kind, []).append((layer, value))
        if not written.get("ANTENNAPARTIALMETALAREA"):
            problems.add(section, f"{name} has no ANTENNAPARTIALMETALAREA")
        for layer, _ in written.get("ANTENNAPARTIALMETALAREA", []):
            if layer not in used:
                problems.add(section, f"{name}: metal area on {layer}, which its net does not use")
        for kind, which, total, what in (("ANTENNAGATEAREA", 0, totals[0], "gate"),
                                         ("ANTENNADIFFAREA", 1, totals[1], "diffusion")):
            expected = growth(reach, which)
            reached = expected[-1][1] if expected else 0.0
            if not close(reached, total, 1e-4):
                problems.add(section, f"{name}: the wiring reaches {reached:.4f} of {total:.4f} um2 of {what} area")
            given = written.get(kind, [])
            needed = kind == "ANTENNAGATEAREA" and direction == "input" or \
                kind == "ANTENNADIFFAREA" and (direction == "output" or total > 0)
            if needed and not given:
                problems.add(section, f"{direction} {name} has no {kind}")
                continue
            if len(given) != len(expected) or any(
                    layer != expected_layer or not close(value, area, 0.0005 + 0.001 * area)
                    for (layer, value), (expected_layer, area) in zip(given, expected)):
                problems.add(section, f"{name}: {kind} {listing(given) or 'none'}, the routed net gives "
                                      f"{listing(expected) or 'none'}")
        checked += 1
    progress(f"{section}: {checked} pins compared with the gates and diffusions that their nets reach, layer by layer")


def read_cells(paths):
    cells = {}
    for path in paths:
        for name, macro in read_lef(path).items():
            pins = {}
            for pin_name, pin in macro["pins"].items():
                gates = [value for kind, value, _ in pin["antenna"] if kind == "ANTENNAGATEAREA"]
                diffusions = [value for kind, value, _ in pin["antenna"] if kind == "ANTENNADIFFAREA"]
                pins[pin_name] = {"gate": max(gates) if gates else None,
                                  "diffusion": max(diffusions) if diffusions else None,
                                  "shapes": [shape for shape in pin["shapes"] if len(shape) == 5]}
            cells[name] = {"size": macro["size"], "pins": pins}
    return cells


# Liberty: corner, ports, directions, buses and the arcs of each interface
def required_arcs(name):
    lane = re.fullmatch(r"lane(\d)_(data\[\d\]|frame|grant\[\d\]|rst_n)", name)
    if lane:
        clock = f"lane{lane.group(1)}_clk"
        if lane.group(2).startswith("grant"):
            return {(clock, "rising_edge")}
        if lane.group(2) == "rst_n":
            return {(clock, "setup_rising")}
        return {(clock, kind) for kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling")}
    if re.fullmatch(r"out_(data\[\d+\]|valid|last)", name):
        return {("core_clk", "rising_edge")}
    if name in ("out_ready", "tg_frame_start", "tg_us_tick"):
        return {("core_clk", "setup_rising"), ("core_clk", "hold_rising")}
    if name == "core_rst_n":
        return {("core_clk", "setup_rising")}
    if name in ("ring_in", "ring_shift", "ring_update"):
        return {("ring_clk", "setup_rising"), ("ring_clk", "hold_rising")}
    if name == "ring_out":
        return {("ring_clk", "rising_edge")}
    if name == "ring_rst_n":
        return {("ring_clk", "setup_rising")}
    return set()


def check_liberty(path, corner, ports):
    section = f"liberty {corner}"
    root = read_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError(f"{len(libraries)} library groups")
    library = libraries[0]
    if library.arguments != [f"{TOP}_{corner}"]:
        problems.add(section, f"library is named {library.arguments}")
    voltage, temperature = CORNERS[corner]
    for attribute, expected in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        values = library.attributes.get(attribute, [])
        if len(values) != 1 or not close(float(values[0]), expected, 1e-6):
            problems.add(section, f"{attribute} is {values}, the corner has {expected}")
    cells = [cell for cell in library.children("cell") if cell.arguments == [TOP]]
    if len(cells) != 1:
        raise ParseError(f"no single cell {TOP}")
    cell = cells[0]
    types = {group.arguments[0]: group for group in library.children("type")}

    # collect every pin with its direction and arcs
    pins = {}
    buses = {}

    def take_pin(group, inherited):
        direction = (group.attributes.get("direction") or [inherited])[0]
        arcs = set()
        for timing in group.children("timing"):
            related = (timing.attributes.get("related_pin") or [""])[0]
            kind = (timing.attributes.get("timing_type") or ["combinational"])[0]
            arcs.add((related, kind))
        clock = (group.attributes.get("clock") or ["false"])[0] == "true"
        pins[group.arguments[0]] = (direction, arcs, clock)

    for group in cell.children("pin"):
        take_pin(group, None)
    for bus in cell.children("bus"):
        direction = (bus.attributes.get("direction") or [None])[0]
        bus_type = (bus.attributes.get("bus_type") or [None])[0]
        buses[bus.arguments[0]] = (direction, types.get(bus_type))
        for group in bus.children("pin"):
            take_pin(group, direction)

    for name, (direction, width, msb, lsb) in ports.items():
        if msb is None:
            if name not in pins:
                problems.add(section, f"port {name} is missing")
            elif pins[name][0] != direction:
                problems.add(section, f"{name} is {pins[name][0]}, the RTL has {direction}")
            continue
        if name not in buses:
            problems.add(section, f"bus {name} is missing")
            continue
        bus_direction, bus_type = buses[name]
        if bus_direction != direction:
            problems.add(section, f"bus {name} is {bus_direction}, the RTL has {direction}")
        if bus_type is None:
            problems.add(section, f"bus {name} has no type")
        else:
            shape = [int((bus_type.attributes.get(key) or ["-1"])[0]) for key in ("bit_width", "bit_from", "bit_to")]
            if shape != [width, msb, lsb]:
                problems.add(section, f"bus {name} is {shape} (width, from, to), the RTL has {[width, msb, lsb]}")
        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
            if f"{name}[{bit}]" not in pins:
                problems.add(section, f"bit {name}[{bit}] is missing")
    bits = port_bits(ports)
    for name in sorted(set(pins) - set(bits)):
        problems.add(section, f"pin {name} is no port of the RTL")

    # arcs of each interface
    clocks = [name for name in bits if name.endswith("_clk")]
    for name in clocks:
        if name in pins and not pins[name][2]:
            problems.add(section, f"{name} is not marked as a clock")
    arcs = 0
    for name in sorted(bits):
        if name not in pins:
            continue
        missing = required_arcs(name) - pins[name][1]
        for related, kind in sorted(missing):
            problems.add(section, f"{name} has no {kind} arc from {related}")
        arcs += len(pins[name][1])
    progress(f"{section}: {len(pins)} pins, {len(buses)} buses, {arcs} arcs")


# SDC: every command known, the mode's clocks, and every port constrained
SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_input_delay", "set_output_delay", "set_max_delay",
                "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
                "set_case_analysis", "set_timing_derate", "set_clock_groups", "set_input_transition",
                "set_max_transition", "set_max_fanout", "set_max_capacitance", "set_clock_latency",
                "set_clock_transition", "set_units", "set_disable_timing", "set_ideal_network"}


def read_sdc(path):
    commands = []
    pending = ""
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not pending:
                start = number
                if not text.strip() or text.lstrip().startswith("#"):
                    continue
            if text.endswith("\\"):
                pending += text[:-1] + " "
                continue
            pending += text
            word = pending.split()[0]
            if word not in SDC_COMMANDS:
                raise ParseError(f"{path} line {start}: command {word} not understood")
            if pending.count("[") != pending.count("]") or pending.count("{") != pending.count("}"):
                raise ParseError(f"{path} line {start}: brackets do not balance")
            commands.append((start, word, pending))
            pending = ""
    if pending:
        raise ParseError(f"{path}: last command is cut off")
    return commands


def objects(text, kind):
    found = []
    for match in re.finditer(r"\[get_%s\s+(\{[^}]*\}|[^\]\s]+)\s*\]" % kind, text):
        found.extend(match.group(1).strip("{}").split())
    return found


def check_sdc(path, mode, ports, instances):
    section = f"sdc {mode}"
    commands = read_sdc(path)
    bits = port_bits(ports)
    clocks = {}
    inputs = {}
    outputs = {}
    held = set()
    bounded = set()
    references = set()
    for number, word, text in commands:
        for name in objects(text, "ports"):
            if name not in bits:
                problems.add(section, f"line {number} names {name}, which is no port")
        for name in objects(text, "pins"):
            references.add(name)
        if word == "create_clock":
            name = re.search(r"-name\s+(\S+)", text)
            period = re.search(r"-period\s+([\d.]+)", text)
            if not (name and period):
                raise ParseError(f"{path} line {number}: clock without name or period")
            clocks[name.group(1)] = (float(period.group(1)), objects(text, "ports"))
        elif word in ("set_input_delay", "set_output_delay"):
            clock = objects(text, "clocks")
            edge = "fall" if "-clock_fall" in text.split() else "rise"
            sides = [side for side in ("min", "max") if f"-{side}" in text.split()] or ["min", "max"]
            table = inputs if word == "set_input_delay" else outputs
            for name in objects(text, "ports"):
                for side in sides:
                    table.setdefault(name, set()).add((clock[0] if clock else None, edge, side))
        elif word == "set_case_analysis":
            held.update(objects(text, "ports"))
        elif word == "set_max_delay" and "-from" in text:
            bounded.update(objects(text.split("-to")[0], "ports"))

    for clock, period in PERIODS[mode].items():
        if clock not in clocks:
            problems.add(section, f"clock {clock} is not created")
            continue
        if not close(clocks[clock][0], period, 1e-4) or clocks[clock][1] != [clock]:
            problems.add(section, f"clock {clock} is {clocks[clock]}, the plan gives {period} ns on its port")
    for name, direction in sorted(bits.items()):
        if name in PERIODS[mode]:
            continue
        if direction == "input":
            if name in held:
                continue
            if mode == "func" and name in RESETS:
                if name not in bounded:
                    problems.add(section, f"reset {name} has no maximum delay")
                continue
            sides = {side for _, _, side in inputs.get(name, set())}
            if sides != {"min", "max"}:
                problems.add(section, f"input {name} has no input delay for {sorted({'min', 'max'} - sides)}")
        else:
            sides = {side for _, _, side in outputs.get(name, set())}
            if sides != {"min", "max"}:
                problems.add(section, f"output {name} has no output delay for {sorted({'min', 'max'} - sides)}")

    # lane data and frame on both edges of their own clock
    if mode == "func":
        for name in bits:
            lane = re.fullmatch(r"lane(\d)_(data\[\d\]|frame)", name)
            if lane:
                expected = {(f"lane{lane.group(1)}_clk", edge, side)
                            for edge in ("rise", "fall") for side in ("min", "max")}
                missing = expected - inputs.get(name, set())
                if missing:
                    problems.add(section, f"{name} lacks input delays {sorted(missing)}")
    for name in sorted(references) if instances is not None else []:
        instance = name.rsplit("/", 1)[0]
        if instance not in instances:
            problems.add(section, f"reference pin {name} is on no instance of the netlist")
    progress(f"{section}: {len(commands)} commands, {len(clocks)} clocks, "
             f"{len(inputs)} inputs and {len(outputs)} outputs with delays")


# Verilog netlist: ports of the top module and its instances
VERILOG_STATEMENT = re.compile(
    r"\s*(?:(module)\s+(\S+)\s*\((.*)\)|(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*(.+)|"
    r"(assign)\s+.+=.+|(endmodule)\s*(.*)|([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*)\))\s*", re.S)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"^\s*//[^\n]*$", "", text, flags=re.M)
    ports = {}
    instances = {}
    modules = 0
    statements = text.split(";")
    for number, statement in enumerate(statements):
        if not statement.strip():
            continue
        match = VERILOG_STATEMENT.fullmatch(statement)
        if not match:
            raise ParseError(f"{path}: statement {number + 1} not understood: {statement.strip()[:80]}")
        if match.group(1):
            modules += 1
            if match.group(2) != TOP:
                raise ParseError(f"{path}: module {match.group(2)}, not {TOP}")
        elif match.group(4) in ("input", "output", "inout"):
            width = 1
            if match.group(5):
                msb, lsb = (int(value) for value in match.group(5)[1:-1].split(":"))
                width = abs(msb - lsb) + 1
            for name in match.group(6).split(","):
                ports[name.strip()] = (match.group(4), width)
        elif match.group(8):
            rest = match.group(9).strip()
            if rest:
                raise ParseError(f"{path}: text after endmodule: {rest[:40]}")
        elif match.group(10):
            instances[match.group(11).strip().lstrip("\\")] = match.group(10)
    if modules != 1:
        raise ParseError(f"{path}: {modules} modules")
    return ports, instances


def check_netlist(path, ports, design):
    section = "netlist"
    netlist_ports, instances = read_netlist(path)
    for name, (direction, width, _, _) in ports.items():
        if netlist_ports.get(name) != (direction, width):
            problems.add(section, f"port {name} is {netlist_ports.get(name)}, the RTL has {(direction, width)}")
    for name in sorted(set(netlist_ports) - set(ports)):
        problems.add(section, f"port {name} is not in the RTL")
    components = design["components"]
    wrong = [name for name, cell in instances.items() if components.get(name, (None,))[0] != cell]
    if wrong:
        problems.add(section, f"{len(wrong)} instances differ from the routed database, such as {wrong[0]}")
    progress(f"{section}: {len(netlist_ports)} ports, {len(instances)} instances as in the routed database")
    return instances


# SPEF: header, ports and a closed record for every net
def check_spef(path, corner, ports):
    section = f"spef {corner}"
    header = {}
    names = {}
    spef_ports = {}
    nets = 0
    open_net = False
    part = "header"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            word = text.split(None, 1)[0]
            if word == "*NAME_MAP":
                part = "names"
            elif word == "*PORTS":
                part = "ports"
            elif word in ("*POWER_NETS", "*GROUND_NETS"):
                part = "supplies"
            elif word == "*D_NET":
                if open_net:
                    raise ParseError(f"{path} line {number}: *D_NET inside a net")
                open_net = True
                nets += 1
                part = "net"
            elif word == "*END":
                if not open_net:
                    raise ParseError(f"{path} line {number}: *END outside a net")
                open_net = False
                part = "between"
            elif part == "net" and word in ("*CONN", "*CAP", "*RES", "*INDUC"):
                continue
            elif part == "net" and (word in ("*I", "*P", "*N") or word.isdigit()):
                continue
            elif part == "header" and word.startswith("*"):
                header[word] = text.split(None, 1)[1] if " " in text else ""
            elif part == "names" and re.fullmatch(r"\*\d+ \S+", text):
                key, value = text.split()
                names[key] = value
            elif part == "ports" and re.fullmatch(r"\S+ [IOB]\b.*", text):
                name, direction = text.split()[:2]
                spef_ports[names.get(name, name).replace("\\", "")] = direction
            elif part == "supplies":
                continue
            else:
                raise ParseError(f"{path} line {number}: not understood: {text[:60]}")
    if open_net:
        raise ParseError(f"{path}: last net has no *END")
    for key in ("*SPEF", "*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
        if key not in header:
            problems.add(section, f"header has no {key}")
    if header.get("*DESIGN", "").strip('"') != TOP:
        problems.add(section, f"design is {header.get('*DESIGN')}")
    unit = header.get("*C_UNIT", "").split()
    if unit[1:] != ["PF"] or not re.fullmatch(r"[0-9.]+", unit[0] if unit else "") \
            or abs(float(unit[0]) - CAPACITANCE_SCALE[corner]) > 1e-9:
        problems.add(section, f"capacitance unit {' '.join(unit)}, sign-off scales this corner by "
                              f"{CAPACITANCE_SCALE[corner]} PF")
    for name, direction in port_bits(ports).items():
        if spef_ports.get(name) != {"input": "I", "output": "O"}[direction]:
            problems.add(section, f"port {name} is {spef_ports.get(name)}, the RTL has {direction}")
    if nets == 0:
        problems.add(section, "no nets")
    progress(f"{section}: {len(spef_ports)} ports, {nets} nets, each closed")


# lane timing report: both corners, four lanes, every bit on both edges
def check_lane_report(path):
    section = "lane report"
    lines = open(path).read().splitlines()
    summary = set()
    bits = {"slow": set(), "fast": set()}
    borders = 0
    heading = None
    for number, line in enumerate(lines, 1):
        if line.startswith("Bits at the ") and line.endswith(" corner"):
            heading = line.split()[3]
        if re.fullmatch(r"=+( +=+)+", line.strip()):
            borders = (borders + 1) % 3
            continue
        if borders != 2 or not line.strip():
            continue
        if heading is None:
            match = re.fullmatch(r"(slow|fast) +([0-3]) +(-?\d+\.\d{3} +){5}(met|missed)", line.strip())
            if not match:
                raise ParseError(f"line {number}: summary row not understood: {line}")
            summary.add((match.group(1), match.group(2)))
        else:
            match = re.fullmatch(r"([0-3]) +(data\[[0-7]\]|frame) +(rise|fall)( +-?\d+\.\d{3}){6}", line.strip())
            if not match or heading not in bits:
                raise ParseError(f"line {number}: bit row not understood: {line}")
            bits[heading].add(match.groups()[:3])
    expected_summary = {(corner, str(lane)) for corner in ("slow", "fast") for lane in range(4)}
    for corner, lane in sorted(expected_summary - summary):
        problems.add(section, f"no summary row for lane {lane} at the {corner} corner")
    expected_bits = {(str(lane), bit, edge) for lane in range(4)
                     for bit in [f"data[{index}]" for index in range(8)] + ["frame"] for edge in ("rise", "fall")}
    for corner in bits:
        missing = expected_bits - bits[corner]
        if missing:
            problems.add(section, f"{len(missing)} bit rows missing at the {corner} corner, such as {sorted(missing)[0]}")
    missed = [line for line in lines if line.rstrip().endswith("missed")]
    progress(f"{section}: {len(summary)} summary rows, {sum(len(rows) for rows in bits.values())} bit rows"
             + (f", {len(missed)} lanes record a missed target" if missed else ""))


def guarded(section, work):
    try:
        return work()
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        problems.add(section, f"cannot be read: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of graupel_seq.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--results", required=True, help="flow results folder with 6_final.def and 6_final.odb")
    parser.add_argument("--rtl", required=True, help="RTL of the top level")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF with the cells' antenna data")
    parser.add_argument("--core-period", type=float, default=PERIODS["func"]["core_clk"],
                        help="core_clk period of the functional mode, for a faster grade")
    arguments = parser.parse_args()
    PERIODS["func"]["core_clk"] = arguments.core_period

    folder = arguments.views
    progress(f"views in {folder}, routed database in {arguments.results}")
    for view in VIEWS + [MANIFEST]:
        path = os.path.join(folder, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.add("files", f"{view} is missing or empty")
    database = os.path.join(arguments.results, "6_final.odb")
    def_path = os.path.join(arguments.results, "6_final.def")
    ports = guarded("rtl", lambda: read_rtl_ports(arguments.rtl))
    design = guarded("routed database", lambda: read_def(def_path))
    if not arguments.cell_lef:
        problems.add("antenna", "no cell LEF given")
    cells = guarded("cell LEF", lambda: read_cells(arguments.cell_lef))
    if ports:
        progress(f"rtl: {len(ports)} ports, {len(port_bits(ports))} bits")
    if design:
        progress(f"routed database: {len(design['components'])} components, {len(design['pins'])} pins")
    if not (ports and design and cells is not None and os.path.isfile(database)):
        problems.add("inputs", "the RTL, the routed database or the cell LEFs cannot be read")
        return finish()

    def view(name):
        return os.path.join(folder, name)

    mark = guarded("marks", lambda: check_marks(folder, database))
    guarded("manifest", lambda: check_manifest(folder, mark))
    guarded("gds", lambda: check_gds(view("graupel_seq.gds"), design))
    guarded("lef", lambda: check_lef(view("graupel_seq.lef"), design, ports, cells))
    for corner in CORNERS:
        guarded(f"liberty {corner}", lambda: check_liberty(view(f"graupel_seq_{corner}.lib"), corner, ports))
    instances = guarded("netlist", lambda: check_netlist(view("graupel_seq.v"), ports, design))
    for mode in MODES:
        guarded(f"sdc {mode}", lambda: check_sdc(view(f"graupel_seq_{mode}.sdc"), mode, ports, instances))
    for corner in CORNERS:
        guarded(f"spef {corner}", lambda: check_spef(view(f"graupel_seq_{corner}.spef"), corner, ports))
    guarded("lane report", lambda: check_lane_report(view("lane_timing.rst")))
    return finish()


def finish():
    if problems.items:
        print(f"FAIL check-views: {len(problems.items)} problems")
        return 1
    print("PASS check-views: every view is present, marked, listed and consistent with the routed database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
