// Recovered link clock of one PHY, with loss of lock
module link_clock (
  output logic source_clk,
  output logic clk,
  output logic lock_lost
);
  real period_ns = 12.345;
  real next_edge_ns;
  logic enable;
  bit powered;

  assign clk = source_clk & enable;

  // Once powered the source runs on without a break, so the stream stays
  // genlocked while the receiver's clock is stopped.
  initial begin
    source_clk = 1'b0;
    enable = 1'b0;
    lock_lost = 1'b1;
    wait (powered);
    next_edge_ns = $realtime;
    forever begin
      next_edge_ns += period_ns / 2.0;
      #(next_edge_ns - $realtime);
      source_clk = !source_clk;
    end
  end

  // The gate changes only while the clock is low
  task automatic stop(int lead_cycles);
    lock_lost = 1'b1;
    repeat (lead_cycles)
      @(posedge source_clk);
    @(negedge source_clk);
    enable = 1'b0;
  endtask

  // A short loss flag, the clock left as it is
  task automatic flag(real width_ns);
    lock_lost = 1'b1;
    #(width_ns);
    lock_lost = 1'b0;
  endtask

  // Stop or restart the clock alone, the flag left as it is
  task automatic halt();
    @(negedge source_clk);
    enable = 1'b0;
  endtask

  task automatic resume();
    @(negedge source_clk);
    enable = 1'b1;
  endtask

  task automatic start(int release_cycles);
    @(negedge source_clk);
    enable = 1'b1;
    repeat (release_cycles)
      @(posedge source_clk);
    @(negedge source_clk);
    lock_lost = 1'b0;
  endtask
endmodule
