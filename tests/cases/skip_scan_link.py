#!/usr/bin/env python3
"""Scan chain with one new link left out.

The first spare flop in the chain record is bypassed: the flop after it
takes its scan input from the spare's own scan input again, so the chain is
one flop shorter than the record says. Arguments: netlist, chain record,
output netlist.
"""

import re
import sys


def statement(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        start = text.find(" " + name + " (")
        if start < 0:
            sys.exit(f"skip: {name} not found in the netlist")
        start += 1
    end = text.find(";", start)
    return start, end


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: skip_scan_link.py NETLIST CHAINS OUT")
    netlist, chains, out = sys.argv[1:]

    # find the first spare flop and the flop after it
    members = {}
    with open(chains) as handle:
        next(handle)
        for line in handle:
            chain, position, name = line.rstrip("\n").split("\t")
            members.setdefault(chain, []).append(name)
    spare = follower = None
    for chain, names in members.items():
        for index, name in enumerate(names[:-1]):
            if name.startswith("spare_"):
                spare, follower = name, names[index + 1]
                break
        if spare:
            break
    if not spare:
        sys.exit("skip: no spare flop in the chain record")

    with open(netlist) as handle:
        text = handle.read()

    # take the spare's scan input net
    start, end = statement(text, spare)
    match = re.search(r"\.SCD\(([^)]*)\)", text[start:end])
    if not match:
        sys.exit(f"skip: {spare} has no SCD pin")
    scan_net = match.group(1).strip()

    # give it to the follower
    start, end = statement(text, follower)
    old = text[start:end]
    new, count = re.subn(r"\.SCD\([^)]*\)", lambda _: f".SCD({scan_net} )", old)
    if count != 1:
        sys.exit(f"skip: {follower} has no SCD pin")
    with open(out, "w") as handle:
        handle.write(text[:start] + new + text[end:])
    print(f"skip: chain {chain} bypasses {spare}; {follower} takes {scan_net} again")


if __name__ == "__main__":
    main()
