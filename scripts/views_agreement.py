#!/usr/bin/env python3
"""Hand-off views against sign-off's slack"""

import argparse
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = {"setup": "max", "hold": "min"}


def fail(message):
    print(f"FAIL views-agreement: {message}")
    sys.exit(1)


def read_views(path):
    """Class and worst slack of each endpoint, over its path groups."""
    if not path.is_file():
        fail(f"missing listing {path}")
    endpoints = {}
    with path.open() as listing:
        header = listing.readline().rstrip("\n")
        if header != "class\tslack_ns\tstart\tend":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            kind, slack, _, end = fields
            if end not in endpoints or float(slack) < endpoints[end][1]:
                endpoints[end] = (kind, float(slack))
    if not endpoints:
        fail(f"{path}: no endpoints")
    return endpoints


def read_signoff(path, bound):
    """Worst slack of each endpoint from sign-off's timing facts."""
    if not path.is_file():
        fail(f"missing sign-off timing facts {path}")
    endpoints = {}
    with path.open() as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if fields[1] != bound:
                continue
            end, slack = fields[5], float(fields[4])
            endpoints[end] = min(slack, endpoints.get(end, slack))
    if not endpoints:
        fail(f"{path}: no {bound} slack")
    return endpoints


def compare(views, signoff, label, limit, table, summary):
    """Add one class table for a mode, corner and check; return the worst difference."""
    missing = sorted(set(signoff) - set(views))
    extra = sorted(set(views) - set(signoff))
    if missing:
        fail(f"{label}: {len(missing)} of sign-off's endpoints are not in the views' timing, "
             f"such as {missing[0]}")
    classes = {}
    for end in signoff:
        kind, slack = views[end]
        classes.setdefault(kind, []).append((slack - signoff[end], slack, signoff[end], end))
    worst_difference = None
    every = [(views[end][1] - signoff[end], end) for end in signoff]
    summary.append([label, len(signoff), min(signoff.values()), min(views[end][1] for end in signoff),
                    statistics.median(row[0] for row in every), max(every)[0], max(every)[1]])
    for kind in sorted(classes, key=lambda name: min(row[2] for row in classes[name])):
        rows = classes[kind]
        largest = max(rows)
        table.append([label, kind, len(rows), min(row[2] for row in rows), min(row[1] for row in rows),
                      statistics.median(row[0] for row in rows), largest[0], largest[3]])
        if worst_difference is None or largest[0] > worst_difference[0]:
            worst_difference = (largest[0], largest[3], kind)
    over = sum(1 for rows in classes.values() for row in rows if row[0] > limit)
    print(f"views-agreement: {label}: {len(signoff)} endpoints, {len(extra)} only in the views' timing, "
          f"largest difference {worst_difference[0] * 1000:+.1f} ps at {worst_difference[1]} "
          f"({worst_difference[2]}), {over} beyond {limit * 1000:.0f} ps")
    return worst_difference, over


def write_summary(path, rows):
    """One row for each mode, corner and check, as a simple table."""
    header = ["Mode, corner, check", "Endpoints", "Sign-off worst, ns", "Views worst, ns",
              "Median difference, ps", "Largest difference, ps", "At"]
    cells = [header] + [[row[0], f"{row[1]:,}", f"{row[2]:.3f}", f"{row[3]:.3f}", f"{round(row[4] * 1000, 1) + 0.0:+.1f}",
                         f"{row[5] * 1000:+.1f}", f"``{row[6]}``"] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells[1:]]
    lines.append(border)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder of MODE_CORNER listings")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's timing folder")
    parser.add_argument("--modes", nargs="+", default=["func", "scan"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--limit", type=float, default=0.05, help="largest optimistic difference, ns")
    parser.add_argument("--out", type=Path, help="table of the classes")
    parser.add_argument("--summary", type=Path, help="table of each mode, corner and check, in reStructuredText")
    arguments = parser.parse_args()

    table = []
    summary = []
    beyond = 0
    worst = None
    for mode in arguments.modes:
        for corner in arguments.corners:
            if corner not in CORNERS:
                fail(f"unknown corner {corner}")
            facts = arguments.signoff / mode / CORNERS[corner] / "sta.tsv"
            for check, bound in CHECKS.items():
                label = f"{mode} {corner} {check}"
                print(f"views-agreement: reading {label}")
                views = read_views(arguments.views / f"{mode}_{corner}" / f"{check}_endpoints.tsv")
                difference, over = compare(views, read_signoff(facts, bound), label, arguments.limit, table, summary)
                beyond += over
                if worst is None or difference[0] > worst[0]:
                    worst = difference + (label,)

    if arguments.out:
        with arguments.out.open("w") as out:
            out.write("mode_corner_check\tclass\tendpoints\tsignoff_worst_ns\tviews_worst_ns\t"
                      "median_difference_ns\tlargest_difference_ns\tat\n")
            for row in table:
                out.write("\t".join([row[0], row[1], str(row[2])] + [f"{value:.4f}" for value in row[3:7]]
                                    + [row[7]]) + "\n")
        print(f"views-agreement: wrote {arguments.out}")

    if arguments.summary:
        write_summary(arguments.summary, summary)
        print(f"views-agreement: wrote {arguments.summary}")

    summary = f"largest {worst[0] * 1000:+.1f} ps at {worst[1]} ({worst[3]}, {worst[2]})"
    if beyond:
        fail(f"{beyond} endpoints read more than {arguments.limit * 1000:.0f} ps better than sign-off; {summary}")
    print(f"PASS views-agreement: no endpoint reads more than {arguments.limit * 1000:.0f} ps better than "
          f"sign-off; {summary}")


if __name__ == "__main__":
    main()
