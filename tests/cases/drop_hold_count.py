#!/usr/bin/env python3
"""Copy an ECO log without the hold buffer count of its functional repair"""

import re
import sys

source_path, out_path = sys.argv[1], sys.argv[2]
with open(source_path, encoding="utf-8") as source:
    lines = source.readlines()
counts = [number for number, line in enumerate(lines) if re.search(r"Inserted \d+ hold buffers", line)]
if len(counts) < 2:
    sys.exit(f"{source_path} has {len(counts)} hold buffer counts, 2 expected")
del lines[counts[0]]
with open(out_path, "w", encoding="utf-8") as out:
    out.writelines(lines)
print(f"drop-hold-count: wrote {out_path} without line {counts[0] + 1}")
