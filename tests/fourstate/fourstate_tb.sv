// Top-level bench with every pixel-side register held to known values from reset on
module fourstate_tb;
  dprx_tb bench ();

  `define STATE(path) check(`"path`", $isunknown(bench.dut.path));

  int checks;
  int clocks;
  int unknown_registers;
  string seen_unknown [string];

  function automatic void check(string name, bit unknown);
    checks++;
    if (unknown && !seen_unknown.exists(name)) begin
      seen_unknown[name] = $sformatf("%0.1f ns", $realtime);
      unknown_registers++;
      $error("%0.1f ns: dut.%s is unknown", $realtime, name);
    end
  endfunction

  // The macros start with known contents, as silicon does. A row that is read
  // before its first write then gives a value and not an unknown, so an unknown
  // below comes from the logic and never from the memories.
  `define FILL(bank) foreach (bench.dut.bank.u_macro.memory[row]) bench.dut.bank.u_macro.memory[row] = $urandom;

  initial begin
    `FILL(u_line_buffer_a.u_bank0)
    `FILL(u_line_buffer_a.u_bank1)
    `FILL(u_line_buffer_a.u_bank2)
    `FILL(u_line_buffer_b.u_bank0)
    `FILL(u_line_buffer_b.u_bank1)
    `FILL(u_line_buffer_b.u_bank2)
  end

  // Sampled at the pixel clock's falling edge, away from the registers' own
  // edges, from the first clock with the pixel domain's reset asserted. A
  // synchronizer stage left without a reset is unknown only until the two
  // release edges shift a known value through it, so checks that began at
  // the release would miss it.
  bit checking;

  initial begin
    wait (bench.dut.pix_rst_n === 1'b0);
    checking = 1'b1;
  end

  always @(negedge bench.pix_clk) begin
    if (checking) begin
      clocks++;

      // pixel clock crossings and reset
      `STATE(u_reset_sync_pix.u_sync.stage)
      `STATE(u_loss_capture_a.held_rise)
      `STATE(u_loss_capture_a.held_fall)
      `STATE(u_loss_capture_b.held_rise)
      `STATE(u_loss_capture_b.held_fall)
      `STATE(u_loss_sync_a.stage)
      `STATE(u_loss_sync_b.stage)
      `STATE(u_link_ok_sync_a.stage)
      `STATE(u_link_ok_sync_b.stage)

      // FIFO read sides
      `STATE(u_fifo_a.read_pointer)
      `STATE(u_fifo_a.read_gray)
      `STATE(u_fifo_a.read_valid)
      `STATE(u_fifo_a.read_data)
      `STATE(u_fifo_a.g_write_gray_sync[0].u_sync.stage)
      `STATE(u_fifo_a.g_write_gray_sync[1].u_sync.stage)
      `STATE(u_fifo_a.g_write_gray_sync[2].u_sync.stage)
      `STATE(u_fifo_a.g_write_gray_sync[3].u_sync.stage)
      `STATE(u_fifo_a.g_write_gray_sync[4].u_sync.stage)
      `STATE(u_fifo_b.read_pointer)
      `STATE(u_fifo_b.read_gray)
      `STATE(u_fifo_b.read_valid)
      `STATE(u_fifo_b.read_data)
      `STATE(u_fifo_b.g_write_gray_sync[0].u_sync.stage)
      `STATE(u_fifo_b.g_write_gray_sync[1].u_sync.stage)
      `STATE(u_fifo_b.g_write_gray_sync[2].u_sync.stage)
      `STATE(u_fifo_b.g_write_gray_sync[3].u_sync.stage)
      `STATE(u_fifo_b.g_write_gray_sync[4].u_sync.stage)

      // line buffers, all but the macros' contents
      `STATE(u_line_buffer_a.write_count)
      `STATE(u_line_buffer_a.frame_count)
      `STATE(u_line_buffer_a.trusted)
      `STATE(u_line_buffer_a.bank_write)
      `STATE(u_line_buffer_a.bank_upper)
      `STATE(u_line_buffer_a.bank_address)
      `STATE(u_line_buffer_a.bank_pair)
      `STATE(u_line_buffer_a.read_count)
      `STATE(u_line_buffer_a.capture_enable)
      `STATE(u_line_buffer_a.capture0)
      `STATE(u_line_buffer_a.capture1)
      `STATE(u_line_buffer_a.capture2)
      `STATE(u_line_buffer_a.shown_delay)
      `STATE(u_line_buffer_a.half_delay)
      `STATE(u_line_buffer_a.read_pair)
      `STATE(u_line_buffer_a.frame_start_delay)
      `STATE(u_line_buffer_a.fill)
      `STATE(u_line_buffer_a.lead)
      `STATE(u_line_buffer_a.check_valid)
      `STATE(u_line_buffer_a.check_write_pending)
      `STATE(u_line_buffer_a.check_distance)
      `STATE(u_line_buffer_a.read_fault)
      `STATE(u_line_buffer_a.link_ok_held)
      `STATE(u_line_buffer_a.cut)
      `STATE(u_line_buffer_a.cut_count)
      `STATE(u_line_buffer_a.cut_again)
      `STATE(u_line_buffer_a.cut_again_count)
      `STATE(u_line_buffer_a.check_after_cut)
      `STATE(u_line_buffer_a.read_misplaced)
      `STATE(u_line_buffer_b.write_count)
      `STATE(u_line_buffer_b.frame_count)
      `STATE(u_line_buffer_b.trusted)
      `STATE(u_line_buffer_b.bank_write)
      `STATE(u_line_buffer_b.bank_upper)
      `STATE(u_line_buffer_b.bank_address)
      `STATE(u_line_buffer_b.bank_pair)
      `STATE(u_line_buffer_b.read_count)
      `STATE(u_line_buffer_b.capture_enable)
      `STATE(u_line_buffer_b.capture0)
      `STATE(u_line_buffer_b.capture1)
      `STATE(u_line_buffer_b.capture2)
      `STATE(u_line_buffer_b.shown_delay)
      `STATE(u_line_buffer_b.half_delay)
      `STATE(u_line_buffer_b.read_pair)
      `STATE(u_line_buffer_b.frame_start_delay)
      `STATE(u_line_buffer_b.fill)
      `STATE(u_line_buffer_b.lead)
      `STATE(u_line_buffer_b.check_valid)
      `STATE(u_line_buffer_b.check_write_pending)
      `STATE(u_line_buffer_b.check_distance)
      `STATE(u_line_buffer_b.read_fault)
      `STATE(u_line_buffer_b.link_ok_held)
      `STATE(u_line_buffer_b.cut)
      `STATE(u_line_buffer_b.cut_count)
      `STATE(u_line_buffer_b.cut_again)
      `STATE(u_line_buffer_b.cut_again_count)
      `STATE(u_line_buffer_b.check_after_cut)
      `STATE(u_line_buffer_b.read_misplaced)

      // timing generator
      `STATE(u_timing_generator.active_h_active)
      `STATE(u_timing_generator.active_h_sync_start)
      `STATE(u_timing_generator.active_h_sync_end)
      `STATE(u_timing_generator.active_h_total)
      `STATE(u_timing_generator.active_h_end)
      `STATE(u_timing_generator.active_v_active)
      `STATE(u_timing_generator.active_v_sync_start)
      `STATE(u_timing_generator.active_v_sync_end)
      `STATE(u_timing_generator.active_v_total)
      `STATE(u_timing_generator.active_v_end)
      `STATE(u_timing_generator.active_v_before_end)
      `STATE(u_timing_generator.active_v_before_blank)
      `STATE(u_timing_generator.active_hsync_high)
      `STATE(u_timing_generator.active_vsync_high)
      `STATE(u_timing_generator.restart)
      `STATE(u_timing_generator.commit_pending)
      `STATE(u_timing_generator.h_count)
      `STATE(u_timing_generator.v_count)
      `STATE(u_timing_generator.last_line_start)
      `STATE(u_timing_generator.de_delay)
      `STATE(u_timing_generator.hsync_delay)
      `STATE(u_timing_generator.vsync_delay)
      `STATE(u_timing_generator.decision_delay)
      `STATE(u_timing_generator.frame_start)
      `STATE(u_timing_generator.line_start)
      `STATE(u_timing_generator.raster_loaded)
      `STATE(u_timing_generator.read_row)
      `STATE(u_timing_generator.read_half)
      `STATE(u_timing_generator.vblank)

      // switch control
      `STATE(u_switch_control.blanking)
      `STATE(u_switch_control.target)
      `STATE(u_switch_control.lead_low)
      `STATE(u_switch_control.lead_high)
      `STATE(u_switch_control.window_low)
      `STATE(u_switch_control.window_trusted_a)
      `STATE(u_switch_control.window_trusted_b)
      `STATE(u_switch_control.frame_start_delay)
      `STATE(u_switch_control.candidate_ready)
      `STATE(u_switch_control.lead_sample)
      `STATE(u_switch_control.repeats)
      `STATE(u_switch_control.repeat_allowed)
      `STATE(u_switch_control.lead_too_low)
      `STATE(u_switch_control.lead_too_high)
      `STATE(u_switch_control.select_b)
      `STATE(u_switch_control.show_fill)
      `STATE(u_switch_control.hold_blanking)
      `STATE(u_switch_control.switched)
      `STATE(u_switch_control.acquiring)
      `STATE(u_switch_control.gate_enable_a)
      `STATE(u_switch_control.gate_enable_b)
      `STATE(u_switch_control.in_window_a)
      `STATE(u_switch_control.in_window_b)

      // phase tracker
      `STATE(u_phase_tracker.step)
      `STATE(u_phase_tracker.count)
      `STATE(u_phase_tracker.retarget)
      `STATE(u_phase_tracker.run_loop)
      `STATE(u_phase_tracker.second_product)
      `STATE(u_phase_tracker.offset)
      `STATE(u_phase_tracker.nominal)
      `STATE(u_phase_tracker.target)
      `STATE(u_phase_tracker.error_wide)
      `STATE(u_phase_tracker.error)
      `STATE(u_phase_tracker.multiplicand)
      `STATE(u_phase_tracker.product_high)
      `STATE(u_phase_tracker.product_low)
      `STATE(u_phase_tracker.booth_previous)
      `STATE(u_phase_tracker.integral)
      `STATE(u_phase_tracker.sum)
      `STATE(u_phase_tracker.slew_difference)
      `STATE(u_phase_tracker.slew_up)
      `STATE(u_phase_tracker.slew_down)
      `STATE(u_phase_tracker.pll_trim)

      // video output
      `STATE(u_video_output.video_data)
      `STATE(u_video_output.video_hsync)
      `STATE(u_video_output.video_vsync)
      `STATE(u_video_output.video_de)

      // register file, pixel side
      `STATE(u_register_file.frame_count_pix)
      `STATE(u_register_file.switch_count_pix)
      `STATE(u_register_file.commit_waiting_pix)
      `STATE(u_register_file.loaded_toggle_pix)
      `STATE(u_register_file.u_pixel_settings.u_request_sync.stage)
      `STATE(u_register_file.u_pixel_settings.acknowledge)
      `STATE(u_register_file.u_pixel_settings.loaded)
      `STATE(u_register_file.u_pixel_settings.event_seen)
      `STATE(u_register_file.u_pixel_settings.destination_data)
      `STATE(u_register_file.u_pixel_settings.destination_event)
      `STATE(u_register_file.u_pixel_status.u_acknowledge_sync.stage)
      `STATE(u_register_file.u_pixel_status.request)
      `STATE(u_register_file.u_pixel_status.held_valid)
      `STATE(u_register_file.u_pixel_status.held_data)
    end
  end

  `include "rtl_probes.svh"

  final begin
    if (unknown_registers == 0)
      $display("FOURSTATE PASS: %0d pixel clocks, %0d register checks", clocks, checks);
    else
      $display("FOURSTATE FAIL: %0d registers unknown from reset on", unknown_registers);
  end

  `undef STATE
  `undef FILL
endmodule
