rtl/symbol_decoder.sv
rtl/lane_deskew.sv
rtl/descrambler.sv
rtl/stream_unpacker.sv
rtl/link_monitor.sv
rtl/link_rx.sv
tb/unit/link_rx_tb.sv
