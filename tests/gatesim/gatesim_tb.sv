// Top-level bench on the routed netlist with the layout's delays, every pixel-clock flop held to known values
module gatesim_tb;
  dprx_tb bench ();

  // The bench runs the reset raster's frame (1,284,400 clocks) with the pixel
  // clock at 2 ns, which no netlist with real delays can follow. Here that frame
  // runs at the test's own period, and the watchdog gets the time it adds.
  localparam real RESET_FRAME_CLOCKS = 1040.0 * 1235.0;

  real fast_start_ns;

  always @(bench.u_pll.centre_ns) begin
    if (bench.u_pll.centre_ns < bench.pixel_period_ns) begin
      fast_start_ns = bench.u_pll.centre_ns;
      bench.watchdog_ns += RESET_FRAME_CLOCKS * (bench.pixel_period_ns - fast_start_ns);
      bench.u_pll.set_centre(bench.pixel_period_ns);
      $display("GATESIM reset raster frame at %0.3f ns instead of %0.1f ns, watchdog at %0.0f ns",
               bench.pixel_period_ns, fast_start_ns, bench.watchdog_ns);
    end
  end

  // The macros start with known contents, as silicon does, so that an unknown
  // value below comes from the logic and not from a row read before its first write.
  `define FILL(bank) foreach (bench.dut.bank.memory[row]) bench.dut.bank.memory[row] = $urandom;

  initial begin
    `FILL(\u_line_buffer_a.u_bank0.u_macro )
    `FILL(\u_line_buffer_a.u_bank1.u_macro )
    `FILL(\u_line_buffer_a.u_bank2.u_macro )
    `FILL(\u_line_buffer_b.u_bank0.u_macro )
    `FILL(\u_line_buffer_b.u_bank1.u_macro )
    `FILL(\u_line_buffer_b.u_bank2.u_macro )
  end

  // pixel-clock flops
  bit checking;
  realtime released_ns;
  longint checks;
  int unknown_registers;
  bit seen_unknown [int];

  `include "pixel_registers.svh"

  function automatic void check(int index, logic value);
    if (!checking)
      return;
    checks++;
    if ($isunknown(value) && !seen_unknown.exists(index)) begin
      seen_unknown[index] = 1'b1;
      unknown_registers++;
      $error("%0.3f ns: dut.%s is unknown", $realtime, register_names[index]);
    end
  endfunction

  // Timing checks count from here: before the first reset the clock network
  // still settles from unknown values.
  initial begin
    wait (bench.rst_n === 1'b0);
    wait (bench.rst_n === 1'b1);
    $display("GATESIM reset released at %0.3f ns", $realtime);
  end

  // Every word through the crossing FIFOs, checked at their flops
  `include "fifo_probes.svh"

  always @(fifo_a.monitor.failed)
    bench.fail({"fifo A: ", fifo_a.monitor.last_error});

  always @(fifo_b.monitor.failed)
    bench.fail({"fifo B: ", fifo_b.monitor.last_error});

  // flag edges, to place a violation against them
  always @(posedge bench.link_a_lock_lost)
    $display("GATESIM link A lost at %0.3f ns", $realtime);

  always @(posedge bench.link_b_lock_lost)
    $display("GATESIM link B lost at %0.3f ns", $realtime);

  always @(negedge bench.link_a_lock_lost)
    $display("GATESIM link A lock regained at %0.3f ns", $realtime);

  always @(negedge bench.link_b_lock_lost)
    $display("GATESIM link B lock regained at %0.3f ns", $realtime);

  // Every flop is checked once when the pixel domain leaves reset, and then at
  // each change of its output, whenever that falls.
  initial begin
    wait (pixel_reset_n === 1'b0);
    wait (pixel_reset_n === 1'b1);
    checking = 1'b1;
    released_ns = $realtime;
    check_all();
  end

  // A run given +stop_ns=N ends there without a verdict of the bench.
  initial begin
    real stop_ns;
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("GATESIM STOPPED at %0.0f ns", $realtime);
      $finish;
    end
  end

  final begin
    $display("GATESIM sync: %0d sync errors, output sync %s", bench.u_video.sync_errors,
             bench.u_video.sync_lost ? "lost" : "kept");
    if (!checking)
      $display("GATESIM FAIL: the pixel domain never left reset");
    else if (unknown_registers != 0)
      $display("GATESIM FAIL: %0d pixel-clock flops unknown after the pixel reset", unknown_registers);
    else
      $display("GATESIM PASS: %0d pixel-clock flops, %0d value changes checked from %0.1f ns", REGISTERS, checks,
               released_ns);
  end

  `undef FILL
endmodule
