#!/usr/bin/env python3
"""Judges one restart or short-loss run on the netlist with delays: the bench, the pixel-side flops and the timing checks."""

import argparse
import bisect
import re
import sys
from collections import Counter

from reset_assertion import LossWindows, read_clocks

RESTARTS = 10
REALIGN_LIMIT_FRAMES = 2.0

# short_loss: ten flags a link on the standby and three on the shown input, a
# realignment after each flag or pair of flags (at least seven of the ten on
# the standby), and the failover of each flag on the shown input
FLAGS_PER_LINK = 13
REALIGNS_PER_LINK = 10
FAILOVERS_PER_LINK = 3

# A synchronizer's first stage samples a signal of another clock, or an
# asynchronous port, so its setup and hold are broken by design. The stages of
# a reset synchronizer all take the raw reset, whose release is asynchronous,
# and so do the loss capture flops, which the raw loss flag sets. The checks
# that a link reset's assertion breaks are accepted as reset_assertion.py
# gives. Any other violation fails the run.
FIRST_STAGE = re.compile(r"\w*sync\w*(\[\d+\])?\.(u_sync\.)?stage\[0\]\$")
RESET_STAGE = re.compile(r"\w*reset_sync\w*\.(u_sync\.)?stage\[\d+\]\$|\w*loss_capture\w*\.held_(rise|fall)\$")
# A reset synchronizer's stages take a constant 1, so a data check there is a fault. A
# sync_cell that carries a domain's reset level as data (u_destination_reset_sync of a settings
# transfer) is an ordinary synchronizer.
RESET_SYNCHRONIZER = re.compile(r"reset_sync\w*\.u_sync\.stage\[\d+\]\$")
# The lock-up latch ahead of a falling-edge capture flop is open while the pixel clock is low and
# takes the rising-edge capture flop's output, which the raw flag sets. Its output reaches only
# the scan input of the falling-edge flop, and the flag is gated off in test mode, so its data
# checks are unread. They are accepted only within one pixel clock after an edge of that link's
# flag: the latch's input changes asynchronously only while the flag acts on the capture flops.
LOCKUP = re.compile(r"\w*loss_capture_([ab])\.held_fall\$\w*_lockup$")
LOCKUP_WINDOW_PS = 12987
# A link settings transfer's guard (u_destination_reset_sync) runs on the config clock, and the
# link reset clears its first stage, so the second stage's input falls at any point of the config
# cycle as the link reset asserts. Whatever the second stage takes then, it takes 0 at the next
# config edge, and the benches check that no start so let through reaches the link's first load.
# Its data checks are accepted only within GUARD_WINDOW_PS after a rise of that link's flag: at
# ss the clear reaches the guard 4.8 to 5.6 ns after the flag in the short-flag sweep of release
# 2.2, and the sweep's judge accepts the second stage's checks up to 2.0 ns after the clear.
GUARD_SECOND = re.compile(r"^u_register_file\.u_link_([ab])_settings\.u_destination_reset_sync\.stage\[1\]\$")
GUARD_WINDOW_PS = 8000
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
RESET_CHECKS = {"$recovery", "$removal", "$recrem"}

TEST = re.compile(r"^dprx_tb (\w+) seed (\d+)$")
RESTART = re.compile(r"^restart (\d+) of link ([AB]): eligible after ([0-9.]+) frames$")
FLAG = re.compile(r"^short_loss: flag (\d+) of link ([AB]) at ([0-9.]+) ns, ([0-9.]+) ns wide, link clock ([a-z ,]+), "
                  r"(standby|shown)$")
MSA_READS = re.compile(r"^msa_read: (\d+) reads, (\d+) torn$")
REALIGN = re.compile(r"^flag (\d+) of link ([AB]): eligible after ([0-9.]+) frames$")
FAILOVER = re.compile(r"^flag (\d+) of link ([AB]): (\d+) clocks before the decision, the next frame shows (.*)$")
LINE_40 = re.compile(r"^restart of link ([AB]) in line 40: deskew lock after ([0-9.]+) lines$")
RESULT = re.compile(r"^RESULT (\w+): (\d+) errors, (\d+) pixel clocks, (\d+) ns")
UNKNOWN = re.compile(r"([0-9.]+) ns: dut\.(\S+) is unknown")
SYNC = re.compile(r"^GATESIM sync: (\d+) sync errors, output sync (kept|lost)$")
RELEASE = re.compile(r"^GATESIM reset released at ([0-9.]+) ns$")
LOSS = re.compile(r"^GATESIM link ([AB]) lost at ([0-9.]+) ns$")
REGAINED = re.compile(r"^GATESIM link ([AB]) lock regained at ([0-9.]+) ns$")


