`default_nettype none

// Carries a set of settings into another clock domain with a toggle handshake.
// The source loads its held copy and flips the request toggle when a change is
// pending, the last transfer has been acknowledged and it sees the destination
// out of reset. The destination loads the held copy when its synchronized
// toggle differs from its acknowledge, and once in its first cycle after each
// of its resets whatever the toggle's value. One event bit rides along as a
// toggle of its own and gives a pulse where it is loaded. Each side's held
// registers are clocked through a clock gate, opened by the start on the source
// side and by the load on the destination side, and held open in reset and in
// test mode.
//
// With CLEAR_ON_DESTINATION_RESET set (the default), the destination's reset
// also clears the first stage of the source side's synchronizer of that reset
// asynchronously, while the second stage stays on the source reset alone. A
// destination reset of any width then lets no start leave after the first
// source edge that follows its assertion (a start can still leave at that
// edge) until two source edges after it ends, and the start stays a function
// of registers on the source clock.
module settings_transfer #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               CLEAR_ON_DESTINATION_RESET = 1'b1
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_pending,
  input  logic [WIDTH-1:0] source_data,
  input  logic             source_event,
  output logic             source_start,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_event,
  input  logic             test_mode
);

  logic             request;
  logic             acknowledge_sync;
  logic             destination_running;
  logic             destination_clear_n;
  logic [WIDTH-1:0] held_data;
  logic             held_event;
  logic             request_sync;
  logic             acknowledge;
  logic             loaded;
  logic             event_seen;
  logic             load;
  logic             source_gated_clk;
  logic             destination_gated_clk;

  // source side
  sync_cell u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The destination's reset reaches this side two clocks late on release, so
  // the held copy cannot change while the destination makes its first load.
  // With CLEAR_ON_DESTINATION_RESET its assertion clears the first stage at
  // once, whatever the reset's width. The first stage then takes its clear as
  // its data too, which is the same value whenever the clear is released, so
  // that data and clear come down one wire and change together in the layout.
  assign destination_clear_n = source_rst_n & (destination_rst_n | ~CLEAR_ON_DESTINATION_RESET);

  sync_cell_clear u_destination_reset_sync (
    .clk     (source_clk),
    .rst_n   (source_rst_n),
    .clear_n (destination_clear_n),
    .d       (CLEAR_ON_DESTINATION_RESET ? destination_clear_n : destination_rst_n),
    .q       (destination_running)
  );

  assign source_start = source_pending & destination_running & (acknowledge_sync == request);

  // Each gate is also open while its side is in reset. A simulator applies an
  // asynchronous reset only on its edge or at a clock edge, so a reset held from
  // time zero would otherwise never reach the gated flops.
  clock_gate u_source_gate (
    .clk         (source_clk),
    .enable      (source_start | ~source_rst_n),
    .test_enable (test_mode),
    .clk_gated   (source_gated_clk)
  );

  always_ff @(posedge source_gated_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      held_data <= RESET_VALUE;
      held_event <= 1'b0;
    end else begin
      request <= ~request;
      held_data <= source_data;
      held_event <= held_event ^ source_event;
    end
  end

  // destination side
  sync_cell u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign load = ~loaded | (request_sync != acknowledge);

  // The first load after a reset takes the event toggle without a pulse,
  // because the reset already cleared what the event would act on.
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_event <= 1'b0;
    end else begin
      destination_event <= load & loaded & (held_event ^ event_seen);
    end
  end

  clock_gate u_destination_gate (
    .clk         (destination_clk),
    .enable      (load | ~destination_rst_n),
    .test_enable (test_mode),
    .clk_gated   (destination_gated_clk)
  );

  always_ff @(posedge destination_gated_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      loaded <= 1'b0;
      event_seen <= 1'b0;
      destination_data <= RESET_VALUE;
    end else begin
      acknowledge <= request_sync;
      loaded <= 1'b1;
      event_seen <= held_event;
      destination_data <= held_data;
    end
  end

endmodule

`default_nettype wire
