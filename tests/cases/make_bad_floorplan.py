#!/usr/bin/env python3
"""Bad floorplan for the floorplan check: a placed DEF with three faults.

Usage: make_bad_floorplan.py PLACED.def BAD.def

The copy turns the first SRAM by 90 degrees, moves the first standard cell
into the middle of the TSV keep-out and moves lane2_clk from the north edge
to the west edge. The floorplan check must fail on each of these.
"""
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

x0, y0, x1, y1 = map(int, re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
keepout_x = x0 + int(0.675 * (x1 - x0))
keepout_y = y1 - int(0.10 * (y1 - y0))

# turn the first SRAM
text, count = re.subn(r"(- \S+ RM_IHPSG13_\S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\S+)", r"\1E", text, count=1)
assert count == 1, "no SRAM found"
print("bad floorplan: one SRAM turned to R90")

# move the first standard cell into the keep-out
text, count = re.subn(r"(- \S+ sg13g2_\S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )-?\d+ -?\d+( \))",
                      rf"\g<1>{keepout_x} {keepout_y}\g<2>", text, count=1)
assert count == 1, "no placed cell found"
print("bad floorplan: one cell moved into the keep-out")

# move lane2_clk to the west edge
pattern = r"(- lane2_clk \+ NET lane2_clk[^;]*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\S+"
text, count = re.subn(pattern, rf"\g<1>{x0} {(y0 + y1) // 2}\g<2>E", text, count=1, flags=re.S)
assert count == 1, "no lane2_clk pin found"
print("bad floorplan: lane2_clk moved to the west edge")

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
open(target, "w").write(text)
