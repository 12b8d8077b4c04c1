--timescale 1ns/1ps
rtl/timing_generator.sv
tb/unit/timing_generator_tb.sv
