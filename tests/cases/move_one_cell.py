#!/usr/bin/env python3
"""Copy a layout with one standard cell moved by one placement site."""

import sys

import klayout.db as db

SITE_WIDTH_UM = 0.48


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: move_one_cell.py IN.gds OUT.gds")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cells()[0]

    # move the first placed library cell, leaving vias alone
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
            inst.transform(db.DTrans(SITE_WIDTH_UM, 0.0))
            print(f"move-one-cell: moved one {name} by {SITE_WIDTH_UM} um")
            break
    else:
        sys.exit("move-one-cell: no library cell found")
    layout.write(sys.argv[2])


if __name__ == "__main__":
    main()
