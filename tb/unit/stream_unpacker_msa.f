--timescale 1ns/1ps
rtl/stream_unpacker.sv
tb/unit/stream_unpacker_msa_tb.sv
