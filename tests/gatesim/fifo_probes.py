#!/usr/bin/env python3
"""Writes the netlist run's probes of the two crossing FIFOs from the layout's register list."""

import argparse
import re
import sys

WIDTH = 50
DEPTH = 16
POINTER_BITS = 5
FLOP = re.compile(r"^(u_fifo_[ab])\.(write_pointer|storage|read_valid|read_data)((?:\[\d+\])*)\$\w+$")


def read_flops(path):
    """Returns {(fifo, register, indices): (instance, cell)} for the FIFOs' flops."""
    flops = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("sky130_fd_sc_hd__"):
                sys.exit(f"{path}:{number}: not read: {line.rstrip()}")
            found = FLOP.match(fields[1])
            if not found:
                continue
            if "Q" not in fields[2].split(","):
                sys.exit(f"{path}:{number}: no Q pin on {fields[1]}")
            indices = tuple(int(index) for index in re.findall(r"\d+", found.group(3)))
            key = (found.group(1), found.group(2), indices)
            if key in flops:
                sys.exit(f"{path}:{number}: a second flop for {fields[1]}")
            flops[key] = (fields[1], fields[3])
    return flops


def pin(instance, name):
    return f"bench.dut.\\{instance} .{name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="clock, instance, output pins and cell per line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = read_flops(args.registers)
    faults = []
    lines = ["// Written by tests/gatesim/fifo_probes.py from the layout's flops of the crossing FIFOs", ""]
    compared = None
    for fifo in ("u_fifo_a", "u_fifo_b"):
        name = fifo[-1].upper()

        # A data bit that synthesis removed has no flop in any entry nor in
        # read_data, and is left out of the comparison.
        present = {bit for bit in range(WIDTH) if (fifo, "read_data", (bit,)) in flops}
        for entry in range(DEPTH):
            stored = {bit for bit in range(WIDTH) if (fifo, "storage", (entry, bit)) in flops}
            if stored != present:
                faults.append(f"{fifo}: entry {entry} holds bits {sorted(stored ^ present)} unlike read_data")
        if compared is None:
            compared = present
        elif compared != present:
            faults.append(f"{fifo}: other data bits than u_fifo_a")
        for register in ("write_pointer", "read_valid"):
            wanted = [(bit,) for bit in range(POINTER_BITS)] if register == "write_pointer" else [()]
            for indices in wanted:
                if (fifo, register, indices) not in flops:
                    faults.append(f"{fifo}: no flop for {register}{''.join(f'[{i}]' for i in indices)}")
        if faults:
            continue

        pointer = [flops[(fifo, "write_pointer", (bit,))] for bit in reversed(range(POINTER_BITS))]
        if not all(re.search(r"__s?df[rb]", cell) for _, cell in pointer):
            faults.append(f"{fifo}: a write pointer flop without RESET_B")
            continue
        valid = flops[(fifo, "read_valid", ())][0]

        def word(register, entry=None):
            bits = []
            for bit in reversed(range(WIDTH)):
                key = (fifo, register, (bit,) if entry is None else (entry, bit))
                bits.append(pin(flops[key][0], "Q") if key in flops else "1'b0")
            return "{" + ", ".join(bits) + "}"

        lines += [
            f"fifo_netlist_probe #(.NAME(\"{name}\"), .COMPARED(FIFO_COMPARED)) fifo_{name.lower()} (",
            f"  .write_pointer ({{{', '.join(pin(instance, 'Q') for instance, _ in pointer)}}}),",
            f"  .write_reset_n ({pin(pointer[-1][0], 'RESET_B')}),",
            "  .storage       ({" + ", ".join(word("storage", entry) for entry in reversed(range(DEPTH))) + "}),",
            f"  .read_clock    ({pin(valid, 'CLK')}),",
            f"  .read_valid    ({pin(valid, 'Q')}),",
            f"  .read_data     ({word('read_data')}),",
            f"  .lock_lost     (bench.link_{name.lower()}_lock_lost),",
            "  .pixel_clock   (bench.pix_clk),",
            "  .block_reset_n (bench.rst_n)",
            ");",
            "",
        ]
    for fault in faults:
        print(f"{args.registers}: {fault}")
    if faults:
        return 1

    missing = [bit for bit in range(WIDTH) if bit not in compared]
    mask = sum(1 << bit for bit in compared)
    lines.insert(2, f"localparam logic [49:0] FIFO_COMPARED = 50'h{mask:013x};")
    lines.insert(3, "")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"FIFO probes: write pointer, {DEPTH} entries and read side of both FIFOs, "
          f"data bits without a flop and not compared: {missing if missing else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
