+incdir+tb
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/sram_macro_model.sv
tb/encoder_8b10b.sv
tb/raster.sv
tb/dp_source.sv
tb/link_clock.sv
tb/pll_model.sv
tb/reg_master.sv
tb/video_checker.sv
tb/dprx_tb.sv
tests/fifo/fifo_monitor.sv
tests/gatesim/fifo_netlist_probe.sv
tests/gatesim/gatesim_tb.sv
