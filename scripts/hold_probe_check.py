#!/usr/bin/env python3
"""Check the longhold run, made with the hold probe built into the bench.

The run's holdbackdate case pauses a lane until its die has passed its limit
100 times in the pause, lets the die send a request in the hold that follows
the end of the block's count, and sets the early count that the block starts
after the next idle against the die's limit (interface, section "The 900 us
limit"). Its lostlimit case passes 300 limits in a pause and then sends a
request just before the die's next limit, which must get no event grant. This
check passes only when the log shows the probe, ends with BENCH PASS, holds
exactly one line that gives the early count's end before the die's limit and
exactly one line that ends the lostlimit case.
"""

import re
import sys

PROBE = "hold probe: ticks left in each count of the scheduler when a request starts it"
RESULT = re.compile(r"holdbackdate: lane (\d)'s early count ends (-?\d+) ticks before the die's limit")
LOST = re.compile(r"pauselimit, 300 limits in the pause: lane \d's request at \d+ ns, die limit at \d+ ns "
                  r"with the event, no event grant after it")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_probe_check.py LOG")
    try:
        with open(sys.argv[1]) as handle:
            log = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL hold-probe: cannot read the log: {error}")
        return 1
    if not any(line.startswith(PROBE) for line in log):
        print("FAIL hold-probe: the log shows no hold probe")
        return 1
    last = [line for line in log if not line.startswith("- ")]
    if not last or last[-1] != "BENCH PASS":
        failures = [line for line in log if "FAIL" in line]
        for line in failures[:5]:
            print(f"hold-probe: {line}")
        print(f"FAIL hold-probe: the longhold run did not pass ({last[-1] if last else 'empty log'})")
        return 1
    results = [RESULT.search(line) for line in log]
    results = [match for match in results if match]
    if len(results) != 1:
        print(f"FAIL hold-probe: {len(results)} lines give the early count's end, expected one")
        return 1
    ticks = int(results[0].group(2))
    if ticks <= 0:
        print(f"FAIL hold-probe: the early count ends {ticks} ticks before the die's limit")
        return 1
    lost = [line for line in log if LOST.search(line)]
    if len(lost) != 1:
        print(f"FAIL hold-probe: {len(lost)} lines end the case with 300 limits in a pause, expected one")
        return 1
    print(f"hold-probe: PASS, lane {results[0].group(1)}'s early count ends {ticks} ticks before the die's limit, "
          "and no event grant after the die's limit after 300 limits in a pause")
    return 0


if __name__ == "__main__":
    sys.exit(main())
