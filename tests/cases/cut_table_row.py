#!/usr/bin/env python3
"""Cut the last field off one row of a table"""

import sys

path, row = sys.argv[1], int(sys.argv[2])
with open(path, encoding="utf-8") as source:
    lines = source.readlines()
if not 0 < row < len(lines):
    sys.exit(f"{path} has no row {row}")
fields = lines[row].rstrip("\n").split("\t")
lines[row] = "\t".join(fields[:-1]) + "\n"
with open(path, "w", encoding="utf-8") as out:
    out.writelines(lines)
print(f"cut-row: row {row} of {path} now has {len(fields) - 1} fields")
