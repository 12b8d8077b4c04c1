`timescale 1ns/1ps
`default_nettype none

module register_file_tb;

  logic        cfg_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        link_a_clk = 1'b0;
  logic        link_b_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        link_a_rst_n = 1'b0;
  logic        link_b_rst_n = 1'b0;
  logic        link_a_block_rst_n = 1'b0;
  logic        link_b_block_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  bit          link_a_running = 1'b1;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [11:0] h_active;
  logic [11:0] h_sync_start;
  logic [11:0] h_sync_end;
  logic [11:0] h_total;
  logic [11:0] v_active;
  logic [11:0] v_sync_start;
  logic [11:0] v_sync_end;
  logic [11:0] v_total;
  logic        hsync_high;
  logic        vsync_high;
  logic        raster_commit;
  logic [23:0] fill_colour;
  logic        auto_failover;
  logic        manual_enable;
  logic        loop_enable;
  logic        manual_select_b;
  logic [15:0] gain_p;
  logic [15:0] gain_i;
  logic [11:0] slew;

  logic        raster_loaded = 1'b0;
  logic        frame_start = 1'b0;
  logic        switched = 1'b0;
  logic        lost_a = 1'b0;
  logic        link_ok_a = 1'b0;
  logic        trusted_a = 1'b0;
  logic        in_window_a = 1'b0;
  logic        eligible_a = 1'b0;
  logic        lost_b = 1'b0;
  logic        link_ok_b = 1'b0;
  logic        trusted_b = 1'b0;
  logic        in_window_b = 1'b0;
  logic        eligible_b = 1'b0;
  logic        select_b = 1'b0;
  logic        show_fill = 1'b0;
  logic        acquiring = 1'b0;
  logic [15:0] fill_a = '0;
  logic [15:0] fill_b = '0;
  logic [23:0] pll_trim = '0;

  logic        link_a_descramble_enable;
  logic        link_a_counter_clear;
  logic [3:0]  link_a_lane_symbol_lock = '0;
  logic        link_a_deskew_lock = 1'b0;
  logic        link_a_scrambler_sync = 1'b0;
  logic        link_a_video_present = 1'b0;
  logic [63:0] link_a_code_errors = '0;
  logic [63:0] link_a_disparity_errors = '0;
  logic [15:0] link_a_msa_htotal = '0;
  logic [15:0] link_a_msa_vtotal = '0;
  logic [15:0] link_a_msa_hwidth = '0;
  logic [15:0] link_a_msa_vheight = '0;
  logic [15:0] link_a_frame_count = '0;
  logic        link_b_descramble_enable;
  logic        link_b_counter_clear;
  logic [3:0]  link_b_lane_symbol_lock = '0;
  logic        link_b_deskew_lock = 1'b0;
  logic        link_b_scrambler_sync = 1'b0;
  logic        link_b_video_present = 1'b0;
  logic [63:0] link_b_code_errors = '0;
  logic [63:0] link_b_disparity_errors = '0;
  logic [15:0] link_b_msa_htotal = '0;
  logic [15:0] link_b_msa_vtotal = '0;
  logic [15:0] link_b_msa_hwidth = '0;
  logic [15:0] link_b_msa_vheight = '0;
  logic [15:0] link_b_frame_count = '0;

  int          errors = 0;
  int          commits = 0;
  int          clears_a = 0;
  logic        request_before;
  int          clears_b = 0;
  int          acks = 0;

  register_file dut (.*);

  always #18.5 cfg_clk = ~cfg_clk;
  always #6.5 pix_clk = ~pix_clk;
  always #6.2 link_a_clk = ~link_a_clk & link_a_running;
  always #6.1 link_b_clk = ~link_b_clk;

  always @(posedge pix_clk) begin
    if (raster_commit) begin
      commits <= commits + 1;
    end
  end

  always @(posedge link_a_clk) begin
    if (link_a_counter_clear) begin
      clears_a <= clears_a + 1;
    end
  end

  always @(posedge link_b_clk) begin
    if (link_b_counter_clear) begin
      clears_b <= clears_b + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (reg_ack) begin
      acks <= acks + 1;
    end
  end

  // edges of each gated clock and of the clock in front of its gate
  localparam int GATES = 13;

  logic [GATES-1:0] gated_clocks;
  logic [GATES-1:0] gate_clocks;
  int               gated_edges[GATES];
  int               gate_edges[GATES];
  logic [GATES-1:0] mismatched;

  assign gated_clocks = {
    dut.write_clk,
    dut.u_pixel_settings.source_gated_clk, dut.u_pixel_settings.destination_gated_clk,
    dut.u_link_a_settings.source_gated_clk, dut.u_link_a_settings.destination_gated_clk,
    dut.u_link_b_settings.source_gated_clk, dut.u_link_b_settings.destination_gated_clk,
    dut.u_pixel_status.source_gated_clk, dut.u_pixel_status.destination_gated_clk,
    dut.u_link_a_status.source_gated_clk, dut.u_link_a_status.destination_gated_clk,
    dut.u_link_b_status.source_gated_clk, dut.u_link_b_status.destination_gated_clk
  };

  assign gate_clocks = {
    cfg_clk,
    cfg_clk, pix_clk,
    cfg_clk, link_a_clk,
    cfg_clk, link_b_clk,
    pix_clk, cfg_clk,
    link_a_clk, cfg_clk,
    link_b_clk, cfg_clk
  };

  for (genvar gate = 0; gate < GATES; gate++) begin : g_edges
    always @(posedge gated_clocks[gate]) begin
      gated_edges[gate]++;
    end

    always @(posedge gate_clocks[gate]) begin
      gate_edges[gate]++;
    end
  end

  initial begin
    #2ms;
    $display("UNIT FAIL watchdog");
    $finish;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge cfg_clk); while (!reg_ack);
    read_data = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    check(ignored == '0, "read data is 0 for a write");
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      errors++;
      $error("address %h read %h, expected %h", address, value, expected);
    end
  endtask

  task automatic settle();
    repeat (12) @(posedge cfg_clk);
  endtask

  // the register map's read-write registers and their reset values
  typedef struct {
    logic [7:0]  address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t map[] = '{
    '{8'h04, 32'h5, 32'hf}, '{8'h05, 32'h0, 32'hffffff},
    '{8'h08, 32'd960, 32'hfff}, '{8'h09, 32'd984, 32'hfff},
    '{8'h0A, 32'd1000, 32'hfff}, '{8'h0B, 32'd1040, 32'hfff},
    '{8'h0C, 32'd1200, 32'hfff}, '{8'h0D, 32'd1203, 32'hfff},
    '{8'h0E, 32'd1209, 32'hfff}, '{8'h0F, 32'd1235, 32'hfff},
    '{8'h10, 32'h1, 32'h3}, '{8'h14, 32'h100, 32'hffff},
    '{8'h15, 32'h10, 32'hffff}, '{8'h16, 32'd16, 32'hfff},
    '{8'h40, 32'h1, 32'h1}, '{8'h60, 32'h1, 32'h1}
  };

  function automatic logic [169:0] pixel_outputs();
    return {slew, gain_i, gain_p, vsync_high, hsync_high, v_total, v_sync_end, v_sync_start,
            v_active, h_total, h_sync_end, h_sync_start, h_active, fill_colour,
            manual_select_b, loop_enable, manual_enable, auto_failover};
  endfunction

  logic [169:0] programmed;
  logic [169:0] defaults;
  logic [31:0]  value;

  initial begin
    // no acknowledge while the config domain is in reset
    reg_req = 1'b1;
    repeat (4) @(posedge cfg_clk);
    check(acks == 0, "no acknowledge in reset");
    defaults = pixel_outputs();
    check(defaults[3:0] == 4'b0101 && h_total == 12'd1040 && v_total == 12'd1235 &&
          gain_p == 16'h100 && slew == 12'd16 && hsync_high && !vsync_high,
          "pixel settings hold their defaults in reset");

    // an access in the first cycle after reset
    @(negedge cfg_clk);
    reg_addr = 8'h00;
    cfg_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    link_a_rst_n = 1'b1;
    link_b_rst_n = 1'b1;
    link_a_block_rst_n = 1'b1;
    link_b_block_rst_n = 1'b1;
    @(posedge cfg_clk);
    #1 check(reg_ack && reg_rdata == 32'h44505258, "ID read in the first cycle after reset");
    @(negedge cfg_clk) reg_req = 1'b0;

    // identification and reset values
    expect_register(8'h01, 32'h00020400);
    foreach (map[i]) begin
      expect_register(map[i].address, map[i].reset_value);
    end
    expect_register(8'h11, 32'h0);
    expect_register(8'h03, 32'h0);
    expect_register(8'hff, 32'h0);

    // write and read back, read-only and unmapped writes ignored
    foreach (map[i]) begin
      write_register(map[i].address, 32'ha5a5a5a5);
      expect_register(map[i].address, 32'ha5a5a5a5 & map[i].mask);
    end
    write_register(8'h00, 32'h0);
    write_register(8'h18, 32'h123);
    write_register(8'h30, 32'h123);
    expect_register(8'h00, 32'h44505258);
    expect_register(8'h18, 32'h0);
    expect_register(8'h30, 32'h0);

    // settings reach the pixel and link domains, last write wins
    for (int i = 0; i < 8; i++) begin
      write_register(8'h05, 32'(i * 32'h010203));
    end
    write_register(8'h40, 32'h0);
    write_register(8'h60, 32'h1);
    settle();
    check(fill_colour == 24'h070e15 && h_active == 12'h5a5 && gain_i == 16'ha5a5 &&
          slew == 12'h5a5 && auto_failover && !manual_enable && loop_enable &&
          !manual_select_b && hsync_high && !vsync_high, "pixel settings delivered");
    check(!link_a_descramble_enable && link_b_descramble_enable, "link settings delivered");
    check(commits == 0 && clears_a == 0 && clears_b == 0, "no spurious events");
    programmed = pixel_outputs();

    // pixel reset alone: the held settings are loaded again
    pix_rst_n = 1'b0;
    #40;
    check(pixel_outputs() == defaults, "pixel defaults in reset");
    pix_rst_n = 1'b1;
    repeat (4) @(posedge pix_clk);
    check(pixel_outputs() == programmed, "pixel settings reloaded after reset");

    // link reset after an even number of transfers still restores the setting
    write_register(8'h40, 32'h1);
    settle();
    write_register(8'h40, 32'h0);
    settle();
    check(!link_a_descramble_enable, "descramble off before link reset");
    link_a_rst_n = 1'b0;
    #30;
    check(link_a_descramble_enable, "link default in reset");
    link_a_rst_n = 1'b1;
    repeat (4) @(posedge link_a_clk);
    check(!link_a_descramble_enable, "link setting reloaded after reset");

    // no transfer starts while the link is seen in reset
    link_a_rst_n = 1'b0;
    request_before = dut.u_link_a_settings.request;
    repeat (3) @(posedge cfg_clk);
    write_register(8'h40, 32'h1);
    repeat (6) @(posedge cfg_clk);
    check(dut.u_link_a_settings.request == request_before && dut.u_link_a_settings.held_data == 1'b0,
          "transfer started while the link was in reset");
    link_a_rst_n = 1'b1;
    settle();
    check(link_a_descramble_enable && clears_a == 0, "setting written in reset delivered after it");

    // counter clears, one pulse each, two clears queued behind a transfer
    write_register(8'h41, 32'h1);
    write_register(8'h61, 32'h0);
    settle();
    check(clears_a == 1 && clears_b == 0, "one clear on link A");
    write_register(8'h61, 32'h1);
    write_register(8'h61, 32'h1);
    settle();
    check(clears_b == 2, "two clears on link B");
    expect_register(8'h41, 32'h0);

    // raster commit: pending until the pixel side reports the set loaded
    write_register(8'h11, 32'h1);
    expect_register(8'h11, 32'h1);
    settle();
    check(commits == 1, "one raster commit pulse");
    write_register(8'h11, 32'h1);
    settle();
    check(commits == 1, "no second commit while pending");
    expect_register(8'h11, 32'h1);
    @(negedge pix_clk) raster_loaded = 1'b1;
    @(negedge pix_clk) raster_loaded = 1'b0;
    settle();
    expect_register(8'h11, 32'h0);
    @(negedge pix_clk) raster_loaded = 1'b1;
    @(negedge pix_clk) raster_loaded = 1'b0;
    write_register(8'h11, 32'h1);
    settle();
    expect_register(8'h11, 32'h1);
    check(commits == 2, "second commit");
    @(negedge pix_clk) raster_loaded = 1'b1;
    @(negedge pix_clk) raster_loaded = 1'b0;
    settle();
    expect_register(8'h11, 32'h0);

    // pixel status, fills, trim and counters
    lost_a = 1'b1;
    trusted_a = 1'b1;
    eligible_a = 1'b1;
    link_ok_b = 1'b1;
    in_window_b = 1'b1;
    select_b = 1'b1;
    acquiring = 1'b1;
    fill_a = 16'hfedc;
    fill_b = 16'h0123;
    pll_trim = 24'h876543;
    for (int i = 0; i < 5; i++) begin
      @(negedge pix_clk) frame_start = 1'b1;
      @(negedge pix_clk) frame_start = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      @(negedge pix_clk) switched = 1'b1;
      @(negedge pix_clk) switched = 1'b0;
    end
    settle();
    expect_register(8'h20, 32'h00050a15);
    expect_register(8'h21, 32'h0000fedc);
    expect_register(8'h22, 32'h00000123);
    expect_register(8'h18, 32'h00876543);
    expect_register(8'h23, 32'd5);
    expect_register(8'h24, 32'd3);
    lost_b = 1'b1;
    trusted_b = 1'b1;
    eligible_b = 1'b1;
    link_ok_a = 1'b1;
    in_window_a = 1'b1;
    show_fill = 1'b1;
    settle();
    expect_register(8'h20, 32'h00071f1f);

    // link status
    link_status_check();

    // clock gates, last because test mode loads every gated register
    gate_check();

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  task automatic count_edges(input int cycles);
    foreach (gated_edges[gate]) begin
      gated_edges[gate] = 0;
      gate_edges[gate] = 0;
    end
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Without accesses the write and transfer gates stay closed, and the snapshot
  // gates open at most once in every two edges. In test mode every gate is open.
  task automatic gate_check();
    count_edges(40);
    for (int gate = GATES - 1; gate >= 0; gate--) begin
      if (gate >= GATES - 7 && gated_edges[gate] != 0) begin
        errors++;
        $error("gate %0d passed %0d edges with no transfer", GATES - 1 - gate, gated_edges[gate]);
      end
      if (gate < GATES - 7 && (gated_edges[gate] == 0 || 2 * gated_edges[gate] > gate_edges[gate])) begin
        errors++;
        $error("snapshot gate %0d passed %0d of %0d edges", GATES - 1 - gate, gated_edges[gate],
               gate_edges[gate]);
      end
    end
    // Samples fall a quarter nanosecond off every clock edge of this bench.
    test_mode = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #0.25;
    mismatched = '0;
    repeat (1500) begin
      mismatched |= gated_clocks ^ gate_clocks;
      #1;
    end
    for (int gate = GATES - 1; gate >= 0; gate--) begin
      if (mismatched[gate]) begin
        errors++;
        $error("gate %0d does not follow its clock in test mode", GATES - 1 - gate);
      end
    end
    test_mode = 1'b0;
  endtask

  task automatic link_status_check();
    link_a_lane_symbol_lock = 4'b1010;
    link_a_scrambler_sync = 1'b1;
    link_a_code_errors = 64'h0004_0003_0002_0001;
    link_a_disparity_errors = 64'h0008_0007_0006_0005;
    link_a_msa_htotal = 16'd1040;
    link_a_msa_hwidth = 16'd960;
    link_a_msa_vtotal = 16'd1235;
    link_a_msa_vheight = 16'd1200;
    link_a_frame_count = 16'd77;
    link_b_lane_symbol_lock = 4'b0101;
    link_b_deskew_lock = 1'b1;
    link_b_video_present = 1'b1;
    link_b_code_errors = 64'h0014_0013_0012_0011;
    link_b_disparity_errors = 64'h0018_0017_0016_0015;
    link_b_msa_htotal = 16'h1111;
    link_b_msa_hwidth = 16'h2222;
    link_b_msa_vtotal = 16'h3333;
    link_b_msa_vheight = 16'h4444;
    link_b_frame_count = 16'hbeef;
    settle();
    expect_register(8'h42, 32'h2a);
    expect_register(8'h62, 32'h55);
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(8'h44 + 8'(lane), 32'(lane + 1));
      expect_register(8'h48 + 8'(lane), 32'(lane + 5));
      expect_register(8'h64 + 8'(lane), 32'(lane + 17));
      expect_register(8'h68 + 8'(lane), 32'(lane + 21));
    end
    expect_register(8'h4C, {16'd1040, 16'd960});
    expect_register(8'h4D, {16'd1235, 16'd1200});
    expect_register(8'h4E, 32'd77);
    expect_register(8'h6C, 32'h11112222);
    expect_register(8'h6D, 32'h33334444);
    expect_register(8'h6E, 32'hbeef);
    expect_register(8'h43, 32'h0);
    expect_register(8'h4F, 32'h0);
    expect_register(8'h50, 32'h0);

    // a stopped link clock leaves its last values, the other link goes on
    link_a_running = 1'b0;
    #100;
    link_a_frame_count = 16'd78;
    link_b_frame_count = 16'hcafe;
    settle();
    expect_register(8'h4E, 32'd77);
    expect_register(8'h6E, 32'hcafe);
    link_a_running = 1'b1;
    settle();
    expect_register(8'h4E, 32'd78);

    // snapshots resume after a link reset
    link_a_rst_n = 1'b0;
    settle();
    link_a_rst_n = 1'b1;
    link_a_frame_count = 16'd79;
    settle();
    expect_register(8'h4E, 32'd79);
  endtask

endmodule

`default_nettype wire
