// Short loss flags swept across the pixel and link clock phases, on the routed netlist with delays
module flag_sweep_bench (
  input wire link_a_clk,
  input wire link_a_lock_lost,
  input wire link_b_clk,
  input wire link_b_lock_lost,
  input wire pix_clk,
  input wire cfg_clk,
  input wire rst_n
);
  wire [47:0] video_data;
  wire        video_hsync;
  wire        video_vsync;
  wire        video_de;
  wire [23:0] pll_trim;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  // No stream: the symbol inputs stay at 0, so neither link ever locks.
  dprx dut (
    .link_a_clk       (link_a_clk),
    .link_a_symbols   (80'h0),
    .link_a_lock_lost (link_a_lock_lost),
    .link_b_clk       (link_b_clk),
    .link_b_symbols   (80'h0),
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
    .reg_wdata        (32'h0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .rst_n            (rst_n),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );
endmodule

module flag_sweep_tb;
  localparam real PIXEL_PERIOD_NS = 12.987;
  localparam real CFG_PERIOD_NS = 37.037;
  localparam real LOSS_LIMIT_CLOCKS = 4.0;
  localparam int RUNNING_SLOT_CLOCKS = 40;
  localparam int STOPPED_SLOT_CLOCKS = 64;
  localparam int STOPPED_CLOCKS = 24;
  localparam int PHASE_BINS = 125;

  // Flag widths above the corner's shortest, up to three pixel clocks
  localparam int WIDTH_COUNT = 19;
  localparam real WIDTHS_NS [WIDTH_COUNT] = '{0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0, 1.2, 1.5, 2.0, 3.0, 4.5, 6.5,
                                              9.0, 13.0, 19.5, 26.0, 32.5, 39.0};

  // Link B runs at the slow end of the down-spread. Neither period is a simple
  // ratio of the pixel period, so successive flags land at every link phase.
  localparam real LINK_PERIODS_NS [2] = '{12.345, 12.406};

  logic       pix_clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [1:0] source_clk = 2'b00;
  logic [1:0] link_enable = 2'b11;
  logic [1:0] lock_lost = 2'b00;
  wire  [1:0] link_clk = source_clk & link_enable;

  flag_sweep_bench bench (
    .link_a_clk       (link_clk[0]),
    .link_a_lock_lost (lock_lost[0]),
    .link_b_clk       (link_clk[1]),
    .link_b_lock_lost (lock_lost[1]),
    .pix_clk          (pix_clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n)
  );

  // The rule writes the probes from the netlist's own flop names: lost_x,
  // link_x_reset_n, link_x_reset_clk and pixel_reset_n, and every flop of the
  // capture and of the loss and reset synchronizers in probes.
  `include "flag_probes.svh"

  wire [1:0] lost = {lost_b, lost_a};
  wire [1:0] link_reset_n = {link_b_reset_n, link_a_reset_n};

  // clocks
  initial begin
    realtime next_ns;
    next_ns = 0.0;
    forever begin
      next_ns += PIXEL_PERIOD_NS / 2.0;
      #(next_ns - $realtime);
      pix_clk = !pix_clk;
    end
  end

  initial forever begin
    #(CFG_PERIOD_NS / 2.0);
    cfg_clk = !cfg_clk;
  end

  for (genvar link = 0; link < 2; link++) begin : g_link_clock
    initial begin
      realtime next_ns;
      next_ns = 1.7 + 4.1 * link;
      #(next_ns);
      forever begin
        next_ns += LINK_PERIODS_NS[link] / 2.0;
        #(next_ns - $realtime);
        source_clk[link] = !source_clk[link];
      end
    end
  end

  // The gate changes only while the source clock is low.
  task automatic stop_link(int link);
    @(negedge source_clk[link]);
    link_enable[link] = 1'b0;
  endtask

  task automatic start_link(int link, output realtime start_ns);
    @(negedge source_clk[link]);
    link_enable[link] = 1'b1;
    start_ns = $realtime;
  endtask

  // link clock phase at the port
  realtime link_edge_ns [2] = '{0.0, 0.0};

  always @(posedge link_clk[0])
    link_edge_ns[0] = $realtime;

  always @(posedge link_clk[1])
    link_edge_ns[1] = $realtime;

  // events of the flag under judgement
  bit      armed [2];
  realtime loss_ns [2];
  realtime reset_fall_ns [2];
  realtime reset_rise_ns [2];
  int      reset_pulses [2];
  int      reset_edges [2];

  function automatic void arm(int link);
    armed[link] = 1'b1;
    loss_ns[link] = -1.0;
    reset_fall_ns[link] = -1.0;
    reset_rise_ns[link] = -1.0;
    reset_pulses[link] = 0;
    reset_edges[link] = 0;
  endfunction

  function automatic void note_loss(int link);
    if (armed[link] && loss_ns[link] < 0.0)
      loss_ns[link] = $realtime;
  endfunction

  function automatic void note_reset(int link, logic value);
    if (!armed[link])
      return;
    if (value === 1'b0) begin
      reset_pulses[link]++;
      if (reset_fall_ns[link] < 0.0)
        reset_fall_ns[link] = $realtime;
    end else if (value === 1'b1 && reset_fall_ns[link] >= 0.0 && reset_rise_ns[link] < 0.0) begin
      reset_rise_ns[link] = $realtime;
    end
  endfunction

  // The edge that releases the reset is counted too: the flop's output still
  // holds 0 when its clock rises.
  function automatic void note_reset_edge(int link, logic value);
    if (armed[link] && value === 1'b0 && reset_fall_ns[link] >= 0.0 && reset_rise_ns[link] < 0.0)
      reset_edges[link]++;
  endfunction

  always @(posedge lost_a)
    note_loss(0);

  always @(posedge lost_b)
    note_loss(1);

  always @(link_a_reset_n)
    note_reset(0, link_a_reset_n);

  always @(link_b_reset_n)
    note_reset(1, link_b_reset_n);

  always @(posedge link_a_reset_clk)
    note_reset_edge(0, link_a_reset_n);

  always @(posedge link_b_reset_clk)
    note_reset_edge(1, link_b_reset_n);

  // unknown probes, each reported once, from the pixel reset's release
  bit checking;
  int unknown_probes;
  bit reported [PROBES];

  function automatic void check_probes();
    if (!checking)
      return;
    for (int index = 0; index < PROBES; index++) begin
      if ($isunknown(probes[index]) && !reported[index]) begin
        reported[index] = 1'b1;
        unknown_probes++;
        $display("UNKNOWN %0.3f ns: dut.%s", $realtime, probe_names[index]);
      end
    end
  endfunction

  always @(probes)
    check_probes();

  // results
  string   link_names [2] = '{"A", "B"};
  int      flags [2];
  int      stopped_flags [2];
  int      misses [2];
  int      filtered [2];
  real     floor_ns;
  real     earliest_loss_clocks [2] = '{1.0e9, 1.0e9};
  real     latest_loss_clocks [2] = '{0.0, 0.0};
  realtime shortest_reset_ns [2] = '{1.0e9, 1.0e9};
  realtime longest_reset_ns [2] = '{0.0, 0.0};
  bit      rise_bins [2][PHASE_BINS];
  bit      fall_bins [2][PHASE_BINS];

  function automatic int phase_bin(int link, realtime phase_ns);
    int bin = int'($floor(phase_ns / LINK_PERIODS_NS[link] * PHASE_BINS));
    return bin < 0 ? 0 : (bin >= PHASE_BINS ? PHASE_BINS - 1 : bin);
  endfunction

  task automatic judge(int link, real width_ns, real offset_ns, bit stopped, bit settled, realtime rise_ns,
                       realtime rise_phase_ns, realtime fall_phase_ns, realtime start_ns);
    string faults;
    string loss_text;
    string reset_text;
    real   loss_clocks;
    realtime reset_ns;
    realtime shortest_ns = 2.0 * PIXEL_PERIOD_NS + LINK_PERIODS_NS[link];

    armed[link] = 1'b0;
    if (!settled)
      faults = {faults, ", not settled before the flag"};

    // Below the specification's floor a flag may leave both domains untouched:
    // the input path filters it before the capture flops, and the link domain
    // takes its reset from those flops alone. It must not act on one side only.
    if (width_ns < floor_ns && settled && loss_ns[link] < 0.0 && reset_fall_ns[link] < 0.0) begin
      filtered[link]++;
      flags_text(link, width_ns, offset_ns, stopped, rise_ns, rise_phase_ns, fall_phase_ns,
                 "loss not seen, link reset not asserted: filtered below the floor");
      return;
    end

    // pixel side
    if (loss_ns[link] < 0.0) begin
      loss_text = "loss not seen";
      faults = {faults, ", loss not seen"};
    end else begin
      loss_clocks = (loss_ns[link] - rise_ns) / PIXEL_PERIOD_NS;
      loss_text = $sformatf("loss after %0.2f clocks", loss_clocks);
      if (loss_clocks > LOSS_LIMIT_CLOCKS)
        faults = {faults, $sformatf(", loss later than %0.0f pixel clocks", LOSS_LIMIT_CLOCKS)};
      if (loss_clocks < earliest_loss_clocks[link])
        earliest_loss_clocks[link] = loss_clocks;
      if (loss_clocks > latest_loss_clocks[link])
        latest_loss_clocks[link] = loss_clocks;
    end

    // link domain
    if (reset_fall_ns[link] < 0.0) begin
      reset_text = "link reset not asserted";
      faults = {faults, ", link reset not asserted"};
    end else if (reset_rise_ns[link] < 0.0) begin
      reset_text = "link reset not released";
      faults = {faults, ", link reset not released"};
    end else begin
      reset_ns = reset_rise_ns[link] - reset_fall_ns[link];
      reset_text = $sformatf("link reset %0.3f ns over %0d link edges", reset_ns, reset_edges[link]);
      if (reset_pulses[link] != 1)
        faults = {faults, $sformatf(", link reset in %0d pulses", reset_pulses[link])};
      if (reset_edges[link] < 2)
        faults = {faults, ", runt link reset"};
      if (stopped && reset_rise_ns[link] < start_ns)
        faults = {faults, ", link reset released while its clock stopped"};
      if (!stopped) begin
        if (reset_ns < shortest_ns)
          faults = {faults, $sformatf(", link reset shorter than %0.3f ns", shortest_ns)};
        if (reset_ns < shortest_reset_ns[link])
          shortest_reset_ns[link] = reset_ns;
        if (reset_ns > longest_reset_ns[link])
          longest_reset_ns[link] = reset_ns;
      end
    end

    if (!stopped) begin
      rise_bins[link][phase_bin(link, rise_phase_ns)] = 1'b1;
      fall_bins[link][phase_bin(link, fall_phase_ns)] = 1'b1;
    end
    if (faults.len() != 0)
      misses[link]++;
    flags_text(link, width_ns, offset_ns, stopped, rise_ns, rise_phase_ns, fall_phase_ns,
               $sformatf("%s, %s: %s", loss_text, reset_text,
                         faults.len() == 0 ? "ok" : {"MISS", faults.substr(1, faults.len() - 1)}));
  endtask

  task automatic flags_text(int link, real width_ns, real offset_ns, bit stopped, realtime rise_ns,
                            realtime rise_phase_ns, realtime fall_phase_ns, string outcome);
    $display("flag %s %0d at %0.3f ns: width %0.3f ns, offset %0.3f ns, link clock %s: %s",
             link_names[link], flags[link], rise_ns, width_ns, offset_ns,
             stopped ? "stopped" : $sformatf("running, phase %0.3f to %0.3f ns", rise_phase_ns, fall_phase_ns),
             outcome);
  endtask

  // One flag, offset_ns after a rising pixel clock edge at the port. A stopped
  // link clock stops before the flag and starts again once the pixel side has
  // had ample time to see the loss.
  task automatic issue(int link, real width_ns, real offset_ns, bit stopped);
    bit      settled;
    realtime rise_ns;
    realtime rise_phase_ns;
    realtime fall_phase_ns;
    realtime start_ns;

    settled = lost[link] === 1'b0 && link_reset_n[link] === 1'b1;
    if (stopped) begin
      stop_link(link);
      repeat (4)
        @(posedge pix_clk);
    end
    @(posedge pix_clk);
    #(offset_ns);
    arm(link);
    lock_lost[link] = 1'b1;
    rise_ns = $realtime;
    rise_phase_ns = rise_ns - link_edge_ns[link];
    #(width_ns);
    lock_lost[link] = 1'b0;
    fall_phase_ns = $realtime - link_edge_ns[link];
    if (stopped) begin
      repeat (STOPPED_CLOCKS)
        @(posedge pix_clk);
      start_link(link, start_ns);
      repeat (STOPPED_SLOT_CLOCKS - STOPPED_CLOCKS - 5)
        @(posedge pix_clk);
      stopped_flags[link]++;
    end else begin
      repeat (RUNNING_SLOT_CLOCKS - 1)
        @(posedge pix_clk);
    end
    flags[link]++;
    judge(link, width_ns, offset_ns, stopped, settled, rise_ns, rise_phase_ns, fall_phase_ns, start_ns);
  endtask

  // sweep plan
  real widths_ns [$];
  real step_ns = 0.05;
  real stopped_step_ns = 0.5;
  int  offset_count;
  int  stopped_offset_count;

  task automatic sweep(int link);
    foreach (widths_ns[width])
      for (int offset = 0; offset < offset_count; offset++)
        issue(link, widths_ns[width], offset * step_ns, 1'b0);
    foreach (widths_ns[width])
      for (int offset = 0; offset < stopped_offset_count; offset++)
        issue(link, widths_ns[width], offset * stopped_step_ns, 1'b1);
  endtask

  function automatic string range_text(real low, real high, int digits);
    if (low > high)
      return "none";
    return $sformatf(digits == 2 ? "%0.2f to %0.2f" : "%0.3f to %0.3f", low, high);
  endfunction

  function automatic int covered(bit seen [PHASE_BINS]);
    int count = 0;
    foreach (seen[bin])
      count += seen[bin];
    return count;
  endfunction

  initial begin
    real min_width_ns;
    int  width_limit;
    int  total;
    int  total_misses;
    real worst_clocks;
    realtime shortest_ns;
    realtime watchdog_ns;

    // plan
    if (!$value$plusargs("min_width_ns=%f", min_width_ns)) begin
      $error("no +min_width_ns= given");
      $finish;
    end
    if (!$value$plusargs("floor_ns=%f", floor_ns)) begin
      $error("no +floor_ns= given");
      $finish;
    end
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("stopped_step_ns=%f", stopped_step_ns));
    // the corner's shortest, the floor itself, then the fixed widths above the shortest
    widths_ns.push_back(min_width_ns);
    foreach (WIDTHS_NS[width]) begin
      if (floor_ns > min_width_ns && floor_ns < WIDTHS_NS[width] &&
          (width == 0 || floor_ns > WIDTHS_NS[width - 1]))
        widths_ns.push_back(floor_ns);
      if (WIDTHS_NS[width] > min_width_ns)
        widths_ns.push_back(WIDTHS_NS[width]);
    end
    if ($value$plusargs("widths=%d", width_limit))
      while (widths_ns.size() > width_limit)
        void'(widths_ns.pop_back());
    offset_count = int'($ceil(PIXEL_PERIOD_NS / step_ns - 0.001));
    stopped_offset_count = int'($ceil(PIXEL_PERIOD_NS / stopped_step_ns - 0.001));
    void'($value$plusargs("offsets=%d", offset_count));
    void'($value$plusargs("stopped_offsets=%d", stopped_offset_count));
    $display("FLAG SWEEP floor: %0.3f ns, the specification's narrowest flag at this corner", floor_ns);
    $display("FLAG SWEEP plan: %0d widths from %0.3f to %0.3f ns, %0d offsets %0.3f ns apart with the link clock running, %0d offsets %0.3f ns apart stopped, pixel clock %0.3f ns, link clocks %0.3f and %0.3f ns",
             widths_ns.size(), widths_ns[0], widths_ns[widths_ns.size() - 1], offset_count, step_ns,
             stopped_offset_count, stopped_step_ns, PIXEL_PERIOD_NS, LINK_PERIODS_NS[0], LINK_PERIODS_NS[1]);
    watchdog_ns = 20000.0 + 1.2 * PIXEL_PERIOD_NS * widths_ns.size() *
                  (offset_count * RUNNING_SLOT_CLOCKS + stopped_offset_count * STOPPED_SLOT_CLOCKS);

    // reset
    #(200.0);
    rst_n = 1'b1;
    $display("FLAG SWEEP block reset released at %0d ps", longint'($realtime * 1000.0));
    wait (pixel_reset_n === 1'b1);
    checking = 1'b1;
    check_probes();
    $display("FLAG SWEEP pixel reset released at %0.3f ns", $realtime);
    repeat (20)
      @(posedge pix_clk);

    // Link B's flags fall halfway between link A's.
    fork
      sweep(0);
      begin
        repeat (RUNNING_SLOT_CLOCKS / 2)
          @(posedge pix_clk);
        sweep(1);
      end
      begin
        #(watchdog_ns);
        $error("FLAG SWEEP FAIL: still running at %0.0f ns", $realtime);
        $finish;
      end
    join_any
    wait (flags[0] == flags[1] && flags[1] == widths_ns.size() * (offset_count + stopped_offset_count));
    disable fork;

    // summary
    total = 0;
    total_misses = 0;
    worst_clocks = 0.0;
    shortest_ns = 1.0e9;
    for (int link = 0; link < 2; link++) begin
      $display("FLAG SWEEP link %s: %0d flags (%0d with the link clock stopped), %0d misses, %0d below the floor of %0.3f ns filtered, loss after %s pixel clocks, link reset %s ns with the clock running",
               link_names[link], flags[link], stopped_flags[link], misses[link], filtered[link], floor_ns,
               range_text(earliest_loss_clocks[link], latest_loss_clocks[link], 2),
               range_text(shortest_reset_ns[link], longest_reset_ns[link], 3));
      $display("FLAG SWEEP link %s phases: flag rise in %0d and fall in %0d of %0d bins of %0.3f ns",
               link_names[link], covered(rise_bins[link]), covered(fall_bins[link]), PHASE_BINS,
               LINK_PERIODS_NS[link] / PHASE_BINS);
      total += flags[link];
      total_misses += misses[link];
      if (latest_loss_clocks[link] > worst_clocks)
        worst_clocks = latest_loss_clocks[link];
      if (shortest_reset_ns[link] < shortest_ns)
        shortest_ns = shortest_reset_ns[link];
    end
    if (total_misses != 0 || unknown_probes != 0 || total == 0)
      $error("FLAG SWEEP FAIL: %0d flags, %0d misses, %0d unknown probes, worst %0.2f pixel clocks to the loss, shortest link reset %s ns",
             total, total_misses, unknown_probes, worst_clocks, shortest_ns > 1.0e8 ? "none" : $sformatf("%0.3f", shortest_ns));
    else
      $display("FLAG SWEEP PASS: %0d flags, 0 misses, %0d probes known, worst %0.2f pixel clocks to the loss, shortest link reset %0.3f ns",
               total, PROBES, worst_clocks, shortest_ns);
    $finish;
  end
endmodule
