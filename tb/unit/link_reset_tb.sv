`timescale 1ns / 1ps
`default_nettype none

module link_reset_tb;

  // Each period is split into whole picoseconds, so rounding never shortens it.
  localparam realtime PIXEL_HIGH = 6.443ns;
  localparam realtime PIXEL_LOW = 6.443ns;
  localparam realtime PIXEL_PERIOD = PIXEL_HIGH + PIXEL_LOW;
  localparam realtime LINK_A_HIGH = 6.173ns;
  localparam realtime LINK_A_LOW = 6.172ns;
  localparam realtime LINK_B_HIGH = 6.203ns;
  localparam realtime LINK_B_LOW = 6.203ns;
  localparam realtime CONFIG_HIGH = 18.519ns;
  localparam realtime CONFIG_LOW = 18.518ns;
  localparam realtime LINK_PERIOD[2] = '{LINK_A_HIGH + LINK_A_LOW, LINK_B_HIGH + LINK_B_LOW};

  // Allowance for the simulator's picosecond rounding of the flag's edges
  localparam realtime TOLERANCE = 0.05ns;

  localparam realtime PHASE_STEP = 0.25ns;
  localparam int      PRINTED = 12;

  logic        link_a_clk = 1'b0;
  logic        link_b_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        link_a_lock_lost = 1'b0;
  logic        link_b_lock_lost = 1'b0;
  logic        rst_n = 1'b0;
  wire  [47:0] video_data;
  wire         video_hsync;
  wire         video_vsync;
  wire         video_de;
  wire  [23:0] pll_trim;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  dprx dut (
    .link_a_clk       (link_a_clk),
    .link_a_symbols   (80'd0),
    .link_a_lock_lost (link_a_lock_lost),
    .link_b_clk       (link_b_clk),
    .link_b_symbols   (80'd0),
    .link_b_lock_lost (link_b_lock_lost),
    .pix_clk          (pix_clk),
    .video_data       (video_data),
    .video_hsync      (video_hsync),
    .video_vsync      (video_vsync),
    .video_de         (video_de),
    .pll_trim         (pll_trim),
    .cfg_clk          (cfg_clk),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (8'h00),
    .reg_wdata        (32'd0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .rst_n            (rst_n),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(PIXEL_LOW) pix_clk = 1'b1;
      #(PIXEL_HIGH) pix_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(LINK_A_LOW) link_a_clk = 1'b1;
      #(LINK_A_HIGH) link_a_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(LINK_B_LOW) link_b_clk = 1'b1;
      #(LINK_B_HIGH) link_b_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(CONFIG_LOW) cfg_clk = 1'b1;
      #(CONFIG_HIGH) cfg_clk = 1'b0;
    end
  end

  // Both flags rise together, so each link reset is judged against the same flag
  bit      checking = 1'b0;
  int      flags = 0;
  realtime flag_start;
  realtime flag_width;
  realtime flag_phase;

  int      resets[2];
  int      resets_this_flag[2];
  bit      in_reset[2];
  realtime reset_fall[2];
  realtime shortest[2];
  realtime longest[2];
  realtime longest_margin[2];
  realtime latest_assertion[2];
  int      short_resets[2];
  int      long_resets[2];
  int      count_errors[2];
  int      printed = 0;

  function automatic void complain(input string message);
    if (printed < PRINTED) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
    printed++;
  endfunction

  function automatic string link_name(input int link);
    return link != 0 ? "B" : "A";
  endfunction

  function automatic string flag_text();
    return $sformatf("flag %0d, %0.3f ns wide at %0.3f ns after a pixel edge", flags, flag_width, flag_phase);
  endfunction

  // Floor: three pixel clocks and one link clock, whatever the flag
  function automatic realtime floor_width(input int link);
    return 3.0 * PIXEL_PERIOD + LINK_PERIOD[link] - TOLERANCE;
  endfunction

  // Bound, with both capture flops setting: the synchronized loss falls at
  // most five pixel clocks after the flag rises, or three after it falls,
  // and the link leaves reset at the second link edge after that.
  function automatic realtime bound_width(input int link, input realtime width);
    realtime held = 5.0 * PIXEL_PERIOD > width + 3.0 * PIXEL_PERIOD ? 5.0 * PIXEL_PERIOD : width + 3.0 * PIXEL_PERIOD;

    return held + 2.0 * LINK_PERIOD[link] + TOLERANCE;
  endfunction

  function automatic void reset_fell(input int link);
    if (!checking) begin
      return;
    end
    in_reset[link] = 1'b1;
    reset_fall[link] = $realtime;
    resets[link]++;
    resets_this_flag[link]++;
    if ($realtime - flag_start > latest_assertion[link]) begin
      latest_assertion[link] = $realtime - flag_start;
    end
  endfunction

  function automatic void reset_rose(input int link);
    realtime width = $realtime - reset_fall[link];

    if (!checking || !in_reset[link]) begin
      return;
    end
    in_reset[link] = 1'b0;
    shortest[link] = width < shortest[link] ? width : shortest[link];
    longest[link] = width > longest[link] ? width : longest[link];
    if (width - (bound_width(link, flag_width) - TOLERANCE) > longest_margin[link]) begin
      longest_margin[link] = width - (bound_width(link, flag_width) - TOLERANCE);
    end
    if (width < floor_width(link)) begin
      short_resets[link]++;
      complain($sformatf("%s: link %s reset %0.3f ns, shorter than %0.3f ns", flag_text(), link_name(link), width,
                         floor_width(link)));
    end
    if (width > bound_width(link, flag_width)) begin
      long_resets[link]++;
      complain($sformatf("%s: link %s reset %0.3f ns, longer than %0.3f ns", flag_text(), link_name(link), width,
                         bound_width(link, flag_width)));
    end
  endfunction

  always @(negedge dut.link_a_rst_n) reset_fell(0);
  always @(posedge dut.link_a_rst_n) reset_rose(0);
  always @(negedge dut.link_b_rst_n) reset_fell(1);
  always @(posedge dut.link_b_rst_n) reset_rose(1);

  // Every flag must give exactly one reset on each link, ended before the next flag
  function automatic void count_resets();
    for (int link = 0; link < 2; link++) begin
      if (resets_this_flag[link] != 1 || in_reset[link]) begin
        count_errors[link]++;
        complain($sformatf("%s: %0d link %s resets%s", flag_text(), resets_this_flag[link], link_name(link),
                           in_reset[link] ? ", the last still asserted" : ""));
      end
      resets_this_flag[link] = 0;
    end
  endfunction

  function automatic bit quiet();
    return dut.link_a_rst_n && dut.link_b_rst_n && !dut.lost_a && !dut.lost_b && !dut.loss_held_a
           && !dut.loss_held_b;
  endfunction

  // Four quiet pixel clocks close the last flag
  task automatic settle();
    int settled = 0;

    while (settled < 4) begin
      @(posedge pix_clk);
      settled = quiet() ? settled + 1 : 0;
    end
    if (checking && flags > 0) begin
      count_resets();
    end
  endtask

  task automatic raise_flag(input realtime width, input realtime phase);
    settle();
    #(phase);
    flags++;
    flag_start = $realtime;
    flag_width = width;
    flag_phase = phase;
    link_a_lock_lost = 1'b1;
    link_b_lock_lost = 1'b1;
    #(width);
    link_a_lock_lost = 1'b0;
    link_b_lock_lost = 1'b0;
  endtask

  initial begin
    #5ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

  initial begin
    automatic realtime widths[] = '{0.7ns, 1.0ns, 1.5ns, 2.0ns, 3.0ns, 4.0ns, 5.0ns, 6.0ns, 6.443ns, 7.0ns,
                                    8.0ns, 9.0ns, 10.0ns, 11.0ns, 12.0ns, 12.886ns, 14.0ns, 16.0ns, 18.0ns,
                                    20.0ns, 22.0ns, 24.0ns, 25.772ns, 27.0ns, 30.0ns, 33.0ns, 36.0ns,
                                    38.658ns, 40.0ns};
    automatic int      failures = 0;

    for (int link = 0; link < 2; link++) begin
      shortest[link] = 1.0e6;
      longest[link] = 0.0;
      longest_margin[link] = -1.0e6;
      latest_assertion[link] = 0.0;
    end

    #200.0;
    rst_n = 1'b1;
    #800.0;
    checking = 1'b1;

    foreach (widths[w]) begin
      for (realtime phase = 0.5 * PHASE_STEP; phase < PIXEL_PERIOD; phase += PHASE_STEP) begin
        raise_flag(widths[w], phase);
      end
    end
    settle();
    checking = 1'b0;

    for (int link = 0; link < 2; link++) begin
      $display("link %s, %0d flags: %0d resets, %0d count errors, %0.3f to %0.3f ns wide (floor %0.3f ns), %0d shorter, %0d longer than the bound (closest %0.3f ns), asserted within %0.3f ns of the flag",
               link_name(link), flags, resets[link], count_errors[link], shortest[link], longest[link],
               floor_width(link), short_resets[link], long_resets[link], -longest_margin[link],
               latest_assertion[link]);
      failures += count_errors[link] + short_resets[link] + long_resets[link];
    end
    if (printed > PRINTED) begin
      $display("%0d more errors not printed", printed - PRINTED);
    end

    if (failures == 0 && flags > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d violations", failures);
    end
    $finish;
  end

endmodule

`default_nettype wire
