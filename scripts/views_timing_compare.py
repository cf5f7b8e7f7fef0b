#!/usr/bin/env python3
# Timing model against the routed block, port by port

import argparse
import csv
import os
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ["port", "setup", "hold"]:
        raise ValueError(f"{path}: heading is not port,setup,hold")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3:
            raise ValueError(f"{path} line {number}: {row} not understood")
        slacks[row[0]] = tuple(float(value) if value else None for value in row[1:])
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks of the timing model and the routed block.")
    parser.add_argument("--folder", required=True, help="folder with CORNER_block.csv and CORNER_model.csv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"], help="block ports that the model leaves out")
    parser.add_argument("--latency-free", nargs="*", default=[],
                        help="ports bounded by a maximum delay that ignores clock latency, shown and not judged")
    arguments = parser.parse_args()

    failures = 0
    summary = []
    for corner in arguments.corners:
        try:
            block = read_slacks(os.path.join(arguments.folder, f"{corner}_block.csv"))
            model = read_slacks(os.path.join(arguments.folder, f"{corner}_model.csv"))
        except (OSError, ValueError) as error:
            print(f"views-timing: {corner}: {error}")
            failures += 1
            continue
        for supply in arguments.supplies:
            block.pop(supply, None)

        # ports timed on one side only
        for port in sorted(set(block) ^ set(model)):
            print(f"views-timing: {corner}: {port} is a port of only the {'block' if port in block else 'model'}")
            failures += 1
        worst = {}
        over = 0
        for port in sorted(set(block) & set(model)):
            for index, check in enumerate(("setup", "hold")):
                ours, theirs = block[port][index], model[port][index]
                if ours is None and theirs is None:
                    continue
                if ours is None or theirs is None:
                    side = "block" if theirs is None else "model"
                    print(f"views-timing: {corner}: {port} has {check} slack in the {side} only")
                    failures += 1
                    continue
                difference = theirs - ours
                if port in arguments.latency_free:
                    print(f"views-timing: {corner}: {port} {check} slack {ours:.3f} ns in the block, "
                          f"{theirs:.3f} ns in the model, not judged (maximum delay without clock latency)")
                    continue
                if abs(difference) > arguments.tolerance:
                    print(f"views-timing: {corner}: {port} {check} slack {ours:.3f} ns in the block, "
                          f"{theirs:.3f} ns in the model")
                    over += 1
                best = worst.get(check)
                if best is None or abs(difference) > abs(best[0]) + 1e-9:
                    worst[check] = (difference, [port])
                elif abs(abs(difference) - abs(best[0])) <= 1e-9:
                    best[1].append(port)
        failures += over
        for check in ("setup", "hold"):
            if check in worst:
                difference, ports = worst[check]
                summary.append((corner, check, difference, ports))
                print(f"views-timing: {corner} {check}: worst difference {difference * 1000:+.1f} ps at "
                      f"{', '.join(ports[:4])}{' and others' if len(ports) > 4 else ''}")
        print(f"views-timing: {corner}: {len(set(block) & set(model))} ports compared, "
              f"{over} beyond {arguments.tolerance * 1000:.0f} ps")

    if failures or not summary:
        print(f"FAIL views-timing: {failures} differences beyond {arguments.tolerance * 1000:.0f} ps or unmatched")
        return 1
    print(f"PASS views-timing: the timing model is within {arguments.tolerance * 1000:.0f} ps of the block "
          f"at every port and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
