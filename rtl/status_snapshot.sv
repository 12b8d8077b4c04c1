`default_nettype none

// Copies a set of status values into another clock domain as one snapshot.
// The source captures its held copy and flips the request toggle whenever the
// last snapshot has been acknowledged, so snapshots follow each other while
// both clocks run. The destination acknowledges every toggle and copies the
// held values in one cycle when the source marks them valid. Only the block
// reset clears the handshake. A reset of the source domain alone clears the
// valid flag and stops the captures until it ends, so a copy captured as that
// reset asserted is never taken. Both copies are clocked through clock gates
// that open only in the cycle they load, in block reset and in test mode.
module status_snapshot #(
  parameter int WIDTH          = 8,
  parameter bit HELD_RESET     = 1'b1,
  parameter int REQUEST_STAGES = 2
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_block_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  input  logic             test_mode
);

  logic             request;
  logic             held_valid;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held_data;
  logic             request_sync;
  logic             valid_sync;
  logic             acknowledge;
  logic             source_load;
  logic             destination_load;
  logic             source_gated_clk;
  logic             destination_gated_clk;

  // source side
  sync_cell u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_block_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign source_load = (acknowledge_sync == request);

  // The gate is closed while the source domain alone is in reset. It is open in
  // block reset, since a simulator applies an asynchronous reset only on its
  // edge or at a clock edge, and a reset held from time zero would otherwise
  // never reach the gated flops.
  clock_gate u_source_gate (
    .clk         (source_clk),
    .enable      ((source_load & source_rst_n) | ~source_block_rst_n),
    .test_enable (test_mode),
    .clk_gated   (source_gated_clk)
  );

  always_ff @(posedge source_gated_clk or negedge source_block_rst_n) begin
    if (!source_block_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= ~request;
    end
  end

  always_ff @(posedge source_gated_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= 1'b1;
    end
  end

  // Without HELD_RESET the held copy keeps its last capture through a reset of
  // the source alone, so a reset never changes it under a copy.
  if (HELD_RESET) begin : g_held_reset
    always_ff @(posedge source_gated_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        held_data <= '0;
      end else begin
        held_data <= source_data;
      end
    end
  end else begin : g_held_kept
    always_ff @(posedge source_gated_clk) begin
      held_data <= source_data;
    end
  end

  // destination side
  // With a reset of the source alone, the toggle takes one stage more than the
  // valid flag, so the flag's clear is always seen before a toggle from the
  // same edge.
  sync_cell #(
    .STAGES (REQUEST_STAGES)
  ) u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_cell u_valid_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (held_valid),
    .q     (valid_sync)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign destination_load = valid_sync & (request_sync != acknowledge);

  clock_gate u_destination_gate (
    .clk         (destination_clk),
    .enable      (destination_load | ~destination_rst_n),
    .test_enable (test_mode),
    .clk_gated   (destination_gated_clk)
  );

  always_ff @(posedge destination_gated_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data <= '0;
    end else begin
      destination_data <= held_data;
    end
  end

endmodule

`default_nettype wire
