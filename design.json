{
  "top": "dprx",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/sync_cell_clear.sv",
    "rtl/reset_sync.sv",
    "rtl/loss_capture.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/symbol_decoder.sv",
    "rtl/lane_deskew.sv",
    "rtl/descrambler.sv",
    "rtl/stream_unpacker.sv",
    "rtl/link_monitor.sv",
    "rtl/link_rx.sv",
    "rtl/async_fifo.sv",
    "rtl/line_buffer.sv",
    "rtl/timing_generator.sv",
    "rtl/video_output.sv",
    "rtl/switch_control.sv",
    "rtl/phase_tracker.sv",
    "rtl/settings_transfer.sv",
    "rtl/status_snapshot.sv",
    "rtl/register_file.sv",
    "rtl/dprx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_a_clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "link_b_clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "pix_clk",
      "period_ns": 12.987,
      "target_ns": 12.987
    },
    {
      "port": "cfg_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_a_lock_lost",
      "active": "high"
    },
    {
      "port": "link_b_lock_lost",
      "active": "high"
    }
  ],
  "bench": {
    "top": "dprx_tb",
    "files": [
      "tb/encoder_8b10b.sv",
      "tb/raster.sv",
      "tb/dp_source.sv",
      "tb/link_clock.sv",
      "tb/pll_model.sv",
      "tb/reg_master.sv",
      "tb/video_checker.sv",
      "tb/dprx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=restart_a",
      "+test=restart_b",
      "+test=resets",
      "+test=window",
      "+test=switch",
      "+test=acquire",
      "+test=raster",
      "+test=errors",
      "+test=registers",
      "+test=model_case"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/system.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}