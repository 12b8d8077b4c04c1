rtl/sync_cell.sv
rtl/sync_cell_clear.sv
rtl/reset_sync.sv
rtl/loss_capture.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/symbol_decoder.sv
rtl/lane_deskew.sv
rtl/descrambler.sv
rtl/stream_unpacker.sv
rtl/link_monitor.sv
rtl/link_rx.sv
rtl/async_fifo.sv
rtl/line_buffer.sv
rtl/timing_generator.sv
rtl/video_output.sv
rtl/switch_control.sv
rtl/phase_tracker.sv
rtl/settings_transfer.sv
rtl/status_snapshot.sv
rtl/register_file.sv
rtl/dprx.sv
