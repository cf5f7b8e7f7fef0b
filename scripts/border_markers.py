#!/usr/bin/env python3
"""Markers of strip reports near the tile border each strip was cut around."""

import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

TILE_RULES = ("pSD.d", "pSD.d1", "pSD.e")
NEAR_UM = 2.0


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: border_markers.py REPORT.lyrdb:X ...")
    failed = False
    for argument in sys.argv[1:]:
        path, x = argument.rsplit(":", 1)
        border = float(x)
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            print(f"FAIL border-markers: {path} cannot be read ({error})")
            failed = True
            continue

        # count the tiled run's rules anywhere, and every rule near the border
        rules = collections.Counter()
        near = collections.Counter()
        for item in root.iter("item"):
            rule = item.findtext("category", "").strip("'")
            values = [value.text or "" for value in item.iter("value")]
            xs = [float(number) for number in re.findall(r"-?\d+\.?\d*", values[0] if values else "")][0::2]
            rules[rule] += 1
            if xs and min(abs(value - border) for value in xs) < NEAR_UM:
                near[rule] += 1
        tiled = {rule: rules[rule] for rule in TILE_RULES}
        print(f"border-markers: strip at {border} um: {sum(rules.values())} markers at its cut edges, "
              f"{dict(tiled)} of the tiled run's rules, {sum(near.values())} within {NEAR_UM} um of the border")
        if sum(tiled.values()) or sum(near.values()):
            failed = True
    if failed:
        print("FAIL border-markers: a marker of the tiled run came back")
        sys.exit(1)
    print("PASS border-markers: no marker of the tiled run comes back without tiles")


if __name__ == "__main__":
    main()
