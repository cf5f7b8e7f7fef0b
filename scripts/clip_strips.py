#!/usr/bin/env python3
"""Cut strips of a layout around given x positions, full height."""

import sys

import klayout.db as db

STRIP_HALF_WIDTH_UM = 20.0


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clip_strips.py IN.gds OUT_PREFIX X1,X2,...")
    source, prefix = sys.argv[1], sys.argv[2]
    positions = [float(value) for value in sys.argv[3].split(",")]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    height = top.bbox().top

    # one clipped copy of the hierarchy for each strip
    for x in positions:
        box = db.Box(int((x - STRIP_HALF_WIDTH_UM) / layout.dbu), 0,
                     int((x + STRIP_HALF_WIDTH_UM) / layout.dbu), height)
        strip = layout.cell(layout.clip(top.cell_index(), box))
        strip.name = f"strip_{int(x)}"
        options = db.SaveLayoutOptions()
        options.add_cell(strip.cell_index())
        path = f"{prefix}_{int(x)}.gds"
        layout.write(path, options)
        print(f"clip-strips: wrote {path}", flush=True)


if __name__ == "__main__":
    main()
