#!/usr/bin/env python3
"""Markers of a KLayout report database, by rule."""

import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_markers.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL markers: {sys.argv[1]} cannot be read ({error})")
        sys.exit(1)

    # every rule of the deck is a category, with or without markers
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
    counts = collections.Counter()
    for item in root.iter("item"):
        counts[item.findtext("category", "").strip("'")] += 1
    for rule, count in sorted(counts.items()):
        print(f"markers: {rule} {count}")
    total = sum(counts.values())
    print(f"markers: {total} in {len(counts)} of {len(rules)} rules")
    if not rules:
        print("FAIL markers: the report lists no rules")
        sys.exit(1)
    if total:
        print("FAIL markers: the layout breaks the rules above")
        sys.exit(1)
    print("PASS markers: no marker")


if __name__ == "__main__":
    main()
