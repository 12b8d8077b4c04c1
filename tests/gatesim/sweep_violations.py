#!/usr/bin/env python3
"""Judges the timing checks of a sweep of short loss flags on the netlist with delays.

Violations before the block reset's release are counted, not judged. Accepted are any check at
the capture flops, whose set pins take the flag and whose data pins follow the synchronized
loss, but a pulse-width check after a flag as wide as the specification's floor or wider: such a
flag must reach the set pins at their minimum pulse width; setup and hold at a synchronizer's first stage (the config side's copies of the link
resets among them); recovery, removal and pulse width at the stages of a reset synchronizer,
whose reset pins take the captured loss; and the checks that a link reset's assertion breaks
(reset_assertion.py). Setup or hold at a reset synchronizer's second stage means a runt reset
and fails. The simulator's report names no pin, so a pulse-width check at those flops is taken
as one at their set or reset pin: the bench's clocks have no short pulses.
"""

import argparse
import re
import sys
from collections import Counter

from reset_assertion import LossWindows, read_clocks

CAPTURE = re.compile(r"^u_loss_capture_[ab]\.")
FIRST_STAGE = re.compile(r"sync[a-z0-9_]*(\[[0-9]+\])?\.(u_sync\.)?stage\[0\]\$")
RESET_STAGE = re.compile(r"reset_sync[a-z0-9_]*\.(u_sync\.)?stage\[[0-9]+\]\$")
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
RESET_CHECKS = {"$recovery", "$removal", "$recrem", "$width"}
FLAG = re.compile(r"^flag ([AB]) \d+ at ([0-9.]+) ns: width ([0-9.]+) ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="instance, check and time in ps per line")
    parser.add_argument("--log", required=True, help="the sweep's log, with a line for each flag")
    parser.add_argument("--release", type=int, required=True, help="the block reset's release in ps")
    parser.add_argument("--clocks", nargs="+", required=True, help="the layout's lists of registers and clock gates")
    parser.add_argument("--floor", type=float, required=True, help="the specification's narrowest flag at this corner, ns")
    args = parser.parse_args()

    clocks = read_clocks(*args.clocks)
    rises = {"A": [], "B": []}
    widths = {"A": {}, "B": {}}
    with open(args.log) as log:
        for line in log:
            found = FLAG.match(line)
            if found:
                rise = round(float(found.group(2)) * 1000)
                rises[found.group(1)].append(rise)
                widths[found.group(1)][rise] = float(found.group(3))
    if not rises["A"] or not rises["B"]:
        sys.exit(f"{args.log}: no flag of each link")
    windows = LossWindows(rises)

    def wide_flag(instance, time):
        """Whether the latest flag of the capture flop's link was at least the floor wide."""
        link = instance[len("u_loss_capture_")].upper()
        since = windows.after_rise(link, time)
        return since is not None and widths[link][time - since] >= args.floor - 1e-6

    early = 0
    accepted = Counter()
    assertion = Counter()
    rejected = Counter()
    with open(args.violations) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 3 or ".dut." not in fields[0] or not fields[2].isdigit():
                sys.exit(f"{args.violations}:{number}: not read: {line.rstrip()}")
            instance = fields[0].split(".dut.", 1)[1]
            check = fields[1]
            time = int(fields[2])
            key = f"{check} at {instance}"
            if time < args.release:
                early += 1
            elif CAPTURE.search(instance) and check == "$width" and wide_flag(instance, time):
                rejected[key] += 1
            elif CAPTURE.search(instance):
                accepted[key] += 1
            elif check in DATA_CHECKS and FIRST_STAGE.search(instance):
                accepted[key] += 1
            elif check in RESET_CHECKS and RESET_STAGE.search(instance):
                accepted[key] += 1
            elif windows.at_assertion(instance, check, time, clocks):
                assertion[key] += 1
            else:
                rejected[key] += 1

    print(f"timing checks: {early} violations before the block reset release, not judged")
    for key, count in sorted(accepted.items()):
        print(f"accepted: {key}, {count} times")
    print(f"timing checks: {sum(assertion.values())} violations at {len(assertion)} registers and clock gates "
          f"of a link clock within one link period of that link's flag, accepted as the reset's assertion")
    for key, count in sorted(rejected.items())[:20]:
        print(f"violation: {key}, {count} times")
    print(f"timing checks: {sum(rejected.values())} violations elsewhere, at {len(rejected)} flops and checks")
    return 1 if rejected else 0


if __name__ == "__main__":
    sys.exit(main())
