--timescale 1ns/1ps
rtl/descrambler.sv
tb/unit/descrambler_tb.sv