def expected(instance, check):
    name = instance.split("/")[-1]
    if check in DATA_CHECKS:
        return bool(FIRST_STAGE.search(name)) and not RESET_SYNCHRONIZER.search(name)
    if check in RESET_CHECKS:
        return bool(RESET_STAGE.search(name))
    return False


def judge_restarts(lines):
    faults = []
    restarts = [RESTART.match(line) for line in lines if RESTART.match(line)]
    for found in restarts:
        frames = float(found.group(3))
        print(f"restart {found.group(1)} of link {found.group(2)}: eligible after {frames:.2f} frames")
        if frames > REALIGN_LIMIT_FRAMES:
            faults.append(f"restart {found.group(1)} took {frames:.2f} frames")
    if len(restarts) != RESTARTS:
        faults.append(f"{len(restarts)} restarts, not {RESTARTS}")
    else:
        print(f"worst realignment {max(float(found.group(3)) for found in restarts):.2f} frames")
    for line in lines:
        if LINE_40.match(line):
            print(line)
    return faults


def judge_msa_reads(lines):
    """msa_read: reads of the MSA registers across restarts and mode changes, none torn."""
    faults = []
    totals = [found for found in map(MSA_READS.match, lines) if found]
    for line in lines:
        if line.startswith("msa_read: link "):
            print(line)
    if len(totals) != 1:
        faults.append(f"{len(totals)} msa_read totals in the log, not one")
    else:
        reads, torn = int(totals[0].group(1)), int(totals[0].group(2))
        print(f"msa_read: {reads} reads, {torn} torn")
        if reads == 0 or torn:
            faults.append(f"{torn} torn MSA reads of {reads}")
    return faults


def judge_flags(lines):
    faults = []
    for link in "AB":
        flags = [found for found in map(FLAG.match, lines) if found and found.group(2) == link]
        realigns = [found for found in map(REALIGN.match, lines) if found and found.group(2) == link]
        failovers = [found for found in map(FAILOVER.match, lines) if found and found.group(2) == link]
        for found in flags:
            print(f"flag {found.group(1)} of link {link}: {found.group(4)} ns wide, link clock {found.group(5)}, "
                  f"{found.group(6)}")
        for found in failovers:
            print(f"flag {found.group(1)} of link {link}: {found.group(3)} clocks before the decision, "
                  f"next frame shows {found.group(4)}")
        for found in realigns:
            if float(found.group(3)) > REALIGN_LIMIT_FRAMES:
                faults.append(f"flag {found.group(1)} of link {link}: eligible after {found.group(3)} frames")
        if len(flags) != FLAGS_PER_LINK:
            faults.append(f"{len(flags)} flags on link {link}, not {FLAGS_PER_LINK}")
        if len(realigns) < REALIGNS_PER_LINK:
            faults.append(f"{len(realigns)} realignments of link {link}, fewer than {REALIGNS_PER_LINK}")
        else:
            print(f"link {link}: worst realignment {max(float(found.group(3)) for found in realigns):.2f} frames")
        if len(failovers) != FAILOVERS_PER_LINK:
            faults.append(f"{len(failovers)} failovers of link {link}, not {FAILOVERS_PER_LINK}")
    for line in lines:
        if line.startswith("FIFO "):
            print(line)
    return faults


