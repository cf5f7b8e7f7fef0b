#!/usr/bin/env python3
# Timing model with late lane 1 grants

import re
import sys

DELAY = 0.05
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")
TABLE = re.compile(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", re.S)


def later(match):
    values = NUMBER.sub(lambda number: f"{float(number.group(0)) + DELAY:.5f}", match.group(2))
    return match.group(1) + values + match.group(3)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_late_grant.py LIBERTY COPY")
    text = open(sys.argv[1]).read()
    pieces = []
    position = 0
    count = 0

    # add the delay to the clock-to-output tables of each lane 1 grant bit
    for match in re.finditer(r'pin\("lane1_grant\[\d\]"\)', text):
        depth = 0
        for end in range(text.index("{", match.start()), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        block, changed = TABLE.subn(later, text[match.start():end])
        count += changed
        pieces.append(text[position:match.start()])
        pieces.append(block)
        position = end
    pieces.append(text[position:])
    if count == 0:
        sys.exit("views_late_grant: no lane 1 grant tables found")
    open(sys.argv[2], "w").write("".join(pieces))
    print(f"views_late_grant: {count} tables of lane1_grant made {DELAY * 1000:.0f} ps later")


if __name__ == "__main__":
    main()
