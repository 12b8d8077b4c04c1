--timescale 1ns/1ps
rtl/lane_deskew.sv
tb/unit/lane_deskew_tb.sv
