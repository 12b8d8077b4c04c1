#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two power runs."""

import argparse
import math
import re
import sys

NUMBER = r"[-+]?[0-9.]+(?:e[-+]?[0-9]+)?"
GROUP_LINE = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
INSTANCE_LINE = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
ANNOTATION_LINE = re.compile(r"^(\w+)\s+(\d+)$")
HEADER_LINE = re.compile(r"^(Group\s+)?(Internal|Power)\s+(Switching|Power)\s+(Leakage|Power)\s+(Total|Power)(\s+Power \(Watts\)|\s+\(Watts\))?$")
SHARE_LINE = re.compile(rf"^({NUMBER}%\s*)+$")
RULE_LINE = re.compile(r"^-+$")


class Unreadable(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_log(path, name):
    lines = lines_of(path)
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (" + NUMBER + r")$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if "BENCH FAIL" in "\n".join(lines) or "BENCH PASS" not in lines:
        raise Unreadable(f"{path}: the {name} run did not pass")
    for edge in ("start", "end"):
        if f"{name}_{edge}_ns" not in figures:
            raise Unreadable(f"{path}: no FIGURE {name}_{edge}_ns")
    return figures[f"{name}_start_ns"], figures[f"{name}_end_ns"]


def read_basis(path):
    basis = {}
    for line in lines_of(path):
        key, _, value = line.partition(" ")
        if key not in ("netlist", "parasitics", "activity", "window_ns", "nets", "nets_with_activity", "srams") \
                or not value:
            raise Unreadable(f"{path}: not understood: {line}")
        basis[key] = value
    for key in ("netlist", "parasitics", "window_ns", "nets", "srams"):
        if key not in basis:
            raise Unreadable(f"{path}: no {key}")
    return basis


def read_annotation(path):
    counts = {}
    for line in lines_of(path):
        match = ANNOTATION_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}: not understood: {line}")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise Unreadable(f"{path}: no count of unannotated pins")
    total = sum(counts.values())
    if total == 0:
        raise Unreadable(f"{path}: no pins")
    return counts["unannotated"], total


def read_parasitics(path):
    unannotated = 0
    for line in lines_of(path):
        match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if not match:
            raise Unreadable(f"{path}: not understood: {line}")
        unannotated += int(match.group(1))
    return unannotated


def read_groups(path):
    groups = {}
    for line in lines_of(path):
        match = GROUP_LINE.match(line)
        if match:
            groups[match.group(1)] = float(match.group(5))
        elif not (HEADER_LINE.match(line) or RULE_LINE.match(line) or SHARE_LINE.match(line)):
            raise Unreadable(f"{path}: not understood: {line}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            raise Unreadable(f"{path}: no {group} row")
    return groups


def read_instances(path):
    powers = {}
    for line in lines_of(path):
        match = INSTANCE_LINE.match(line)
        if match:
            powers[match.group(5)] = float(match.group(4))
        elif not (HEADER_LINE.match(line) or RULE_LINE.match(line)):
            raise Unreadable(f"{path}: not understood: {line}")
    return powers


def standard_cell_power(folder, log, name, max_unannotated_pct):
    start_ns, end_ns = read_log(log, name)
    basis = read_basis(f"{folder}/basis.txt")
    unannotated, pins = read_annotation(f"{folder}/annotation.txt")
    groups = read_groups(f"{folder}/power.txt")
    srams = read_instances(f"{folder}/sram_power.txt")

    if abs(float(basis["window_ns"]) - (end_ns - start_ns)) > 1.0:
        raise Unreadable(f"{folder}: activity over {basis['window_ns']} ns, the {name} window is {end_ns - start_ns:.0f} ns")
    if len(srams) != int(basis["srams"]) or not srams:
        raise Unreadable(f"{folder}: {len(srams)} SRAM rows for {basis['srams']} SRAMs")
    unannotated_pct = 100.0 * unannotated / pins
    if unannotated_pct > max_unannotated_pct:
        raise Unreadable(f"{folder}: {unannotated} of {pins} pins ({unannotated_pct:.2f}%) without activity")

    unannotated_nets = 0
    if basis["parasitics"] != "none":
        unannotated_nets = read_parasitics(f"{folder}/parasitics.txt")
        unannotated_nets_pct = 100.0 * unannotated_nets / int(basis["nets"])
        if unannotated_nets_pct > max_unannotated_pct:
            raise Unreadable(f"{folder}: {unannotated_nets} of {basis['nets']} nets ({unannotated_nets_pct:.2f}%) "
                             f"without parasitics")

    sram_w = sum(srams.values())
    if not math.isclose(sram_w, groups["Macro"], rel_tol=0.01, abs_tol=1e-9):
        raise Unreadable(f"{folder}: SRAMs {sram_w:.6e} W but macros {groups['Macro']:.6e} W")
    return {
        "basis": basis,
        "window": (start_ns, end_ns),
        "cells_w": groups["Total"] - sram_w,
        "total_w": groups["Total"],
        "sram_w": sram_w,
        "annotated_pct": 100.0 - unannotated_pct,
        "nets_without_parasitics": unannotated_nets,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="power reports of the workload run")
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--idle", required=True, help="power reports of the idle run")
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--max-unannotated-pct", type=float, default=5.0)
    arguments = parser.parse_args()

    try:
        runs = {
            "workload": standard_cell_power(arguments.workload, arguments.workload_log, "workload",
                                            arguments.max_unannotated_pct),
            "idle": standard_cell_power(arguments.idle, arguments.idle_log, "idle", arguments.max_unannotated_pct),
        }
    except Unreadable as error:
        print(f"idle power: {error}")
        print("IDLE POWER FAIL")
        return 1

    workload = runs["workload"]["basis"]
    idle = runs["idle"]["basis"]
    if (workload["netlist"], workload["parasitics"]) != (idle["netlist"], idle["parasitics"]):
        print("idle power: the two runs differ in netlist or parasitics")
        print("IDLE POWER FAIL")
        return 1

    print(f"netlist     {workload['netlist']}")
    if workload["parasitics"] == "none":
        print("parasitics  none: pin loads only, an estimate until the routed netlist and its SPEF exist")
    else:
        print(f"parasitics  {workload['parasitics']}, {runs['workload']['nets_without_parasitics']} of "
              f"{workload['nets']} nets without")
    for name, run in runs.items():
        start_ns, end_ns = run["window"]
        print(f"{name:<9}   {run['cells_w'] * 1e3:8.3f} mW standard cells ({run['total_w'] * 1e3:.3f} mW in all, "
              f"{run['sram_w'] * 1e3:.3f} mW SRAM left out), {start_ns:.0f} to {end_ns:.0f} ns, "
              f"{run['annotated_pct']:.2f}% of pins annotated")

    ratio_pct = 100.0 * runs["idle"]["cells_w"] / runs["workload"]["cells_w"]
    verdict = "PASS" if ratio_pct <= arguments.limit_pct else "FAIL"
    print(f"idle / workload {ratio_pct:.1f}%, limit {arguments.limit_pct:g}%")
    print(f"IDLE POWER {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
