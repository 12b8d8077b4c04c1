rtl/stream_unpacker.sv
tb/unit/stream_unpacker_tb.sv
