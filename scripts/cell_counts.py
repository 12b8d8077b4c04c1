#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level instance."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
SKIPPED = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main(path):
    counts = collections.Counter()
    macros = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in SKIPPED:
                continue
            master, name = match.groups()
            name = name.lstrip("\\")
            unit = name.split(".")[0] if "." in name else "(top)"
            if "sram" in master:
                macros[unit] += 1
            else:
                counts[unit] += 1

    print(f"{'instance':32} {'cells':>8} {'macros':>7}")
    for unit in sorted(counts, key=lambda name: -counts[name]):
        print(f"{unit:32} {counts[unit]:8} {macros[unit]:7}")
    print(f"{'total':32} {sum(counts.values()):8} {sum(macros.values()):7}")


if __name__ == "__main__":
    main(sys.argv[1])
