`default_nettype none

// Two-input DisplayPort sink with frame-locked switching. Each link receiver
// writes pixel pairs through its crossing FIFO into its own line buffer, on a
// pixel clock that is gated off while that input is lost. The timing generator
// reads both buffers in step with the output raster, the switch control picks
// the input shown, and the phase tracker trims the pixel PLL so that the
// active buffer stays at its target fill.
module dprx #(
  parameter int DESKEW_DEPTH = 16
) (
  input  logic        link_a_clk,
  input  logic [79:0] link_a_symbols,
  input  logic        link_a_lock_lost,
  input  logic        link_b_clk,
  input  logic [79:0] link_b_symbols,
  input  logic        link_b_lock_lost,
  input  logic        pix_clk,
  output logic [47:0] video_data,
  output logic        video_hsync,
  output logic        video_vsync,
  output logic        video_de,
  output logic [23:0] pll_trim,
  input  logic        cfg_clk,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        rst_n,
  input  logic        scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // clock roots and resets
  logic        link_a_root_clk;
  logic        link_b_root_clk;
  logic        pix_root_clk;
  logic        cfg_root_clk;
  logic        pix_a_clk;
  logic        pix_b_clk;
  // The FIFOs' assertions also read the link resets, in disable iff.
  /* verilator lint_off SYNCASYNCNET */
  logic        link_a_rst_n;
  logic        link_b_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        link_a_block_rst_n;
  logic        link_b_block_rst_n;
  logic        pix_rst_n;
  logic        cfg_rst_n;

  // link domains
  logic        descramble_enable_a_link;
  logic        descramble_enable_b_link;
  logic        counter_clear_a_link;
  logic        counter_clear_b_link;
  logic        pair_valid_a_link;
  logic        pair_valid_b_link;
  logic [49:0] pair_data_a_link;
  logic [49:0] pair_data_b_link;
  logic [3:0]  lane_symbol_lock_a_link;
  logic [3:0]  lane_symbol_lock_b_link;
  logic        deskew_lock_a_link;
  logic        deskew_lock_b_link;
  logic        scrambler_sync_a_link;
  logic        scrambler_sync_b_link;
  logic        video_present_a_link;
  logic        video_present_b_link;
  logic [63:0] code_errors_a_link;
  logic [63:0] code_errors_b_link;
  logic [63:0] disparity_errors_a_link;
  logic [63:0] disparity_errors_b_link;
  logic [15:0] msa_htotal_a_link;
  logic [15:0] msa_htotal_b_link;
  logic [15:0] msa_vtotal_a_link;
  logic [15:0] msa_vtotal_b_link;
  logic [15:0] msa_hwidth_a_link;
  logic [15:0] msa_hwidth_b_link;
  logic [15:0] msa_vheight_a_link;
  logic [15:0] msa_vheight_b_link;
  logic [15:0] frame_count_a_link;
  logic [15:0] frame_count_b_link;
  logic        link_ok_a_link;
  logic        link_ok_b_link;

  // pixel domain
  logic        lost_a;
  logic        lost_b;
  logic        loss_held_a;
  logic        loss_held_b;
  logic        link_ok_a;
  logic        link_ok_b;
  logic        fifo_empty_a;
  logic        fifo_empty_b;
  logic        fifo_valid_a;
  logic        fifo_valid_b;
  logic [49:0] fifo_data_a;
  logic [49:0] fifo_data_b;
  logic [47:0] pair_a;
  logic [47:0] pair_b;
  logic signed [15:0] fill_a;
  logic signed [15:0] fill_b;
  logic signed [15:0] lead_a;
  logic signed [15:0] lead_b;
  logic signed [15:0] fill_active;
  logic        loop_run;
  logic        trusted_a;
  logic        trusted_b;
  logic        read_fault_a;
  logic        read_fault_b;
  logic        read_misplaced_a;
  logic        read_misplaced_b;
  logic [11:0] h_active;
  logic [11:0] h_sync_start;
  logic [11:0] h_sync_end;
  logic [11:0] h_total;
  logic [11:0] v_active;
  logic [11:0] v_sync_start;
  logic [11:0] v_sync_end;
  logic [11:0] v_total;
  logic [11:0] loaded_h_active;
  logic [11:0] loaded_h_total;
  logic [11:0] loaded_v_total;
  logic signed [12:0] nominal_offset;
  logic        hsync_high;
  logic        vsync_high;
  logic        raster_commit;
  logic        raster_loaded;
  logic [23:0] fill_colour;
  logic        auto_failover;
  logic        manual_enable;
  logic        loop_enable;
  logic        manual_select_b;
  logic [15:0] gain_p;
  logic [15:0] gain_i;
  logic [11:0] slew;
  logic        hold_blanking;
  logic        frame_start;
  logic        line_start;
  logic        decision;
  logic        vblank;
  logic        read_row;
  logic        read_half;
  logic        raster_de;
  logic        raster_hsync;
  logic        raster_vsync;
  logic        select_b;
  logic        show_fill;
  logic        switched;
  logic        eligible_a;
  logic        eligible_b;
  logic        in_window_a;
  logic        in_window_b;
  logic        acquiring;
  logic        gate_enable_a;
  logic        gate_enable_b;

  assign scan_out = '0;

  // clock roots
  clock_mux u_clock_mux_link_a (
    .clk_func  (link_a_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (link_a_root_clk)
  );

  clock_mux u_clock_mux_link_b (
    .clk_func  (link_b_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (link_b_root_clk)
  );

  clock_mux u_clock_mux_pix (
    .clk_func  (pix_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pix_root_clk)
  );

  clock_mux u_clock_mux_cfg (
    .clk_func  (cfg_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_root_clk)
  );

  // resets
  // A link's reset comes from its loss capture alone: every flag that resets
  // the link domain has set a capture flop that the pixel side samples, and
  // the reset is held until the synchronized loss has fallen again, so that it
  // lasts at least three pixel clocks and one link clock whatever the capture
  // flops do.
  reset_sync u_reset_sync_link_a (
    .clk       (link_a_root_clk),
    .rst_in_n  (rst_n & ~(loss_held_a | lost_a)),
    .test_mode (test_mode),
    .rst_out_n (link_a_rst_n)
  );

  // The link's half of the status snapshot's handshake and the FIFO's read-pointer synchronizer are
  // reset by the block reset alone.
  reset_sync u_block_reset_sync_link_a (
    .clk       (link_a_root_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_a_block_rst_n)
  );

  reset_sync u_reset_sync_link_b (
    .clk       (link_b_root_clk),
    .rst_in_n  (rst_n & ~(loss_held_b | lost_b)),
    .test_mode (test_mode),
    .rst_out_n (link_b_rst_n)
  );

  // The link's half of the status snapshot's handshake and the FIFO's read-pointer synchronizer are
  // reset by the block reset alone.
  reset_sync u_block_reset_sync_link_b (
    .clk       (link_b_root_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_b_block_rst_n)
  );

  reset_sync u_reset_sync_pix (
    .clk       (pix_root_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_n)
  );

  reset_sync u_reset_sync_cfg (
    .clk       (cfg_root_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // link receivers
  link_rx #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_link_rx_a (
    .clk               (link_a_root_clk),
    .rst_n             (link_a_rst_n),
    .symbols           (link_a_symbols),
    .descramble_enable (descramble_enable_a_link),
    .counter_clear     (counter_clear_a_link),
    .pair_valid        (pair_valid_a_link),
    .pair_data         (pair_data_a_link),
    .lane_symbol_lock  (lane_symbol_lock_a_link),
    .deskew_lock       (deskew_lock_a_link),
    .scrambler_sync    (scrambler_sync_a_link),
    .video_present     (video_present_a_link),
    .code_errors       (code_errors_a_link),
    .disparity_errors  (disparity_errors_a_link),
    .msa_htotal        (msa_htotal_a_link),
    .msa_vtotal        (msa_vtotal_a_link),
    .msa_hwidth        (msa_hwidth_a_link),
    .msa_vheight       (msa_vheight_a_link),
    .frame_count       (frame_count_a_link)
  );

  link_rx #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_link_rx_b (
    .clk               (link_b_root_clk),
    .rst_n             (link_b_rst_n),
    .symbols           (link_b_symbols),
    .descramble_enable (descramble_enable_b_link),
    .counter_clear     (counter_clear_b_link),
    .pair_valid        (pair_valid_b_link),
    .pair_data         (pair_data_b_link),
    .lane_symbol_lock  (lane_symbol_lock_b_link),
    .deskew_lock       (deskew_lock_b_link),
    .scrambler_sync    (scrambler_sync_b_link),
    .video_present     (video_present_b_link),
    .code_errors       (code_errors_b_link),
    .disparity_errors  (disparity_errors_b_link),
    .msa_htotal        (msa_htotal_b_link),
    .msa_vtotal        (msa_vtotal_b_link),
    .msa_hwidth        (msa_hwidth_b_link),
    .msa_vheight       (msa_vheight_b_link),
    .frame_count       (frame_count_b_link)
  );

  // link health, registered ahead of its synchronizer
  always_ff @(posedge link_a_root_clk or negedge link_a_rst_n) begin
    if (!link_a_rst_n) begin
      link_ok_a_link <= 1'b0;
    end else begin
      link_ok_a_link <= &lane_symbol_lock_a_link & deskew_lock_a_link & video_present_a_link;
    end
  end

  always_ff @(posedge link_b_root_clk or negedge link_b_rst_n) begin
    if (!link_b_rst_n) begin
      link_ok_b_link <= 1'b0;
    end else begin
      link_ok_b_link <= &lane_symbol_lock_b_link & deskew_lock_b_link & video_present_b_link;
    end
  end

  // crossings into the pixel domain
  // A loss flag shorter than a pixel clock could fall between the
  // synchronizer's samples, so each flag is first caught by flops that it
  // sets asynchronously and that the synchronized loss clears.
  loss_capture u_loss_capture_a (
    .clk       (pix_root_clk),
    .lock_lost (link_a_lock_lost),
    .test_mode (test_mode),
    .seen      (lost_a),
    .held      (loss_held_a)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_loss_sync_a (
    .clk   (pix_root_clk),
    .rst_n (pix_rst_n),
    .d     (loss_held_a),
    .q     (lost_a)
  );

  loss_capture u_loss_capture_b (
    .clk       (pix_root_clk),
    .lock_lost (link_b_lock_lost),
    .test_mode (test_mode),
    .seen      (lost_b),
    .held      (loss_held_b)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_loss_sync_b (
    .clk   (pix_root_clk),
    .rst_n (pix_rst_n),
    .d     (loss_held_b),
    .q     (lost_b)
  );

  sync_cell u_link_ok_sync_a (
    .clk   (pix_root_clk),
    .rst_n (pix_rst_n),
    .d     (link_ok_a_link),
    .q     (link_ok_a)
  );

  sync_cell u_link_ok_sync_b (
    .clk   (pix_root_clk),
    .rst_n (pix_rst_n),
    .d     (link_ok_b_link),
    .q     (link_ok_b)
  );

  // The clear resets the write-pointer synchronizer, so it is held off in
  // test mode, where the loss inputs may toggle during shift.
  logic        read_clear_a;
  logic        read_clear_b;

  assign read_clear_a = lost_a & ~test_mode;
  assign read_clear_b = lost_b & ~test_mode;

  // The FIFOs have no back-pressure toward the links, which deliver at most
  // the output rate, so full is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo u_fifo_a (
    .write_clk   (link_a_root_clk),
    .write_rst_n (link_a_rst_n),
    .write_block_rst_n (link_a_block_rst_n),
    .write_valid (pair_valid_a_link),
    .write_data  (pair_data_a_link),
    .full        (),
    .read_clk    (pix_root_clk),
    .read_rst_n  (pix_rst_n),
    .read_clear  (read_clear_a),
    .read_enable (~fifo_empty_a & ~lost_a),
    .read_valid  (fifo_valid_a),
    .read_data   (fifo_data_a),
    .empty       (fifo_empty_a)
  );

  async_fifo u_fifo_b (
    .write_clk   (link_b_root_clk),
    .write_rst_n (link_b_rst_n),
    .write_block_rst_n (link_b_block_rst_n),
    .write_valid (pair_valid_b_link),
    .write_data  (pair_data_b_link),
    .full        (),
    .read_clk    (pix_root_clk),
    .read_rst_n  (pix_rst_n),
    .read_clear  (read_clear_b),
    .read_enable (~fifo_empty_b & ~lost_b),
    .read_valid  (fifo_valid_b),
    .read_data   (fifo_data_b),
    .empty       (fifo_empty_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // per-input pixel clocks
  clock_gate u_clock_gate_a (
    .clk         (pix_root_clk),
    .enable      (gate_enable_a),
    .test_enable (test_mode),
    .clk_gated   (pix_a_clk)
  );

  clock_gate u_clock_gate_b (
    .clk         (pix_root_clk),
    .enable      (gate_enable_b),
    .test_enable (test_mode),
    .clk_gated   (pix_b_clk)
  );

  // line buffers
  line_buffer u_line_buffer_a (
    .clk             (pix_a_clk),
    .rst_n           (pix_rst_n),
    .test_mode       (test_mode),
    .lost            (lost_a),
    .link_ok         (link_ok_a),
    .write_valid     (fifo_valid_a),
    .write_data      (fifo_data_a),
    .out_frame_start (frame_start),
    .read_row        (read_row),
    .read_half       (read_half),
    .read_pair       (pair_a),
    .fill            (fill_a),
    .lead            (lead_a),
    .trusted         (trusted_a),
    .read_fault      (read_fault_a),
    .read_misplaced  (read_misplaced_a)
  );

  line_buffer u_line_buffer_b (
    .clk             (pix_b_clk),
    .rst_n           (pix_rst_n),
    .test_mode       (test_mode),
    .lost            (lost_b),
    .link_ok         (link_ok_b),
    .write_valid     (fifo_valid_b),
    .write_data      (fifo_data_b),
    .out_frame_start (frame_start),
    .read_row        (read_row),
    .read_half       (read_half),
    .read_pair       (pair_b),
    .fill            (fill_b),
    .lead            (lead_b),
    .trusted         (trusted_b),
    .read_fault      (read_fault_b),
    .read_misplaced  (read_misplaced_b)
  );

  // output raster
  timing_generator u_timing_generator (
    .clk             (pix_root_clk),
    .rst_n           (pix_rst_n),
    .h_active        (h_active),
    .h_sync_start    (h_sync_start),
    .h_sync_end      (h_sync_end),
    .h_total         (h_total),
    .v_active        (v_active),
    .v_sync_start    (v_sync_start),
    .v_sync_end      (v_sync_end),
    .v_total         (v_total),
    .hsync_high      (hsync_high),
    .vsync_high      (vsync_high),
    .raster_commit   (raster_commit),
    .raster_loaded   (raster_loaded),
    .loaded_h_active (loaded_h_active),
    .loaded_h_total  (loaded_h_total),
    .loaded_v_total  (loaded_v_total),
    .hold_blanking   (hold_blanking),
    .frame_start     (frame_start),
    .line_start      (line_start),
    .decision        (decision),
    .vblank          (vblank),
    .read_row        (read_row),
    .read_half       (read_half),
    .de              (raster_de),
    .hsync           (raster_hsync),
    .vsync           (raster_vsync)
  );

  // input selection
  switch_control u_switch_control (
    .clk             (pix_root_clk),
    .rst_n           (pix_rst_n),
    .lost_a          (lost_a),
    .lost_b          (lost_b),
    .link_ok_a       (link_ok_a),
    .link_ok_b       (link_ok_b),
    .trusted_a       (trusted_a),
    .trusted_b       (trusted_b),
    .fill_a          (fill_a),
    .fill_b          (fill_b),
    .lead_a          (lead_a),
    .lead_b          (lead_b),
    .h_active        (loaded_h_active),
    .h_total         (loaded_h_total),
    .v_total         (loaded_v_total),
    .read_fault_a    (read_fault_a),
    .read_fault_b    (read_fault_b),
    .read_misplaced_a(read_misplaced_a),
    .read_misplaced_b(read_misplaced_b),
    .frame_start     (frame_start),
    .line_start      (line_start),
    .decision        (decision),
    .vblank          (vblank),
    .auto_failover   (auto_failover),
    .manual_enable   (manual_enable),
    .manual_select_b (manual_select_b),
    .select_b        (select_b),
    .show_fill       (show_fill),
    .hold_blanking   (hold_blanking),
    .switched        (switched),
    .eligible_a      (eligible_a),
    .eligible_b      (eligible_b),
    .acquiring       (acquiring),
    .gate_enable_a   (gate_enable_a),
    .gate_enable_b   (gate_enable_b),
    .in_window_a     (in_window_a),
    .in_window_b     (in_window_b)
  );

  // phase loop, run while the selected input is trusted and not lost
  assign fill_active = select_b ? fill_b : fill_a;
  assign loop_run = loop_enable & (select_b ? trusted_b & ~lost_b : trusted_a & ~lost_a);
  assign nominal_offset = $signed({1'b0, loaded_h_total}) - $signed({1'b0, loaded_h_active});

  phase_tracker u_phase_tracker (
    .clk            (pix_root_clk),
    .rst_n          (pix_rst_n),
    .frame_start    (frame_start),
    .switched       (switched),
    .enable         (loop_run),
    .fill_active    (fill_active),
    .nominal_offset (nominal_offset),
    .gain_p         (gain_p),
    .gain_i         (gain_i),
    .slew           (slew),
    .pll_trim       (pll_trim)
  );

  // video output
  video_output u_video_output (
    .clk         (pix_root_clk),
    .rst_n       (pix_rst_n),
    .pair_a      (pair_a),
    .pair_b      (pair_b),
    .select_b    (select_b),
    .show_fill   (show_fill),
    .fill_colour (fill_colour),
    .de          (raster_de),
    .hsync       (raster_hsync),
    .vsync       (raster_vsync),
    .video_data  (video_data),
    .video_hsync (video_hsync),
    .video_vsync (video_vsync),
    .video_de    (video_de)
  );

  // registers
  register_file u_register_file (
    .cfg_clk                  (cfg_root_clk),
    .cfg_rst_n                (cfg_rst_n),
    .test_mode                (test_mode),
    .reg_req                  (reg_req),
    .reg_write                (reg_write),
    .reg_addr                 (reg_addr),
    .reg_wdata                (reg_wdata),
    .reg_ack                  (reg_ack),
    .reg_rdata                (reg_rdata),
    .pix_clk                  (pix_root_clk),
    .pix_rst_n                (pix_rst_n),
    .h_active                 (h_active),
    .h_sync_start             (h_sync_start),
    .h_sync_end               (h_sync_end),
    .h_total                  (h_total),
    .v_active                 (v_active),
    .v_sync_start             (v_sync_start),
    .v_sync_end               (v_sync_end),
    .v_total                  (v_total),
    .hsync_high               (hsync_high),
    .vsync_high               (vsync_high),
    .raster_commit            (raster_commit),
    .fill_colour              (fill_colour),
    .auto_failover            (auto_failover),
    .manual_enable            (manual_enable),
    .loop_enable              (loop_enable),
    .manual_select_b          (manual_select_b),
    .gain_p                   (gain_p),
    .gain_i                   (gain_i),
    .slew                     (slew),
    .raster_loaded            (raster_loaded),
    .frame_start              (frame_start),
    .switched                 (switched),
    .lost_a                   (lost_a),
    .link_ok_a                (link_ok_a),
    .trusted_a                (trusted_a),
    .in_window_a              (in_window_a),
    .eligible_a               (eligible_a),
    .lost_b                   (lost_b),
    .link_ok_b                (link_ok_b),
    .trusted_b                (trusted_b),
    .in_window_b              (in_window_b),
    .eligible_b               (eligible_b),
    .select_b                 (select_b),
    .show_fill                (show_fill),
    .acquiring                (acquiring),
    .fill_a                   (fill_a),
    .fill_b                   (fill_b),
    .pll_trim                 (pll_trim),
    .link_a_clk               (link_a_root_clk),
    .link_a_rst_n             (link_a_rst_n),
    .link_a_block_rst_n       (link_a_block_rst_n),
    .link_a_descramble_enable (descramble_enable_a_link),
    .link_a_counter_clear     (counter_clear_a_link),
    .link_a_lane_symbol_lock  (lane_symbol_lock_a_link),
    .link_a_deskew_lock       (deskew_lock_a_link),
    .link_a_scrambler_sync    (scrambler_sync_a_link),
    .link_a_video_present     (video_present_a_link),
    .link_a_code_errors       (code_errors_a_link),
    .link_a_disparity_errors  (disparity_errors_a_link),
    .link_a_msa_htotal        (msa_htotal_a_link),
    .link_a_msa_vtotal        (msa_vtotal_a_link),
    .link_a_msa_hwidth        (msa_hwidth_a_link),
    .link_a_msa_vheight       (msa_vheight_a_link),
    .link_a_frame_count       (frame_count_a_link),
    .link_b_clk               (link_b_root_clk),
    .link_b_rst_n             (link_b_rst_n),
    .link_b_block_rst_n       (link_b_block_rst_n),
    .link_b_descramble_enable (descramble_enable_b_link),
    .link_b_counter_clear     (counter_clear_b_link),
    .link_b_lane_symbol_lock  (lane_symbol_lock_b_link),
    .link_b_deskew_lock       (deskew_lock_b_link),
    .link_b_scrambler_sync    (scrambler_sync_b_link),
    .link_b_video_present     (video_present_b_link),
    .link_b_code_errors       (code_errors_b_link),
    .link_b_disparity_errors  (disparity_errors_b_link),
    .link_b_msa_htotal        (msa_htotal_b_link),
    .link_b_msa_vtotal        (msa_vtotal_b_link),
    .link_b_msa_hwidth        (msa_hwidth_b_link),
    .link_b_msa_vheight       (msa_vheight_b_link),
    .link_b_frame_count       (frame_count_b_link)
  );

endmodule

`default_nettype wire
