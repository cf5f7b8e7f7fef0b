#!/usr/bin/env python3
"""Copy an activity file with a stray line among its settings"""

import sys

source_path, out_path = sys.argv[1], sys.argv[2]
with open(source_path, encoding="utf-8") as source:
    lines = source.readlines()
if len(lines) < 200:
    sys.exit(f"{source_path} is too short to be an activity file")
lines.insert(100, "set_power_activity -global -activity 0.1\n")
with open(out_path, "w", encoding="utf-8") as out:
    out.writelines(lines)
print(f"activity-stray-line: wrote {out_path} with a stray line at line 101")
