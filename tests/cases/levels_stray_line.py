#!/usr/bin/env python3
"""Copy an activity file with a clock port's setting cut short"""

import re
import sys

source_path, out_path = sys.argv[1], sys.argv[2]
with open(source_path, encoding="utf-8") as source:
    lines = source.readlines()

# find the port setting of core_clk
for number, line in enumerate(lines):
    if line.startswith('set "::so::activity(core_clk)" {'):
        break
else:
    sys.exit(f"{source_path} sets no activity for core_clk")

# Add a copy without the share of time high. It reads like a setting, so
# a reader that takes the first field alone would pass it.
stray = re.sub(r"\{(\S+) \S+\}", r"{\1}", line)
lines.insert(number + 1, stray)
with open(out_path, "w", encoding="utf-8") as out:
    out.writelines(lines)
print(f"levels-stray-line: wrote {out_path} with a cut setting at line {number + 2}")
