`default_nettype none

// Copies a set of status values into another clock domain as one snapshot.
// The source captures its held copy and flips the request toggle whenever the
// last snapshot has been acknowledged, so snapshots follow each other while
// both clocks run. The destination copies the held values in one cycle when
// its synchronized toggle changes and it sees the source out of reset. Both
// copies are clocked through clock gates that open only in the cycle they
// load, in reset and in test mode.
module status_snapshot #(
  parameter int WIDTH      = 8,
  parameter bit HELD_RESET = 1'b1
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  input  logic             test_mode
);

  logic             request;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held_data;
  logic             request_sync;
  logic             source_running;
  logic             acknowledge;
  logic             source_load;
  logic             destination_load;
  logic             source_gated_clk;
  logic             destination_gated_clk;

  // source side
  sync_cell u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign source_load = (acknowledge_sync == request);

  // Each gate is also open while its side is in reset. A simulator applies an
  // asynchronous reset only on its edge or at a clock edge, so a reset held from
  // time zero would otherwise never reach the gated flops.
  clock_gate u_source_gate (
    .clk         (source_clk),
    .enable      (source_load | ~source_rst_n),
    .test_enable (test_mode),
    .clk_gated   (source_gated_clk)
  );

  always_ff @(posedge source_gated_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= ~request;
    end
  end

  // held copy
  // Without HELD_RESET the held copy keeps the last capture through a reset of
  // the source alone, so that the destination never copies a cleared snapshot
  // while it may still be sampling the held copy. Its gate is closed in reset.
  if (HELD_RESET) begin : g_held_reset
    always_ff @(posedge source_gated_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        held_data <= '0;
      end else begin
        held_data <= source_data;
      end
    end
  end else begin : g_held_kept
    logic held_gated_clk;

    clock_gate u_held_gate (
      .clk         (source_clk),
      .enable      (source_load & source_rst_n),
      .test_enable (test_mode),
      .clk_gated   (held_gated_clk)
    );

    always_ff @(posedge held_gated_clk) begin
      held_data <= source_data;
    end
  end

  // destination side
  // The toggle takes one stage more than the source's reset, so a toggle that
  // a reset of the source causes is never seen before that reset is.
  sync_cell #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_cell u_source_reset_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (source_rst_n),
    .q     (source_running)
  );

  // The acknowledge follows the toggle every cycle. A toggle that arrives while
  // the source is seen in reset is acknowledged without a copy, so a held copy
  // taken as the reset asserted is never copied.
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign destination_load = source_running & (request_sync != acknowledge);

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
