`default_nettype none

// One link's receiver from raw lane words to pixel pairs and status. The
// decoders register the input words, so their word register is the input
// register of the link pipeline.

module link_rx #(
  parameter int DESKEW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] symbols,
  input  logic        descramble_enable,
  input  logic        counter_clear,
  output logic        pair_valid,
  output logic [49:0] pair_data,
  output logic [3:0]  lane_symbol_lock,
  output logic        deskew_lock,
  output logic        scrambler_sync,
  output logic        video_present,
  output logic [63:0] code_errors,
  output logic [63:0] disparity_errors,
  output logic [15:0] msa_htotal,
  output logic [15:0] msa_vtotal,
  output logic [15:0] msa_hwidth,
  output logic [15:0] msa_vheight,
  output logic [15:0] frame_count
);

  logic [71:0]     decoded;
  logic [7:0]      code_error;
  logic [7:0]      disparity_error;
  logic [71:0]     aligned;
  logic            aligned_valid;
  logic            alignment_moved;
  logic [1:0][3:0] slot_reset;
  logic [1:0]      reset_all;
  logic [1:0]      reset_several;
  logic            sync_drop;
  logic [71:0]     descrambled;
  // The lanes share one valid and one sync, so the unpacker reads lane 0's
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]      descrambled_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]      synced;

  // Decode
  symbol_decoder u_decoder0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .symbols        (symbols[19:0]),
    .decoded        (decoded[17:0]),
    .code_error     (code_error[1:0]),
    .disparity_error(disparity_error[1:0])
  );

  symbol_decoder u_decoder1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .symbols        (symbols[39:20]),
    .decoded        (decoded[35:18]),
    .code_error     (code_error[3:2]),
    .disparity_error(disparity_error[3:2])
  );

  symbol_decoder u_decoder2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .symbols        (symbols[59:40]),
    .decoded        (decoded[53:36]),
    .code_error     (code_error[5:4]),
    .disparity_error(disparity_error[5:4])
  );

  symbol_decoder u_decoder3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .symbols        (symbols[79:60]),
    .decoded        (decoded[71:54]),
    .code_error     (code_error[7:6]),
    .disparity_error(disparity_error[7:6])
  );

  // Deskew
  lane_deskew #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) u_lane_deskew (
    .clk            (clk),
    .rst_n          (rst_n),
    .lanes_in       (decoded),
    .lanes_out      (aligned),
    .aligned_valid  (aligned_valid),
    .alignment_moved(alignment_moved),
    .deskew_lock    (deskew_lock)
  );

  // SR on all four lanes sets the LFSRs. SR on two or three lanes is taken as
  // the source's SR with lanes lost, after which the LFSRs are out of step, so
  // it drops sync. SR on one lane alone is a stray symbol and leaves both.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 4; l++) begin
        slot_reset[s][l] = aligned[18*l + 9*s + 8] && (aligned[18*l + 9*s +: 8] == 8'h1C);
      end
      reset_all[s] = &slot_reset[s];
      reset_several[s] = !reset_all[s] && ((slot_reset[s][0] && (|slot_reset[s][3:1])) ||
                                           (slot_reset[s][1] && (|slot_reset[s][3:2])) ||
                                           (slot_reset[s][2] && slot_reset[s][3]));
    end
  end

  assign sync_drop = alignment_moved || (|reset_several);

  // Descramble
  descrambler u_descrambler0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (descramble_enable),
    .lane_in     (aligned[17:0]),
    .in_valid    (aligned_valid),
    .reset_first (reset_all[0]),
    .reset_second(reset_all[1]),
    .sync_drop   (sync_drop),
    .lane_out    (descrambled[17:0]),
    .out_valid   (descrambled_valid[0]),
    .synced      (synced[0])
  );

  descrambler u_descrambler1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (descramble_enable),
    .lane_in     (aligned[35:18]),
    .in_valid    (aligned_valid),
    .reset_first (reset_all[0]),
    .reset_second(reset_all[1]),
    .sync_drop   (sync_drop),
    .lane_out    (descrambled[35:18]),
    .out_valid   (descrambled_valid[1]),
    .synced      (synced[1])
  );

  descrambler u_descrambler2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (descramble_enable),
    .lane_in     (aligned[53:36]),
    .in_valid    (aligned_valid),
    .reset_first (reset_all[0]),
    .reset_second(reset_all[1]),
    .sync_drop   (sync_drop),
    .lane_out    (descrambled[53:36]),
    .out_valid   (descrambled_valid[2]),
    .synced      (synced[2])
  );

  descrambler u_descrambler3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (descramble_enable),
    .lane_in     (aligned[71:54]),
    .in_valid    (aligned_valid),
    .reset_first (reset_all[0]),
    .reset_second(reset_all[1]),
    .sync_drop   (sync_drop),
    .lane_out    (descrambled[71:54]),
    .out_valid   (descrambled_valid[3]),
    .synced      (synced[3])
  );

  // Unpack
  stream_unpacker u_stream_unpacker (
    .clk              (clk),
    .rst_n            (rst_n),
    .descramble_enable(descramble_enable),
    .lanes            (descrambled),
    .lanes_valid      (descrambled_valid[0]),
    .sync_lost        (!synced[0]),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .video_present    (video_present),
    .msa_htotal       (msa_htotal),
    .msa_vtotal       (msa_vtotal),
    .msa_hwidth       (msa_hwidth),
    .msa_vheight      (msa_vheight),
    .frame_count      (frame_count)
  );

  // Status
  link_monitor u_link_monitor (
    .clk             (clk),
    .rst_n           (rst_n),
    .counter_clear   (counter_clear),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .synced          (synced),
    .lane_symbol_lock(lane_symbol_lock),
    .scrambler_sync  (scrambler_sync),
    .code_errors     (code_errors),
    .disparity_errors(disparity_errors)
  );

endmodule

`default_nettype wire
