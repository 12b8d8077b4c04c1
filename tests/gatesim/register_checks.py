#!/usr/bin/env python3
"""Writes the netlist run's checks of every pixel-clock flop from the layout's register list."""

import argparse
import re
import sys

PIXEL_CLOCK = "pix_clk"

# the pixel domain's reset synchronizer, whose last stage releases the domain
PIXEL_RESET = re.compile(r"u_reset_sync_pix\.u_sync\.stage\[1\]\$")
STATE = re.compile(r"`STATE\(([\w.\[\]]+)\)")
NAME = re.compile(r"^[\w.\[\]$]+$")

# Registers of the RTL check that synthesis removes because no logic reads them
UNUSED = {
    "u_timing_generator.active_v_before_blank",
    "u_timing_generator.line_start",
    "u_timing_generator.vblank",
}


def read_registers(path):
    """Returns the output pins of the pixel clock's flops and the names of every flop."""
    registers = []
    every = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 4 or not NAME.match(fields[1]) or not fields[3].startswith("sky130_fd_sc_hd__"):
                sys.exit(f"{path}:{number}: not read: {line.rstrip()}")
            clock, instance, pins, _ = fields
            every.add(instance)
            if clock != PIXEL_CLOCK:
                continue
            for pin in pins.split(","):
                if not re.fullmatch(r"Q|Q_N", pin):
                    sys.exit(f"{path}:{number}: unexpected output pin {pin}")
                registers.append((instance, pin))
    if not registers:
        sys.exit(f"{path}: no register of the pixel clock")
    return registers, every


def flops_of(name, instances):
    return [instance for instance in instances if instance.startswith(name) and instance[len(name)] in "[$"]


def rtl_names(harness):
    with open(harness) as text:
        names = STATE.findall(text.read())
    if not names:
        sys.exit(f"{harness}: no register listed")
    return names


def reference(instance, pin):
    return f"bench.dut.\\{instance} .{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="clock, instance, output pins and cell per line")
    parser.add_argument("--rtl-harness", required=True, help="the RTL four-state harness, for its register names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers, every = read_registers(args.registers)
    instances = {instance for instance, _ in registers}

    # Every register of the RTL check must stand among the netlist's pixel-clock flops.
    faults = []
    removed = []
    names = rtl_names(args.rtl_harness)
    for name in names:
        if flops_of(name, instances):
            continue
        if name in UNUSED and not flops_of(name, every):
            removed.append(name)
            print(f"dut.{name}: removed by synthesis, nothing reads it")
        elif flops_of(name, every):
            faults.append(f"dut.{name}: its flops are not on the pixel clock")
        else:
            faults.append(f"dut.{name}: no flop in the netlist")
    for fault in faults:
        print(f"{args.rtl_harness}: {fault}")
    if faults:
        return 1

    reset = [instance for instance in instances if PIXEL_RESET.match(instance)]
    if len(reset) != 1:
        print(f"{args.registers}: {len(reset)} flops for the pixel reset synchronizer's last stage")
        return 1
    reset_pin = next(pin for instance, pin in registers if instance == reset[0])

    lines = [
        "// Written by tests/gatesim/register_checks.py from the layout's flops of the pixel clock",
        f"localparam int REGISTERS = {len(registers)};",
        "",
        f"wire pixel_reset_n = {reference(reset[0], reset_pin)};",
        "",
        "string register_names [REGISTERS];",
        "",
        "initial begin",
    ]
    lines += [f'  register_names[{index}] = "{instance}/{pin}";' for index, (instance, pin) in enumerate(registers)]
    lines += ["end", "", "task automatic check_all();"]
    lines += [f"  check({index}, {reference(instance, pin)});" for index, (instance, pin) in enumerate(registers)]
    lines += ["endtask", ""]
    lines += [f"always @({reference(instance, pin)}) check({index}, {reference(instance, pin)});"
              for index, (instance, pin) in enumerate(registers)]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(registers)} pixel-clock flop outputs, holding {len(names) - len(removed)} of the "
          f"{len(names)} registers of the RTL check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
