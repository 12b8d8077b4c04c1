--timescale 1ns/1ps
rtl/symbol_decoder.sv
tb/unit/symbol_decoder_tb.sv
