"""Compares the slacks timed with the hand-off SDCs with those of sign-off's slack check.

check_sdc_slack.py --report report.json --tolerance-ps 10 --optimistic-ps 2 --modes func shift
                   --corner slow ss_100C_1v60 ... FIGURES.tsv ...
"""

import argparse
import json
import re
import sys

# Setup and hold are the worst of all paths, as sign-off's figures; the rest are its items.
FIGURES = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--optimistic-ps", type=float, required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF_NAME"))
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()

    signoff = signoff_slacks(args.report)
    views = {}
    for path in args.figures:
        with open(path) as table:
            for line in table:
                mode, corner, figure, slack, start, end = line.rstrip("\n").split("\t")
                views[(mode, corner, figure)] = (None if slack == "none" else float(slack), f"{start} to {end}")

    compared = failed = optimistic = 0
    print(f"{'mode':<6} {'corner':<8} {'figure':<13} {'views':>9} {'sign-off':>9} {'difference':>11}")
    for mode in args.modes:
        for corner, signoff_corner in args.corner:
            for figure in FIGURES:
                view, path = views.get((mode, corner, figure), (None, ""))
                judged = signoff.get((mode, signoff_corner, figure))
                if view is None and judged is None:
                    continue
                compared += 1
                if view is None or judged is None:
                    failed += 1
                    print(f"{mode:<6} {corner:<8} {figure:<13} {view if view is not None else 'none':>9} "
                          f"{judged if judged is not None else 'none':>9} {'':>11}  FAIL  {path}")
                    continue
                # More slack in the views than in sign-off would let the top level use up margin
                # that the block does not have, so that side has a bound of its own.
                difference = (view - judged) * 1000.0
                loose = difference > args.optimistic_ps
                over = loose or abs(difference) > args.tolerance_ps
                failed += over
                optimistic += loose
                verdict = "  FAIL optimistic" if loose else "  FAIL" if over else ""
                print(f"{mode:<6} {corner:<8} {figure:<13} {view:9.4f} {judged:9.4f} {difference:+8.1f} ps"
                      f"{verdict}  {path}")

    bounds = f"within {args.tolerance_ps:g} ps of sign-off and at most {args.optimistic_ps:g} ps above it"
    if failed:
        print(f"SDC FAIL: {failed} of {compared} slacks not {bounds}, {optimistic} of them optimistic")
    else:
        print(f"SDC PASS: {compared} slacks {bounds}")
    sys.exit(1 if failed or not compared else 0)


main()
