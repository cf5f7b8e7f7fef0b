#!/usr/bin/env python3
"""Check where the limit run's grants land against the end of the block's count.

The limit probe reads the scheduler inside the block and prints one line for
each event grant or idle that the limit run places next to the end of a lane's
900 us count. The run places, on every lane, one event grant in the count's
last cycle, one in the cycle before it, and one idle that is due 16 cycles
before the end and held back. This check passes only when the log ends with
BENCH PASS and holds exactly those twelve lines.
"""

import collections
import re
import sys

PROBE = re.compile(r"^limit probe: lane (\d) (.*)$")


def expected():
    lines = []
    for lane in range(4):
        lines.append((lane, "event grant issued 0 cycles before the count's end"))
        lines.append((lane, "event grant issued 1 cycles before the count's end"))
        lines.append((lane, "idle due 16 cycles before the count's end, held"))
    return collections.Counter(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: limit_probe_check.py LOG")
    try:
        with open(sys.argv[1]) as handle:
            log = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL limit-probe: cannot read the log: {error}")
        return 1
    if not any(line.startswith("limit probe: grant issue against") for line in log):
        print("FAIL limit-probe: the log shows no limit probe")
        return 1
    last = [line for line in log if not line.startswith("- ")]
    if not last or last[-1] != "BENCH PASS":
        print(f"FAIL limit-probe: the limit run did not pass ({last[-1] if last else 'empty log'})")
        return 1
    seen = collections.Counter()
    for line in log:
        match = PROBE.match(line)
        if match:
            seen[(int(match.group(1)), match.group(2))] += 1
    want = expected()
    missing = want - seen
    extra = seen - want
    for (lane, text), count in sorted(missing.items()):
        print(f"FAIL limit-probe: lane {lane}: missing '{text}' ({count})")
    for (lane, text), count in sorted(extra.items()):
        print(f"FAIL limit-probe: lane {lane}: unexpected '{text}' ({count})")
    if missing or extra:
        return 1
    print(f"limit-probe: PASS, {sum(seen.values())} placements in the cycles intended")
    return 0


if __name__ == "__main__":
    sys.exit(main())
