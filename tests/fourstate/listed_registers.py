#!/usr/bin/env python3
"""Fails when a pixel-side register of the RTL is missing from the four-state harness."""

import re
import sys

HARNESS = "tests/fourstate/fourstate_tb.sv"

# module, the clock of its pixel-side processes, instances in dut
PIXEL_SIDE = [
    ("line_buffer", "clk", ["u_line_buffer_a", "u_line_buffer_b"]),
    ("line_buffer", "capture_clock[0-2]", ["u_line_buffer_a", "u_line_buffer_b"]),
    ("timing_generator", "clk", ["u_timing_generator"]),
    ("switch_control", "clk", ["u_switch_control"]),
    ("phase_tracker", "clk", ["u_phase_tracker"]),
    ("video_output", "clk", ["u_video_output"]),
    ("async_fifo", "read_clk", ["u_fifo_a", "u_fifo_b"]),
    ("loss_capture", "clk", ["u_loss_capture_a", "u_loss_capture_b"]),
    ("register_file", "pix_clk", ["u_register_file"]),
    ("settings_transfer", "destination_clk|destination_gated_clk", ["u_register_file.u_pixel_settings"]),
    ("status_snapshot", "source_gated_clk", ["u_register_file.u_pixel_status"]),
]

PROCESS = re.compile(r"always_ff\s*@\(\s*(?:posedge|negedge)\s+(\w+)")
TARGET = re.compile(r"^\s*(\w+)(?:\[[^\]]*\])*\s*<=", re.MULTILINE)


def registers(module, clock):
    with open(f"rtl/{module}.sv") as source:
        text = source.read()
    found = set()
    pieces = PROCESS.split(text)
    for name, body in zip(pieces[1::2], pieces[2::2]):
        if re.fullmatch(clock, name):
            found.update(TARGET.findall(body))
    if not found:
        sys.exit(f"rtl/{module}.sv: no process on {clock}")
    return found


def main():
    with open(HARNESS) as harness:
        listed = set(re.findall(r"`STATE\(([\w.\[\]]+)\)", harness.read()))
    missing = []
    for module, clock, instances in PIXEL_SIDE:
        for register in sorted(registers(module, clock)):
            for instance in instances:
                if f"{instance}.{register}" not in listed:
                    missing.append(f"{instance}.{register}")
    for name in missing:
        print(f"{HARNESS}: dut.{name} is not checked")
    if missing:
        return 1
    print(f"{len(listed)} pixel-side registers listed, none of the RTL's missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
