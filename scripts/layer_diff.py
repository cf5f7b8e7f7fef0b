#!/usr/bin/env python3
"""Layers whose shapes differ between two layouts of one block."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers that a metal-only revision may change, by base name
METAL_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def layer_names(properties):
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    return names


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL layer-diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--properties", required=True, help="the kit's layer properties file")
    parser.add_argument("--out", required=True, help="table of every layer, tab separated")
    options = parser.parse_args()

    for path in (options.before, options.after, options.properties):
        if not os.path.isfile(path):
            sys.exit(f"FAIL layer-diff: {path} is missing")
    names = layer_names(options.properties)

    # read both layouts
    print(f"layer-diff: reading {options.before}", flush=True)
    before, before_top = read_top(options.before)
    print(f"layer-diff: reading {options.after}", flush=True)
    after, after_top = read_top(options.after)
    if before_top.name != after_top.name:
        sys.exit(f"FAIL layer-diff: top cells {before_top.name} and {after_top.name} differ")

    # The layouts place the same library cells, so compare them as a
    # hierarchy: each cell's own shapes layer by layer, and the top's list of
    # placed cells. A moved or swapped cell shows in the list, and a changed
    # wire in the top's own shapes.
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    def own_region(layout, cell, layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(cell.shapes(index))

    # Vias are placed as cells of their own, with shapes on metal and via
    # layers only; their placements belong to those layers.
    def cell_layers(layout, cell):
        found = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        return found

    def placements(layout, top):
        placed = {}
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            placed.setdefault(cell.name, set()).add(str(inst.dcplx_trans))
        return placed

    placed_before = placements(before, before_top)
    placed_after = placements(after, after_top)
    moved = 0
    via_layers = set()
    for name in set(placed_before) | set(placed_after):
        changes = len(placed_before.get(name, set()) ^ placed_after.get(name, set()))
        if changes == 0:
            continue
        layout = before if name in placed_before else after
        layers = cell_layers(layout, layout.cell(name))
        if all(names.get(key, "").split(".")[0] in METAL_LAYERS for key in layers):
            via_layers |= layers
        else:
            moved += changes
            print(f"layer-diff: placements of {name} differ ({changes})", flush=True)
    print(f"layer-diff: {sum(map(len, placed_before.values()))} and {sum(map(len, placed_after.values()))} "
          f"placed cells and vias, {moved} cell placements differ", flush=True)

    cell_names = sorted({before.cell(index).name for index in before_top.called_cells()} |
                        {after.cell(index).name for index in after_top.called_cells()})
    changed_cells = {}
    for name in cell_names:
        cell_before = before.cell(name)
        cell_after = after.cell(name)
        if cell_before is None or cell_after is None:
            changed_cells[name] = "missing in one layout"
            continue
        for layer, datatype in keys:
            if not (own_region(before, cell_before, layer, datatype) ^
                    own_region(after, cell_after, layer, datatype)).is_empty():
                changed_cells.setdefault(name, []).append(f"{layer}/{datatype}")
    print(f"layer-diff: {len(cell_names)} library cells compared, {len(changed_cells)} differ", flush=True)

    rows = []
    changed_base = []
    if moved or changed_cells:
        changed_base.append("placed cells")
    for layer, datatype in sorted(keys):
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        regions = [own_region(before, before_top, layer, datatype), own_region(after, after_top, layer, datatype)]
        texts_before = before_top.shapes(before.find_layer(layer, datatype)).size() \
            if before.find_layer(layer, datatype) is not None else 0
        texts_after = after_top.shapes(after.find_layer(layer, datatype)).size() \
            if after.find_layer(layer, datatype) is not None else 0
        difference = (regions[0] ^ regions[1]).merged().area() / 1e6
        shapes = [texts_before, texts_after]
        in_cells = [cell for cell, layers in changed_cells.items()
                    if isinstance(layers, list) and f"{layer}/{datatype}" in layers]
        differs = difference > 0 or shapes[0] != shapes[1] or bool(in_cells) or (layer, datatype) in via_layers
        base = name.split(".")[0] not in METAL_LAYERS
        rows.append((name, f"{layer}/{datatype}", shapes[0], shapes[1], difference, differs, base))
        if differs and base:
            changed_base.append(name)
        print(f"layer-diff: {name:24s} {layer}/{datatype:<4d} {shapes[0]:>9d} {shapes[1]:>9d} "
              f"xor {difference:12.3f} um2{'  differs' if differs else ''}", flush=True)

    with open(options.out, "w") as table:
        table.write("layer\tnumber\tshapes_before\tshapes_after\txor_um2\tdiffers\tbase\n")
        for name, number, shapes_before, shapes_after, difference, differs, base in rows:
            table.write(f"{name}\t{number}\t{shapes_before}\t{shapes_after}\t{difference:.3f}\t"
                        f"{int(differs)}\t{int(base)}\n")

    differing = [row[0] for row in rows if row[5]]
    print(f"layer-diff: {len(differing)} of {len(rows)} layers differ: {' '.join(differing) or 'none'}")
    if changed_base:
        print(f"FAIL layer-diff: base layers changed: {' '.join(changed_base)}")
        sys.exit(1)
    print("PASS layer-diff: only metal and via layers differ")


if __name__ == "__main__":
    main()
