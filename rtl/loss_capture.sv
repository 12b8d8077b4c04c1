`default_nettype none

// Holds a loss flag of any width until the pixel side has seen it. The flag
// sets two flops asynchronously, one on each edge of the pixel clock, and
// both clear at the first edge of their own at which the loss synchronizer
// behind them shows the loss and the flag is low. A flag that ends just
// before one edge can leave that edge's flop clear, because the flop then
// loads its input before its own output has risen. The other edge is half a
// clock away, so its flop always keeps the flag.
module loss_capture (
  input  logic clk,
  input  logic lock_lost,
  input  logic test_mode,
  input  logic seen,
  output logic held
);

  logic set;
  logic held_rise;
  logic held_fall;

  // In test mode the flag is gated off and the flops only clear.
  assign set = lock_lost & ~test_mode;

  always_ff @(posedge clk or posedge set) begin
    if (set) begin
      held_rise <= 1'b1;
    end else if (seen) begin
      held_rise <= 1'b0;
    end
  end

  always_ff @(negedge clk or posedge set) begin
    if (set) begin
      held_fall <= 1'b1;
    end else if (seen) begin
      held_fall <= 1'b0;
    end
  end

  assign held = held_rise | held_fall;

endmodule

`default_nettype wire
