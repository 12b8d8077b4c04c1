// Short loss flags swept across the pixel and link clock phases, on the routed netlist with delays
module flag_sweep_bench (
  input wire link_a_clk,
  input wire link_a_lock_lost,
  input wire link_b_clk,
  input wire link_b_lock_lost,
  input wire pix_clk,
  input wire cfg_clk,
  input wire rst_n,
  input wire reg_req,
  input wire reg_write,
  input wire [7:0] reg_addr,
  input wire [31:0] reg_wdata,
  output wire reg_ack
);
  wire [47:0] video_data;
  wire        video_hsync;
  wire        video_vsync;
  wire        video_de;
  wire [23:0] pll_trim;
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
endmodule

module flag_sweep_tb;
  localparam real PIXEL_PERIOD_NS = 12.987;
  localparam real CFG_PERIOD_NS = 37.037;
  localparam real LOSS_LIMIT_CLOCKS = 4.0;
  localparam int RUNNING_SLOT_CLOCKS = 40;
  localparam int STOPPED_SLOT_CLOCKS = 64;
  localparam int STOPPED_CLOCKS = 24;
  localparam int SETTLE_CLOCKS = 40;
  localparam int PHASE_BINS = 125;

  // The held copy must stay still from 13 ns before a first load to 1 ns after:
  // the functional constraints bound a crossing from the config clock into a
  // link clock to 12.345 ns, plus an allowance.
  localparam real BEFORE_LOAD_NS = 13.0;
  localparam real AFTER_LOAD_NS = 1.0;
  localparam real LOAD_GROUP_NS = 5.0;
  localparam bit [7:0] CONTROL_ADDRESSES [2] = '{8'h40, 8'h60};
  localparam bit [7:0] CLEAR_ADDRESSES [2] = '{8'h41, 8'h61};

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
  logic       reg_req = 1'b0;
  logic       reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire        reg_ack;

  flag_sweep_bench bench (
    .link_a_clk       (link_clk[0]),
    .link_a_lock_lost (lock_lost[0]),
    .link_b_clk       (link_clk[1]),
    .link_b_lock_lost (lock_lost[1]),
    .pix_clk          (pix_clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack)
  );

  // The rule writes the probes from the netlist's own flop names: lost_x,
  // link_x_reset_n, link_x_reset_clk and pixel_reset_n, and every flop of the
  // capture and of the loss and reset synchronizers in probes.
  `include "flag_probes.svh"

  // The rule writes the link settings' flops in settings_probes.svh: the held
  // copies' outputs in held_q, the clock and reset pins of the flops that load
  // them in load_clk and load_reset_n, each link's descramble enable, and the
  // reset pin of the first stage of each link's guard in guard_clear_x.
  `include "settings_probes.svh"

  wire [1:0] lost = {lost_b, lost_a};
  wire [1:0] link_reset_n = {link_b_reset_n, link_a_reset_n};
  wire [1:0] guard_clear_n = {guard_clear_b, guard_clear_a};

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

  string   link_names [2] = '{"A", "B"};

  // events of the flag under judgement
  bit      armed [2];
  realtime loss_ns [2];
  realtime reset_fall_ns [2];
  realtime reset_rise_ns [2];
  int      reset_pulses [2];
  int      reset_edges [2];
  realtime first_load_ns [2];
  realtime guard_fall_ns [2];
  realtime guard_rise_ns [2];
  int      guard_pulses [2];
  int      held_faults [2];
  string   load_cause [2] = '{"the block reset", "the block reset"};

  function automatic void arm(int link, int number, realtime rise_ns);
    armed[link] = 1'b1;
    loss_ns[link] = -1.0;
    reset_fall_ns[link] = -1.0;
    reset_rise_ns[link] = -1.0;
    reset_pulses[link] = 0;
    reset_edges[link] = 0;
    first_load_ns[link] = -1.0;
    guard_fall_ns[link] = -1.0;
    guard_rise_ns[link] = -1.0;
    guard_pulses[link] = 0;
    held_faults[link] = 0;
    load_cause[link] = $sformatf("flag %s %0d at %0.3f ns", link_names[link], number, rise_ns);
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

  // The judge of the timing checks places those at the guards' first stages
  // against the edges of their clears, taken at the pins.
  for (genvar link = 0; link < 2; link++) begin : g_guard
    initial begin
      wait (rst_n === 1'b1);
      wait (guard_clear_n[link] === 1'b1);
      $display("FLAG SWEEP link %s guard clear released at %0.3f ns", link ? "B" : "A", $realtime);
    end

    always @(guard_clear_n[link]) begin
      if (armed[link] && guard_clear_n[link] === 1'b0) begin
        guard_pulses[link]++;
        if (guard_fall_ns[link] < 0.0)
          guard_fall_ns[link] = $realtime;
      end else if (armed[link] && guard_clear_n[link] === 1'b1 && guard_fall_ns[link] >= 0.0 &&
                   guard_rise_ns[link] < 0.0) begin
        guard_rise_ns[link] = $realtime;
      end
    end
  end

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

  // First loads after a link reset, taken at the pins of the flops that load:
  // the first rising clock edge with the reset pin high after it was low. The
  // edges of one load lie within a few picoseconds, so edges of a link within
  // LOAD_GROUP_NS of its latest load are the same load.
  bit      watching;
  bit      load_pending [LOAD_FLOPS];
  realtime held_change_ns [HELD_FLOPS];
  realtime load_start_ns [2] = '{-1.0e9, -1.0e9};
  realtime load_end_ns [2] = '{-1.0e9, -1.0e9};
  bit      change_seen [2];
  int      first_loads [2];
  int      exposed_loads [2];
  int      held_misses [2];
  real     margin_before_ns [2] = '{1.0e9, 1.0e9};
  real     margin_after_ns [2] = '{1.0e9, 1.0e9};
  realtime accepted_ns [2][2] = '{'{-1.0e9, -1.0e9}, '{-1.0e9, -1.0e9}};

  initial begin
    foreach (load_pending[index])
      load_pending[index] = 1'b1;
    foreach (held_change_ns[index])
      held_change_ns[index] = -1.0e9;
  end

  function automatic void held_miss(int index, realtime change_ns, realtime load_ns);
    int link = held_links[index];
    held_misses[link]++;
    if (armed[link])
      held_faults[link]++;
    $display("first load of link %s at %0.3f ns after %s: dut.%s changed at %0.3f ns, %0.3f ns %s: MISS held copy changed from %0.1f ns before to %0.1f ns after the load",
             link_names[link], load_ns, load_cause[link], held_names[index], change_ns,
             change_ns < load_ns ? load_ns - change_ns : change_ns - load_ns,
             change_ns < load_ns ? "before" : "after", BEFORE_LOAD_NS, AFTER_LOAD_NS);
  endfunction

  function automatic void note_load(int index);
    int link = load_links[index];
    realtime now = $realtime;
    realtime latest_ns = -1.0e9;
    if (!watching)
      return;
    if (now - load_start_ns[link] < LOAD_GROUP_NS) begin
      load_end_ns[link] = now;
      return;
    end
    load_start_ns[link] = now;
    load_end_ns[link] = now;
    change_seen[link] = 1'b0;
    first_loads[link]++;
    if (armed[link] && first_load_ns[link] < 0.0)
      first_load_ns[link] = now;

    // A write accepted one config clock before the window would start a
    // transfer inside it, unless the link's reset holds it off.
    for (int slot = 0; slot < 2; slot++) begin
      if (accepted_ns[link][slot] + CFG_PERIOD_NS >= now - BEFORE_LOAD_NS &&
          accepted_ns[link][slot] + CFG_PERIOD_NS <= now + AFTER_LOAD_NS) begin
        exposed_loads[link]++;
        break;
      end
    end

    for (int held = 0; held < HELD_FLOPS; held++) begin
      if (held_links[held] != link)
        continue;
      if (held_change_ns[held] >= now - BEFORE_LOAD_NS)
        held_miss(held, held_change_ns[held], now);
      if (held_change_ns[held] > latest_ns)
        latest_ns = held_change_ns[held];
    end
    if (latest_ns > -1.0e8 && now - BEFORE_LOAD_NS - latest_ns < margin_before_ns[link])
      margin_before_ns[link] = now - BEFORE_LOAD_NS - latest_ns;
  endfunction

  function automatic void note_held(int index);
    int link = held_links[index];
    realtime now = $realtime;
    if (!watching)
      return;
    held_change_ns[index] = now;
    if (now >= load_start_ns[link] && now <= load_end_ns[link] + AFTER_LOAD_NS)
      held_miss(index, now, load_start_ns[link]);
    if (!change_seen[link] && load_start_ns[link] > -1.0e8) begin
      change_seen[link] = 1'b1;
      if (now - load_end_ns[link] - AFTER_LOAD_NS < margin_after_ns[link])
        margin_after_ns[link] = now - load_end_ns[link] - AFTER_LOAD_NS;
    end
  endfunction

  for (genvar index = 0; index < LOAD_FLOPS; index++) begin : g_load
    always @(load_reset_n[index])
      if (load_reset_n[index] !== 1'b1)
        load_pending[index] = 1'b1;

    always @(posedge load_clk[index]) begin
      if (load_pending[index] && load_reset_n[index] === 1'b1) begin
        load_pending[index] = 1'b0;
        note_load(index);
      end
    end
  end

  for (genvar index = 0; index < HELD_FLOPS; index++) begin : g_held
    always @(held_q[index])
      note_held(index);
  end

  // Register writes around a first load. Both links share the port, and each
  // write is presented on a falling config edge and held until reg_ack.
  semaphore port = new(1);
  realtime  cfg_edge_ns;
  bit       descramble_written [2] = '{1'b1, 1'b1};
  int       descramble_writes [2];
  int       clear_writes [2];
  int       port_errors;

  always @(posedge cfg_clk)
    cfg_edge_ns = $realtime;

  task automatic write_register(int link, bit [7:0] address, bit [31:0] data);
    int cycles = 0;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 8);
    if (reg_ack !== 1'b1) begin
      port_errors++;
      $display("ERROR %0.3f ns: no reg_ack for a write to %h", $realtime, address);
      return;
    end
    accepted_ns[link][1] = accepted_ns[link][0];
    accepted_ns[link][0] = cfg_edge_ns;
  endtask

  // The first write is accepted at the config edge nearest one config clock
  // before start_ns, so that its transfer starts at the edge nearest start_ns,
  // and the second two edges later. Where the flag leaves too little time, the
  // first is presented at once. A new descramble enable is written each time,
  // so that the held data changes with every transfer that carries one.
  task automatic write_around_load(int link, realtime start_ns, bit control_first);
    realtime present_ns = start_ns - 2.0 * CFG_PERIOD_NS;
    if (present_ns > $realtime)
      #(present_ns - $realtime);
    port.get(1);
    @(negedge cfg_clk);
    for (int write = 0; write < 2; write++) begin
      if ((write == 0) == control_first) begin
        descramble_written[link] = !descramble_written[link];
        descramble_writes[link]++;
        write_register(link, CONTROL_ADDRESSES[link], {31'd0, descramble_written[link]});
      end else begin
        clear_writes[link]++;
        write_register(link, CLEAR_ADDRESSES[link], 32'd1);
      end
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    port.put(1);
  endtask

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
    // the specification's link reset rule (section Resets): three pixel clocks and one link clock
    realtime shortest_ns = 3.0 * PIXEL_PERIOD_NS + LINK_PERIODS_NS[link];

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
      reset_text = $sformatf("link reset %0.3f ns over %0d link edges, released at %0.3f ns", reset_ns,
                             reset_edges[link], reset_rise_ns[link]);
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

    if (guard_fall_ns[link] < 0.0)
      reset_text = {reset_text, ", guard clear still"};
    else if (guard_rise_ns[link] < 0.0 || guard_pulses[link] != 1)
      reset_text = {reset_text, $sformatf(", guard clear from %0.3f ns in %0d pulses", guard_fall_ns[link],
                                          guard_pulses[link])};
    else
      reset_text = {reset_text, $sformatf(", guard clear %0.3f to %0.3f ns", guard_fall_ns[link],
                                          guard_rise_ns[link])};
    if (held_faults[link] != 0)
      faults = {faults, $sformatf(", held copy changed %0d times at the first load", held_faults[link])};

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

  // The first load's delay after the flag is taken from the link's previous
  // flag of the same width and kind, and estimated for the first of each.
  realtime load_delay_ns [2][2] = '{'{-1.0, -1.0}, '{-1.0, -1.0}};
  real     load_delay_width_ns [2][2];

  function automatic realtime expected_load_delay(int link, real width_ns, bit stopped);
    if (load_delay_ns[link][stopped] > 0.0 && load_delay_width_ns[link][stopped] == width_ns)
      return load_delay_ns[link][stopped];
    return width_ns + (stopped ? STOPPED_CLOCKS : 4) * PIXEL_PERIOD_NS + 3.0 * LINK_PERIODS_NS[link];
  endfunction

  task automatic plan_writes(int link, realtime rise_ns, real width_ns, bit stopped);
    realtime load_ns = rise_ns + expected_load_delay(link, width_ns, stopped);
    fork
      write_around_load(link, load_ns - (BEFORE_LOAD_NS - AFTER_LOAD_NS) / 2.0, flags[link] % 2 == 0);
    join_none
  endtask

  // One flag, offset_ns after a rising pixel clock edge at the port. A stopped
  // link clock stops before the flag and starts again once the pixel side has
  // had ample time to see the loss. The link's two registers are written so
  // that a transfer would start at the config edge nearest the middle of the
  // first load's window.
  task automatic issue(int link, real width_ns, real offset_ns, bit stopped);
    bit      settled;
    realtime rise_ns;
    realtime rise_phase_ns;
    realtime fall_phase_ns;
    realtime start_ns;

    // With the link clock running the flag rises one pixel clock and offset_ns
    // from here, each slot ending on a rising pixel edge, so that its writes
    // can come before it when the link reset is short.
    settled = lost[link] === 1'b0 && link_reset_n[link] === 1'b1;
    if (stopped) begin
      stop_link(link);
      repeat (4)
        @(posedge pix_clk);
    end else begin
      plan_writes(link, $realtime + PIXEL_PERIOD_NS + offset_ns, width_ns, stopped);
    end
    @(posedge pix_clk);
    #(offset_ns);
    arm(link, flags[link] + 1, $realtime);
    lock_lost[link] = 1'b1;
    rise_ns = $realtime;
    rise_phase_ns = rise_ns - link_edge_ns[link];
    if (stopped)
      plan_writes(link, rise_ns, width_ns, stopped);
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
    if (first_load_ns[link] >= 0.0) begin
      load_delay_ns[link][stopped] = first_load_ns[link] - rise_ns;
      load_delay_width_ns[link][stopped] = width_ns;
    end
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

  function automatic string margin_text(real margin_ns);
    return margin_ns > 1.0e8 ? "none" : $sformatf("%0.3f", margin_ns);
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
    int  total_loads;
    int  total_held_misses;
    int  enable_misses;
    logic enable;
    real closest_ns;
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
    watching = 1'b1;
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
    port.get(1);
    repeat (SETTLE_CLOCKS)
      @(posedge cfg_clk);
    disable fork;

    // summary
    total = 0;
    total_misses = 0;
    total_loads = 0;
    total_held_misses = 0;
    enable_misses = 0;
    closest_ns = 1.0e9;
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
      enable = link == 0 ? descramble_a : descramble_b;
      $display("FLAG SWEEP link %s first loads: %0d checked, %0d with a write accepted one config clock before the window, %0d held-copy changes from %0.1f ns before to %0.1f ns after a load, smallest margin to the window %s ns before a load and %s ns after one",
               link_names[link], first_loads[link], exposed_loads[link], held_misses[link], BEFORE_LOAD_NS,
               AFTER_LOAD_NS, margin_text(margin_before_ns[link]), margin_text(margin_after_ns[link]));
      $display("FLAG SWEEP link %s settings: %0d descramble enable and %0d counter clear writes, descramble enable %b, last written %b%s",
               link_names[link], descramble_writes[link], clear_writes[link], enable, descramble_written[link],
               enable === descramble_written[link] ? "" : ": MISS");
      if (enable !== descramble_written[link])
        enable_misses++;
      total_held_misses += held_misses[link];
      total_loads += first_loads[link];
      if (margin_before_ns[link] < closest_ns)
        closest_ns = margin_before_ns[link];
      if (margin_after_ns[link] < closest_ns)
        closest_ns = margin_after_ns[link];
      total += flags[link];
      total_misses += misses[link];
      if (latest_loss_clocks[link] > worst_clocks)
        worst_clocks = latest_loss_clocks[link];
      if (shortest_reset_ns[link] < shortest_ns)
        shortest_ns = shortest_reset_ns[link];
    end
    if (total_misses != 0 || unknown_probes != 0 || total == 0 || total_loads == 0 || total_held_misses != 0 ||
        enable_misses != 0 || port_errors != 0)
      $error("FLAG SWEEP FAIL: %0d flags, %0d misses, %0d unknown probes, worst %0.2f pixel clocks to the loss, shortest link reset %s ns, %0d first loads, %0d held-copy changes at them, %0d descramble enables not as written, %0d register port errors",
             total, total_misses, unknown_probes, worst_clocks, shortest_ns > 1.0e8 ? "none" : $sformatf("%0.3f", shortest_ns),
             total_loads, total_held_misses, enable_misses, port_errors);
    else
      $display("FLAG SWEEP PASS: %0d flags, 0 misses, %0d probes known, worst %0.2f pixel clocks to the loss, shortest link reset %0.3f ns, %0d first loads with the held copy still, smallest margin to the window %s ns",
               total, PROBES, worst_clocks, shortest_ns, total_loads, margin_text(closest_ns));
    $finish;
  end
endmodule
