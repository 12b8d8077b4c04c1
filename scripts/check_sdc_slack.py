"""Compares the slacks timed with the hand-off SDCs with those of sign-off's slack check, and their
half-cycle paths with the same paths timed with the project's constraints.

check_sdc_slack.py --report report.json --project PROJECT_DIR --tolerance-ps 10 --optimistic-ps 2
                   --modes func shift --corner slow ss_100C_1v60 ... FIGURES.tsv ...
"""

import argparse
import glob
import json
import os
import re
import sys

# Setup and hold are the worst of all paths, as sign-off's figures; the rest are its items.
FIGURES = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")
# Sign-off's report gives no slack of these paths, so they are compared with the same paths timed
# with the project's constraints in a session like the views'.
HALF_CYCLE = ("sram_read", "falling_edge")


def signoff_slacks(path):
    with open(path) as report:
        report = json.load(report)
    slacks = {}
    for name, value in report.get("figures", {}).items():
        found = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_(.+)_ns", name)
        if found:
            slacks[(found.group(2), found.group(3), found.group(1))] = value
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        parts = item["name"].split("/")
        found = re.match(r"\s*(-?[0-9.]+) ns", item.get("text", ""))
        if len(parts) == 3 and parts[0] in FIGURES[2:] and found:
            slacks[(parts[1], parts[2], parts[0])] = float(found.group(1))
    return slacks


def read_figures(paths):
    figures = {}
    for path in paths:
        with open(path) as table:
            for line in table:
                mode, corner, figure, slack, start, end = line.rstrip("\n").split("\t")
                figures[(mode, corner, figure)] = (None if slack == "none" else float(slack), f"{start} to {end}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--project", required=True, metavar="PROJECT_DIR")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--optimistic-ps", type=float, required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF_NAME"))
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()

    signoff = signoff_slacks(args.report)
    views = read_figures(args.figures)
    project = read_figures(sorted(glob.glob(os.path.join(args.project, "*.tsv"))))
    counts = {"compared": 0, "failed": 0, "optimistic": 0}

    def compare(mode, corner, figure, judged):
        view, path = views.get((mode, corner, figure), (None, ""))
        if view is None and judged is None:
            return False
        counts["compared"] += 1
        if view is None or judged is None:
            counts["failed"] += 1
            shown = [f"{slack:9.4f}" if slack is not None else f"{'none':>9}" for slack in (view, judged)]
            print(f"{mode:<6} {corner:<8} {figure:<13} {shown[0]} {shown[1]} {'':>11}  FAIL  {path}")
            return True
        # More slack in the views than in the reference would let the top level use up margin
        # that the block does not have, so that side has a bound of its own.
        difference = (view - judged) * 1000.0
        loose = difference > args.optimistic_ps
        over = loose or abs(difference) > args.tolerance_ps
        counts["failed"] += over
        counts["optimistic"] += loose
        verdict = "  FAIL optimistic" if loose else "  FAIL" if over else ""
        print(f"{mode:<6} {corner:<8} {figure:<13} {view:9.4f} {judged:9.4f} {difference:+8.1f} ps"
              f"{verdict}  {path}")
        return True

    print(f"{'mode':<6} {'corner':<8} {'figure':<13} {'views':>9} {'sign-off':>9} {'difference':>11}")
    for mode in args.modes:
        for corner, signoff_corner in args.corner:
            for figure in FIGURES:
                compare(mode, corner, figure, signoff.get((mode, signoff_corner, figure)))
    worst = counts["compared"]

    # A mode may have no such path, but every corner must time each kind in one mode at least.
    print(f"{'mode':<6} {'corner':<8} {'half cycle':<13} {'views':>9} {'project':>9} {'difference':>11}")
    timed = set()
    for mode in args.modes:
        for corner, _ in args.corner:
            for figure in HALF_CYCLE:
                if compare(mode, corner, figure, project.get((mode, corner, figure), (None, ""))[0]):
                    timed.add((corner, figure))
    for corner, _ in args.corner:
        for figure in HALF_CYCLE:
            if (corner, figure) not in timed:
                counts["compared"] += 1
                counts["failed"] += 1
                print(f"{'':<6} {corner:<8} {figure:<13} {'none':>9} {'none':>9} {'':>11}  FAIL  no path in any mode")

    compared, failed, optimistic = counts["compared"], counts["failed"], counts["optimistic"]
    bounds = f"within {args.tolerance_ps:g} ps of their reference and at most {args.optimistic_ps:g} ps above it"
    if failed:
        print(f"SDC FAIL: {failed} of {compared} slacks not {bounds}, {optimistic} of them optimistic")
    else:
        print(f"SDC PASS: {worst} worst slacks against sign-off and {compared - worst} half-cycle slacks against "
              f"the project's constraints, each {bounds}")
    sys.exit(1 if failed or not worst else 0)


main()