def read_violations(path):
    """Lines of instance, check and time in ps, under the bench's dut."""
    violations = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 3 or ".dut." not in fields[0] or not fields[2].isdigit():
                sys.exit(f"{path}:{number}: not read: {line.rstrip()}")
            instance = fields[0].split(".dut.", 1)[1]
            violations.append((instance, fields[1], int(fields[2])))
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--violations", required=True, help="instance, check and time in ps per line")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--clocks", nargs="+", required=True, help="the layout's lists of registers and clock gates")
    args = parser.parse_args()

    faults = []
    with open(args.log) as log:
        lines = [line.rstrip("\n") for line in log]

    if args.status != 0:
        faults.append(f"simulator exit status {args.status}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        faults.append("no BENCH PASS")
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("ERROR ") or line.startswith("GATESIM STOPPED"):
            print(line)
    if not any(line.startswith("GATESIM PASS") for line in lines):
        faults.append("no GATESIM PASS")

    # output sync
    sync = [SYNC.match(line) for line in lines if SYNC.match(line)]
    if not sync:
        faults.append("no sync figure")
    elif sync[0].group(1) != "0" or sync[0].group(2) != "kept":
        faults.append(f"{sync[0].group(1)} sync errors, output sync {sync[0].group(2)}")

    # pixel-side flops
    for line in lines:
        found = UNKNOWN.search(line)
        if found:
            print(f"unknown: dut.{found.group(2)} at {found.group(1)} ns")
            faults.append(f"dut.{found.group(2)} unknown")

    # realignment after each restart or flag
    test = [TEST.match(line) for line in lines if TEST.match(line)]
    if not test:
        faults.append("no test name in the log")
    elif test[0].group(1) == "short_loss":
        print(f"seed {test[0].group(2)}")
        faults += judge_flags(lines)
    elif test[0].group(1) == "msa_read":
        faults += judge_msa_reads(lines)
    else:
        faults += judge_restarts(lines)
    for line in lines:
        if line.startswith("GATESIM PASS") or line.startswith("GATESIM sync"):
            print(line)
    result = [RESULT.match(line) for line in lines if RESULT.match(line)]
    if result:
        print(f"{result[0].group(3)} pixel clocks, {int(result[0].group(4)) / 1e6:.2f} ms simulated")

    # timing checks, from the first release of the block reset
    release = [RELEASE.match(line) for line in lines if RELEASE.match(line)]
    if not release:
        faults.append("the block reset was never released")
        release_ps = 0
    else:
        release_ps = round(float(release[0].group(1)) * 1000)
    violations = read_violations(args.violations)
    clocks = read_clocks(*args.clocks)
    losses = sorted((float(found.group(2)), found.group(1)) for found in map(LOSS.match, lines)
                    if found and float(found.group(2)) * 1000 >= release_ps)
    windows = LossWindows({link: [round(loss_ns * 1000) for loss_ns, name in losses if name == link]
                           for link in "AB"})

    # every edge of each link's flag, for the lock-up latches
    edges = sorted([(float(found.group(2)), found.group(1), "was lost") for found in map(LOSS.match, lines) if found] +
                   [(float(found.group(2)), found.group(1), "regained lock")
                    for found in map(REGAINED.match, lines) if found])
    edge_ps = {link: [round(edge_ns * 1000) for edge_ns, name, kind in edges if name == link] for link in "AB"}

    def after_edge(link, time_ps):
        index = bisect.bisect_right(edge_ps[link], time_ps) - 1
        return time_ps - edge_ps[link][index] if index >= 0 else None

    assertion = Counter()
    accepted = Counter()
    lockup = Counter()
    guard = Counter()
    rejected = Counter()
    first = {}
    start_up = 0
    for instance, check, time in violations:
        key = (check, instance)
        latch = LOCKUP.search(instance.split("/")[-1])
        guard_stage = GUARD_SECOND.search(instance.split("/")[-1])
        if time < release_ps:
            start_up += 1
        elif guard_stage and check in DATA_CHECKS:
            since = windows.after_rise(guard_stage.group(1).upper(), time)
            if since is not None and since <= GUARD_WINDOW_PS:
                guard[key] += 1
            else:
                rejected[key] += 1
                first.setdefault(key, time)
        elif latch and check in DATA_CHECKS:
            since = after_edge(latch.group(1).upper(), time)
            if since is not None and since <= LOCKUP_WINDOW_PS:
                lockup[key] += 1
            else:
                rejected[key] += 1
                first.setdefault(key, time)
        elif expected(instance, check):
            accepted[key] += 1
        elif windows.at_assertion(instance, check, time, clocks):
            assertion[key] += 1
        else:
            rejected[key] += 1
            first.setdefault(key, time)
    print(f"timing checks: {start_up} violations before the reset release, not judged")
    print(f"timing checks: {sum(accepted.values())} violations on {len(accepted)} synchronizer inputs, "
          f"{sum(rejected.values())} elsewhere")
    print(f"timing checks: {sum(assertion.values())} violations at {len(assertion)} registers and clock gates of a "
          f"link clock within one link period of that link's loss, accepted as the reset's assertion")
    print(f"timing checks: {sum(lockup.values())} violations at the capture flops' lock-up latches within "
          f"{LOCKUP_WINDOW_PS / 1000:.3f} ns after an edge of that link's flag, accepted")
    print(f"timing checks: {sum(guard.values())} violations at the second stage of a link settings guard within "
          f"{GUARD_WINDOW_PS / 1000:.3f} ns after a rise of that link's flag, accepted")
    for (check, instance), count in sorted(rejected.items()):
        time_ns = first[(check, instance)] / 1000
        latch = LOCKUP.search(instance.split("/")[-1])
        earlier = [(edge_ns, link, kind) for edge_ns, link, kind in edges
                   if edge_ns <= time_ns and (not latch or link == latch.group(1).upper())]
        after = f", {time_ns - earlier[-1][0]:.1f} ns after link {earlier[-1][1]} {earlier[-1][2]}" if earlier else ""
        print(f"violation: {check} at {instance}, {count} times, first at {time_ns:.3f} ns{after}")
        faults.append(f"{check} at {instance}")

    if faults:
        print(f"RESTART GATESIM FAIL: {len(faults)} faults, first: {faults[0]}")
        return 1
    print("RESTART GATESIM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
