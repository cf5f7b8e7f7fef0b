#!/usr/bin/env python3
"""Markers of a tiled DRC run by tile border"""

import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

NEAR = 1.0
POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: tile_markers.py REPORT.lyrdb BORDER_X...")
    report = sys.argv[1]
    borders = [float(value) for value in sys.argv[2:]]

    # read every marker's coordinates
    try:
        items = ElementTree.parse(report).getroot().find("items")
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"FAIL tile-markers: cannot read {report}: {error}")
    if items is None:
        raise SystemExit(f"FAIL tile-markers: {report} has no items section")
    near = collections.Counter()
    away = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        points = [float(x) for value in item.iter("value") for x, _ in POINT.findall(value.text or "")]
        if not rule or not points:
            raise SystemExit(f"FAIL tile-markers: a marker of {report} has no rule or no coordinates")
        border = min(borders, key=lambda edge: min(abs(x - edge) for x in points))
        distance = min(abs(x - border) for x in points)
        if distance <= NEAR:
            near[(rule, border)] += 1
        else:
            away.append((rule, min(points), distance))

    # report by rule and border
    for (rule, border), count in sorted(near.items()):
        print(f"tile-markers: {rule}: {count} within {NEAR} um of the border at {border} um")
    for rule, x, distance in away[:20]:
        print(f"tile-markers: {rule}: marker at x = {x} um, {distance:.1f} um from the nearest border")
    if away:
        raise SystemExit(f"FAIL tile-markers: {len(away)} of {len(away) + sum(near.values())} markers "
                         f"lie away from the tile borders")
    print(f"PASS tile-markers: all {sum(near.values())} markers lie within {NEAR} um of a tile border")


if __name__ == "__main__":
    main()
