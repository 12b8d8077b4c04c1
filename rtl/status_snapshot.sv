`default_nettype none

// Copies a set of status values into another clock domain as one snapshot.
// The source captures its held copy and flips the request toggle whenever the
// last snapshot has been acknowledged, so snapshots follow each other while
// both clocks run. The destination copies the held values in one cycle when
// its synchronized toggle differs from its acknowledge.
module status_snapshot #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held_data;
  logic             request_sync;
  logic             acknowledge;

  // source side
  sync_cell u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      held_data <= '0;
    end else if (acknowledge_sync == request) begin
      request <= ~request;
      held_data <= source_data;
    end
  end

  // destination side
  sync_cell u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_data <= '0;
    end else if (request_sync != acknowledge) begin
      acknowledge <= request_sync;
      destination_data <= held_data;
    end
  end

endmodule

`default_nettype wire
