// Top-level testbench of dprx, one test a run, chosen by +test=NAME
module dprx_tb;
  localparam real CFG_PERIOD_NS = 37.037;
  localparam real LINK_PERIOD_NS = 12.345;
  localparam real PIXEL_PERIOD_NS = 12.987;
  localparam bit [23:0] FILL_RGB = 24'hC0FFEE;

  // register map
  localparam bit [7:0] ID = 8'h00;
  localparam bit [7:0] VERSION = 8'h01;
  localparam bit [7:0] CONTROL = 8'h04;
  localparam bit [7:0] FILL_COLOUR = 8'h05;
  localparam bit [7:0] H_ACTIVE = 8'h08;
  localparam bit [7:0] H_SYNC_START = 8'h09;
  localparam bit [7:0] H_SYNC_END = 8'h0A;
  localparam bit [7:0] H_TOTAL = 8'h0B;
  localparam bit [7:0] V_ACTIVE = 8'h0C;
  localparam bit [7:0] V_SYNC_START = 8'h0D;
  localparam bit [7:0] V_SYNC_END = 8'h0E;
  localparam bit [7:0] V_TOTAL = 8'h0F;
  localparam bit [7:0] SYNC_POLARITY = 8'h10;
  localparam bit [7:0] RASTER_COMMIT = 8'h11;
  localparam bit [7:0] LOOP_GAIN_P = 8'h14;
  localparam bit [7:0] LOOP_GAIN_I = 8'h15;
  localparam bit [7:0] LOOP_SLEW = 8'h16;
  localparam bit [7:0] PLL_TRIM = 8'h18;
  localparam bit [7:0] STATUS = 8'h20;
  localparam bit [7:0] FILL_A = 8'h21;
  localparam bit [7:0] FILL_B = 8'h22;
  localparam bit [7:0] FRAME_COUNT = 8'h23;
  localparam bit [7:0] SWITCH_COUNT = 8'h24;
  localparam bit [7:0] LINK_A = 8'h40;
  localparam bit [7:0] LINK_B = 8'h60;
  localparam bit [7:0] LINK_CONTROL = 8'h00;
  localparam bit [7:0] LINK_CLEAR = 8'h01;
  localparam bit [7:0] LINK_STATUS = 8'h02;
  localparam bit [7:0] LINK_CODE_ERR = 8'h04;
  localparam bit [7:0] LINK_DISP_ERR = 8'h08;
  localparam bit [7:0] LINK_MSA_H = 8'h0C;
  localparam bit [7:0] LINK_MSA_V = 8'h0D;
  localparam bit [7:0] LINK_FRAMES = 8'h0E;

  // CONTROL values
  localparam bit [31:0] AUTO = 32'h5;
  localparam bit [31:0] MANUAL_A = 32'h7;
  localparam bit [31:0] MANUAL_B = 32'hF;

  // STATUS bits, input B eight higher
  localparam int LOST = 0;
  localparam int LINK_OK = 1;
  localparam int TRUSTED = 2;
  localparam int IN_WINDOW = 3;
  localparam int ELIGIBLE = 4;
  localparam int ACTIVE_B = 16;
  localparam int SHOWING_FILL = 17;
  localparam int ACQUIRING = 18;

  // ports
  wire         link_a_source_clk;
  wire         link_a_clk;
  wire         link_a_lock_lost;
  logic [79:0] link_a_symbols = '0;
  wire         link_b_source_clk;
  wire         link_b_clk;
  wire         link_b_lock_lost;
  logic [79:0] link_b_symbols = '0;
  wire         pix_clk;
  wire  [47:0] video_data;
  wire         video_hsync;
  wire         video_vsync;
  wire         video_de;
  wire  [23:0] pll_trim;
  logic        cfg_clk = 1'b0;
  wire         reg_req;
  wire         reg_write;
  wire  [7:0]  reg_addr;
  wire  [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        rst_n = 1'b0;
  wire  [7:0]  scan_out;

  dprx dut (
    .link_a_clk       (link_a_clk),
    .link_a_symbols   (link_a_symbols),
    .link_a_lock_lost (link_a_lock_lost),
    .link_b_clk       (link_b_clk),
    .link_b_symbols   (link_b_symbols),
    .link_b_lock_lost (link_b_lock_lost),
    .pix_clk          (pix_clk),
    .video_data       (video_data),
    .video_hsync      (video_hsync),
    .video_vsync      (video_vsync),
    .video_de         (video_de),
    .pll_trim         (pll_trim),
    .cfg_clk          (cfg_clk),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .rst_n            (rst_n),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  link_clock u_link_a (
    .source_clk (link_a_source_clk),
    .clk        (link_a_clk),
    .lock_lost  (link_a_lock_lost)
  );

  link_clock u_link_b (
    .source_clk (link_b_source_clk),
    .clk        (link_b_clk),
    .lock_lost  (link_b_lock_lost)
  );

  pll_model u_pll (
    .trim (pll_trim),
    .clk  (pix_clk)
  );

  reg_master u_registers (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .req   (reg_req),
    .write (reg_write),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .ack   (reg_ack),
    .rdata (reg_rdata)
  );

  video_checker u_video (
    .clk   (pix_clk),
    .rst_n (rst_n),
    .data  (video_data),
    .hsync (video_hsync),
    .vsync (video_vsync),
    .de    (video_de),
    .trim  (pll_trim)
  );

  // Sources change their words on the falling edge, away from the sampling edge
  dp_source source_a = new(1'b0);
  dp_source source_b = new(1'b1);

  always @(negedge link_a_source_clk)
    link_a_symbols <= source_a.next_word();

  always @(negedge link_b_source_clk)
    link_b_symbols <= source_b.next_word();

  // The config clock may stop in standby; it stops low
  bit cfg_running = 1'b1;

  initial forever begin
    #(CFG_PERIOD_NS / 2.0);
    if (cfg_running || cfg_clk)
      cfg_clk = !cfg_clk;
    else
      wait (cfg_running);
  end

  // A tick every 4,096 pixel clocks lets a wait for an event give up
  longint pixel_cycles;
  event pixel_tick;

  always @(posedge pix_clk) begin
    pixel_cycles++;
    if (pixel_cycles % 4096 == 0)
      -> pixel_tick;
  end

  // Config clock edges, to place a transfer against a stop of the clock
  longint cfg_edges;

  always @(posedge cfg_clk)
    cfg_edges++;

  // The last two values of pll_trim, which a read of PLL_TRIM must return
  logic [23:0] trim_now;
  logic [23:0] trim_before;

  always @(pll_trim) begin
    trim_before = trim_now;
    trim_now = pll_trim;
  end

  // run state
  string test_name;
  int errors;
  string first_error;
  int unsigned random_state;
  real watchdog_ns;
  raster active_raster;
  int line_symbols;
  real pixel_period_ns;
  bit debug;

  function automatic void fail(string text);
    if (errors == 0)
      first_error = text;
    if (errors < 20)
      $display("ERROR %0.1f ns %s: %s", $realtime, test_name, text);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_video.errors + u_registers.errors;
  endfunction

  function automatic string failure_reason();
    if (errors != 0)
      return first_error;
    if (u_video.errors != 0)
      return u_video.first_error;
    return u_registers.first_error;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // raster presets: registers, symbols a line on the link, genlocked period
  function automatic raster small_raster();
    raster r = new(48, 50, 53, 56, 16, 17, 18, 20);
    return r;
  endfunction

  function automatic raster wide_raster();
    raster r = new(48, 56, 72, 128, 43, 44, 45, 46);
    return r;
  endfunction

  function automatic raster tall_raster();
    raster r = new(8, 10, 12, 20, 620, 624, 628, 640);
    return r;
  endfunction

  function automatic real genlocked_period(raster r, int symbols);
    return real'(symbols) * LINK_PERIOD_NS / (2.0 * real'(r.h_total));
  endfunction

  function automatic real frame_ns();
    return real'(active_raster.h_total * active_raster.v_total) * pixel_period_ns;
  endfunction

  // register helpers
  task automatic write_reg(bit [7:0] address, bit [31:0] data);
    u_registers.write_reg(address, data);
  endtask

  task automatic read_reg(bit [7:0] address, output bit [31:0] data);
    u_registers.read_reg(address, data);
  endtask

  task automatic write_fill_colour(bit [23:0] colour);
    write_reg(FILL_COLOUR, colour);
    u_video.set_fill(colour);
  endtask

  // From now on the output may show this fill colour and no other, for a
  // colour written in vertical blanking
  function automatic void only_fill(bit [23:0] colour);
    u_video.set_fill(colour);
    u_video.set_fill(colour);
  endfunction

  task automatic read_fill(int source, output int fill);
    bit [31:0] data;
    read_reg(source ? FILL_B : FILL_A, data);
    fill = int'($signed(data[15:0]));
  endtask

  task automatic read_status(output bit [31:0] status);
    read_reg(STATUS, status);
  endtask

  task automatic write_raster(raster r);
    write_reg(H_ACTIVE, r.h_active);
    write_reg(H_SYNC_START, r.h_sync_start);
    write_reg(H_SYNC_END, r.h_sync_end);
    write_reg(H_TOTAL, r.h_total);
    write_reg(V_ACTIVE, r.v_active);
    write_reg(V_SYNC_START, r.v_sync_start);
    write_reg(V_SYNC_END, r.v_sync_end);
    write_reg(V_TOTAL, r.v_total);
    write_reg(SYNC_POLARITY, {30'b0, r.vsync_high, r.hsync_high});
  endtask

  task automatic commit_raster(raster r);
    write_raster(r);
    write_reg(RASTER_COMMIT, 32'h1);
    u_video.commit(r);
  endtask

  // timing helpers
  function automatic void stop_run(string text);
    fail(text);
    finish_run();
  endfunction

  // Clocks a wait for frame starts may take: each frame may be stretched to
  // twice its lines while acquiring, and a pending commit's frame counts too
  function automatic longint frame_limit(int count);
    longint frame = longint'(u_video.h_total) * u_video.v_total;
    if (u_video.commit_pending && longint'(u_video.pending.h_total) * u_video.pending.v_total > frame)
      frame = longint'(u_video.pending.h_total) * u_video.pending.v_total;
    return (count + 1) * 2 * frame + 8192;
  endfunction

  task automatic wait_frames(int count);
    int target = u_video.frames + count;
    longint deadline = pixel_cycles + frame_limit(count);
    while (u_video.frames < target) begin
      @(u_video.frame_started or pixel_tick);
      if (pixel_cycles > deadline)
        stop_run($sformatf("no output frame start for %0d pixel clocks", frame_limit(count)));
    end
  endtask

  task automatic wait_locked();
    longint deadline = pixel_cycles + frame_limit(2);
    while (!u_video.locked) begin
      @(u_video.frame_started or pixel_tick);
      if (pixel_cycles > deadline)
        stop_run("the checker found no output frame start");
    end
  endtask

  task automatic wait_line(int line);
    longint deadline = pixel_cycles + frame_limit(2);
    while (!u_video.locked || u_video.v != line) begin
      @(negedge pix_clk);
      if (pixel_cycles > deadline)
        stop_run($sformatf("output line %0d not reached", line));
    end
  endtask

  task automatic settle();
    repeat (96) @(posedge pix_clk);
  endtask

  task automatic wait_for_input(int source, int max_frames, string what);
    int limit = u_video.frames + max_frames;
    while (u_video.last_kind != source && u_video.frames < limit) begin
      wait_frames(1);
      if (debug) begin
        bit [31:0] status;
        int fill_a;
        int fill_b;
        settle();
        read_status(status);
        read_fill(0, fill_a);
        read_fill(1, fill_b);
        $display("DEBUG frame %0d kind %0d extra %0d status %h fills %0d %0d", u_video.frames, u_video.last_kind,
                 u_video.last_extra, status, fill_a, fill_b);
      end
    end
    if (u_video.last_kind != source)
      fail($sformatf("%s: no frame of input %s within %0d frames", what, source ? "B" : "A", max_frames));
  endtask

  task automatic wait_for_status(int bit_index, bit value, real max_frames, string what, output real frames_taken);
    bit [31:0] status;
    realtime start = $realtime;
    do begin
      read_status(status);
      frames_taken = ($realtime - start) / frame_ns();
    end while (status[bit_index] !== value && frames_taken < max_frames);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d not %0d within %0.1f frames", what, bit_index, value, max_frames));
  endtask

  // Reset, short raster committed, first frame of it on the port. The
  // reset raster's first frame (1.28 million pixel clocks) must run out
  // before the commit applies, so the config clock stands still meanwhile,
  // and a fast start also runs the pixel clock at 2 ns. The checker follows
  // that frame from its first clock, so a raster that never reaches its end
  // fails at once rather than at the watchdog.
  task automatic bring_up(raster r, int symbols, real period, bit fast);
    active_raster = r;
    line_symbols = symbols;
    pixel_period_ns = period;
    u_video.check_reset_frame = 1'b1;
    u_video.allowed_stretches = 1;
    u_pll.set_centre(fast ? 2.0 : period);
    rst_n = 1'b0;
    repeat (4)
      @(negedge cfg_clk);
    rst_n = 1'b1;
    write_fill_colour(FILL_RGB);
    commit_raster(r);
    await_commit(period);
  endtask

  task automatic await_commit(real period);
    repeat (20)
      @(posedge cfg_clk);
    cfg_running = 1'b0;
    while (u_video.commit_pending)
      wait_frames(1);
    cfg_running = 1'b1;
    u_pll.set_centre(period);
  endtask

  function automatic void setup_source(dp_source source, int offset);
    int frame_symbols = active_raster.v_total * line_symbols;
    int index = active_raster.v_active * line_symbols + offset;
    int frame = 0;
    int base = random_range(0, 2);
    while (index >= frame_symbols) begin
      index -= frame_symbols;
      frame++;
    end
    while (index < 0) begin
      index += frame_symbols;
      frame--;
    end
    source.configure(2 * active_raster.h_active, line_symbols, active_raster.v_active,
                     active_raster.v_total, active_raster.h_total);
    source.start_at(frame, index / line_symbols, index % line_symbols, 510);
    source.set_skew(base + random_range(0, 10), base + random_range(0, 10),
                    base + random_range(0, 10), base + random_range(0, 10));
  endfunction

  // Symbols that move an input's fill by a number of pixels
  function automatic int symbols_for(int pixels);
    return pixels * line_symbols / (2 * active_raster.h_active);
  endfunction

  task automatic start_links(int offset_b, bit start_a = 1'b1, bit start_b = 1'b1);
    if (start_a)
      setup_source(source_a, 0);
    if (start_b)
      setup_source(source_b, offset_b);
    fork
      if (start_a) begin
        u_link_a.powered = 1'b1;
        u_link_a.start(random_range(8, 30));
      end
      if (start_b) begin
        #3.1;
        u_link_b.powered = 1'b1;
        u_link_b.start(random_range(8, 30));
      end
    join
  endtask

  task automatic stop_link(int source);
    if (source)
      u_link_b.stop(random_range(4, 12));
    else
      u_link_a.stop(random_range(4, 12));
  endtask

  task automatic restart_link(int source);
    if (source)
      u_link_b.start(random_range(8, 40));
    else
      u_link_a.start(random_range(8, 40));
  endtask

  task automatic wait_errors_sent(int source);
    if (source)
      while (source_b.errors_pending())
        @(posedge link_b_source_clk);
    else
      while (source_a.errors_pending())
        @(posedge link_a_source_clk);
  endtask

  // Moves an input until its FILL register reads within tolerance of target.
  // The fill only rises while the input sends active pixels, so it moves in
  // steps and the tolerance must span the steepest part of a line.
  task automatic place_fill(int source, int target, int tolerance, output int fill);
    dp_source stream = source ? source_b : source_a;
    for (int attempt = 0; attempt < 12; attempt++) begin
      while (stream.moving())
        wait_frames(1);
      wait_frames(2);
      settle();
      read_fill(source, fill);
      if (debug)
        $display("DEBUG place input %s: fill %0d, target %0d", source ? "B" : "A", fill, target);
      if (fill - target <= tolerance && target - fill <= tolerance)
        return;
      stream.move(symbols_for(fill - target));
    end
    fail($sformatf("input %s fill %0d, could not be placed at %0d", source ? "B" : "A", fill, target));
  endtask

  task automatic check_fills_in_window(string what);
    int fill_a;
    int fill_b;
    read_fill(0, fill_a);
    read_fill(1, fill_b);
    if (!active_raster.in_window(fill_a))
      fail($sformatf("%s: FILL_A %0d outside the window", what, fill_a));
    if (!active_raster.in_window(fill_b))
      fail($sformatf("%s: FILL_B %0d outside the window", what, fill_b));
  endtask

  task automatic expect_status(bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, expected, mask));
  endtask

  // The decision samples at the edge that starts line V_TOTAL - 1 on the
  // port. The checker's alarm comes half a clock after the edge one more
  // clock before, and the loss rises 1 ns before the next edge, so it leads
  // the decision by the given clocks and 1 ns.
  task automatic wait_before_decision(int clocks);
    int cycle = (active_raster.v_total - 1) * active_raster.h_total - clocks - 1;
    longint deadline;
    wait_locked();
    u_video.alarm_line = cycle / active_raster.h_total;
    u_video.alarm_pair = cycle % active_raster.h_total;
    deadline = pixel_cycles + frame_limit(2);
    while (u_video.alarm_line >= 0) begin
      @(u_video.alarm or pixel_tick);
      if (pixel_cycles > deadline)
        stop_run("decision line not reached");
    end
    #(u_pll.period_ns / 2.0 - 1.0);
  endtask

  task automatic lose_before_decision(int source, int clocks);
    wait_before_decision(clocks);
    if (source) begin
      u_video.allow_fill_after[1] = 1'b1;
      u_link_b.stop(random_range(4, 8));
    end else begin
      u_video.allow_fill_after[0] = 1'b1;
      u_link_a.stop(random_range(4, 8));
    end
  endtask

  `include "dprx_tb_tests.svh"

  function automatic void finish_run();
    $display("RESULT %s: %0d errors, %0d pixel clocks, %0.0f ns, %0d register transfers",
             test_name, total_errors(), pixel_cycles, $realtime, u_registers.transfers);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", failure_reason());
      $error("%0d bench errors", total_errors());
    end
    $finish;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    debug = $test$plusargs("debug");
    u_video.debug = debug;
    random_state = 32'h9E3779B9 ^ seed;
    watchdog_ns = 2.0e6;
    $display("dprx_tb %s seed %0d", test_name, seed);
    run_test();
    finish_run();
  end

  // watchdog, and an early end once the errors pile up or the checker has
  // lost the output's sync
  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
      if (total_errors() >= 40 || u_video.sync_lost)
        finish_run();
    end
  end
endmodule
