#!/usr/bin/env python3
"""Writes the scan harness's chain lengths from the flow's scan chain report."""

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+flops\s*$")
TREE_LINE = re.compile(r"^scan_en tree: \d+ levels?\s*$")
LOCKUP_LINE = re.compile(r"^lock-up latches: \d+\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("header")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    lengths = {}
    domains = {}
    with open(arguments.report) as report:
        for number, line in enumerate(report, 1):
            if not line.strip() or TREE_LINE.match(line) or LOCKUP_LINE.match(line):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                sys.exit(f"{arguments.report}:{number}: not a chain line: {line.rstrip()}")
            chain = int(match.group(1))
            if chain in lengths:
                sys.exit(f"{arguments.report}:{number}: chain {chain} listed twice")
            lengths[chain] = int(match.group(3))
            domains[chain] = match.group(2)

    if sorted(lengths) != list(range(arguments.chains)):
        sys.exit(f"{arguments.report}: chains {sorted(lengths)}, expected 0 to {arguments.chains - 1}")
    if min(lengths.values()) < 1:
        sys.exit(f"{arguments.report}: a chain without flops")

    ordered = [lengths[chain] for chain in range(arguments.chains)]
    with open(arguments.header, "w") as header:
        header.write(f"// from {arguments.report}: {' '.join(domains[c] for c in range(arguments.chains))}\n")
        header.write(f"localparam int CHAINS = {arguments.chains};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(n) for n in ordered)}}};\n")
    print(f"{arguments.chains} chains, {min(ordered)} to {max(ordered)} flops")


if __name__ == "__main__":
    main()
