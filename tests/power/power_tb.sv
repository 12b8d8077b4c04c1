// Top-level bench for activity runs, ended at the close of the power window
module power_tb;
  dprx_tb bench ();

  // The simulator records the activity of bench.dut from the window's start,
  // and the run ends with the window, so the record covers the window alone.
  initial begin
    real start_ns;
    real end_ns;
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns))
      $fatal(1, "power window unset: give +window_start_ns and +window_end_ns");
    if (end_ns <= start_ns)
      $fatal(1, "power window empty: %0.0f to %0.0f ns", start_ns, end_ns);

    #(end_ns);
    $display("POWER WINDOW %0.0f %0.0f ns", start_ns, $realtime);
    $finish;
  end
endmodule
