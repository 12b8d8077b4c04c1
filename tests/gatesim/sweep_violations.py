#!/usr/bin/env python3
"""Judges the timing checks of a sweep of short loss flags on the netlist with delays.

Violations before the block reset's release are counted, not judged. Accepted are any check at
the capture flops, whose set pins take the flag and whose data pins follow the synchronized
loss, but a pulse-width check after a flag as wide as the specification's floor or wider: such a
flag must reach the set pins at their minimum pulse width; setup and hold at a synchronizer's
first stage; recovery, removal and pulse width at the stages of a reset synchronizer, whose reset
pins take the captured loss; and the checks that a link reset's assertion breaks
(reset_assertion.py). Setup or hold at a reset synchronizer's second stage means a runt reset
and fails. The simulator's report names no pin, so a pulse-width check at those flops is taken
as one at their set or reset pin: the bench's clocks have no short pulses.

A link settings transfer's copy of its link reset (u_destination_reset_sync) is judged apart.
The link reset clears its first stage and is also that stage's data, so data pin and clear change
together, within a fraction of a nanosecond, at any point of the config cycle. Accepted there are
recovery and removal at the first stage at any time, setup and hold at the first stage within
GUARD_EDGE_PS of an edge of its clear, and setup and hold at the second stage within
GUARD_FALL_PS after the first stage's clear asserted, as its input falls then. The bench gives
each edge of the clear, taken at the pin. Whatever the first stage takes at such an edge, the
clear overrides or the second stage resolves; whatever the second stage takes as the clear
asserts, it takes 0 at the next config edge, and the bench checks that no start so let through
reaches the link's first load. Any other check there fails: setup and hold at the first stage
away from its clear's edges, which a plain synchronizer of the link reset shows (the clear of
release 2.0's takes only the config reset), and a pulse width at the clear, which would be a
runt link reset.
"""

import argparse
import bisect
import re
import sys
from collections import Counter

from reset_assertion import LossWindows, read_clocks

CAPTURE = re.compile(r"^u_loss_capture_[ab]\.")
FIRST_STAGE = re.compile(r"sync[a-z0-9_]*(\[[0-9]+\])?\.(u_sync\.)?stage\[0\]\$")
RESET_STAGE = re.compile(r"reset_sync[a-z0-9_]*\.u_sync\.stage\[[0-9]+\]\$")
LINK_GUARD = re.compile(r"^u_register_file\.u_link_([ab])_settings\.u_destination_reset_sync\.stage\[([0-9]+)\]\$")
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
RESET_CHECKS = {"$recovery", "$removal", "$recrem", "$width"}
RELEASE_CHECKS = {"$recovery", "$removal", "$recrem"}
FLAG = re.compile(r"^flag ([AB]) \d+ at ([0-9.]+) ns: width ([0-9.]+) ns")
GUARD_PULSE = re.compile(r"^flag ([AB]) \d+ at .*, guard clear (?:([0-9.]+) to ([0-9.]+) ns|from ([0-9.]+) ns in)")
GUARD_RELEASE = re.compile(r"^FLAG SWEEP link ([AB]) guard clear released at ([0-9.]+) ns")
# how far a check at a guard's first stage may lie from an edge of its clear, and one at its
# second stage after the clear's assertion
GUARD_EDGE_PS = 1000
GUARD_FALL_PS = 2000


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
    guard_edges = {"A": [], "B": []}
    guard_falls = {"A": [], "B": []}
    with open(args.log) as log:
        for line in log:
            found = FLAG.match(line)
            if found:
                rise = round(float(found.group(2)) * 1000)
                rises[found.group(1)].append(rise)
                widths[found.group(1)][rise] = float(found.group(3))
            found = GUARD_PULSE.match(line)
            if found:
                fall = found.group(2) or found.group(4)
                guard_falls[found.group(1)].append(round(float(fall) * 1000))
                guard_edges[found.group(1)].append(round(float(fall) * 1000))
                if found.group(3):
                    guard_edges[found.group(1)].append(round(float(found.group(3)) * 1000))
            found = GUARD_RELEASE.match(line)
            if found:
                guard_edges[found.group(1)].append(round(float(found.group(2)) * 1000))
    for times in list(guard_edges.values()) + list(guard_falls.values()):
        times.sort()
    if not rises["A"] or not rises["B"]:
        sys.exit(f"{args.log}: no flag of each link")
    windows = LossWindows(rises)

    def near_edge(link, time):
        """Whether an edge of the link's guard clear lies within GUARD_EDGE_PS of time."""
        index = bisect.bisect_left(guard_edges[link], time - GUARD_EDGE_PS)
        return index < len(guard_edges[link]) and guard_edges[link][index] <= time + GUARD_EDGE_PS

    def after_fall(link, time):
        """Whether the link's guard clear asserted at most GUARD_FALL_PS before time."""
        index = bisect.bisect_right(guard_falls[link], time) - 1
        return index >= 0 and time - guard_falls[link][index] <= GUARD_FALL_PS

    def wide_flag(instance, time):
        """Whether the latest flag of the capture flop's link was at least the floor wide."""
        link = instance[len("u_loss_capture_")].upper()
        since = windows.after_rise(link, time)
        return since is not None and widths[link][time - since] >= args.floor - 1e-6

    early = 0
    accepted = Counter()
    assertion = Counter()
    guard_assertion = Counter()
    guard_edge = Counter()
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
            elif LINK_GUARD.search(instance):
                guard = LINK_GUARD.search(instance)
                link = guard.group(1).upper()
                if guard.group(2) == "0" and check in RELEASE_CHECKS:
                    accepted[key] += 1
                elif guard.group(2) == "0" and check in DATA_CHECKS and near_edge(link, time):
                    guard_edge[key] += 1
                elif guard.group(2) == "1" and check in DATA_CHECKS and after_fall(link, time):
                    guard_assertion[key] += 1
                else:
                    rejected[key] += 1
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
    print(f"timing checks: {sum(guard_edge.values())} data checks at the first stage of a link settings guard within "
          f"{GUARD_EDGE_PS / 1000:.1f} ns of an edge of its clear, accepted")
    print(f"timing checks: {sum(guard_assertion.values())} data checks at the second stage of a link settings guard "
          f"within {GUARD_FALL_PS / 1000:.1f} ns after its first stage's clear asserted, accepted")
    for key, count in sorted(rejected.items())[:20]:
        print(f"violation: {key}, {count} times")
    print(f"timing checks: {sum(rejected.values())} violations elsewhere, at {len(rejected)} flops and checks")
    return 1 if rejected else 0


if __name__ == "__main__":
    sys.exit(main())
