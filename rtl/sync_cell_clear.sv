`default_nettype none

// A two-flop synchronizer whose first stage also has a clear of its own. The
// second stage is on rst_n alone, so its output changes only at clock edges.
module sync_cell_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage[0] <= 1'b0;
    end else begin
      stage[0] <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[1] <= 1'b0;
    end else begin
      stage[1] <= stage[0];
    end
  end

  assign q = stage[1];

endmodule

`default_nettype wire
