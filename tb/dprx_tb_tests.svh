// Tests of dprx_tb, one task each

task automatic run_test();
  case (test_name)
    "workload":   test_workload();
    "idle":       test_idle();
    "restart_a":  test_restart(0);
    "restart_b":  test_restart(1);
    "resets":     test_resets();
    "window":     test_window();
    "switch":     test_switch();
    "acquire":    test_acquire();
    "raster":     test_raster();
    "errors":     test_errors();
    "registers":  test_registers();
    "model_case": test_model_case();
    "link_status": test_link_status();
    "short_loss": test_short_loss();
    "msa_read":   test_msa_read();
    "short_flag_writes": test_short_flag_writes();
    "read_faults": test_read_faults();
    "status_consistency": test_status_consistency();
    "loop_slew":  test_loop_slew();
    "line_errors": test_line_errors();
    "control_toggles": test_control_toggles();
    "vbid_error": test_vbid_error();
    "slot_realign": test_slot_realign();
    "vbid_missing": test_vbid_missing();
    "realign_frame_start": test_realign_frame_start();
    default:      fail($sformatf("unknown test %s", test_name));
  endcase
endtask

// Both inputs active on lines of the design point's length, 1,920 pixels in
// 1,040 pairs, four of six lines a frame. Each condition sets the link
// period and the transfer units of both sources in vertical blanking, and
// the pixel clock follows at the genlocked period. The config clock stands
// still only while the reset raster's frame runs out.
typedef struct {
  real link_ns;
  string link_name;
  bit mixed;
} workload_condition_t;

task automatic set_workload_condition(raster r, workload_condition_t condition);
  for (int source = 0; source < 2; source++) begin
    dp_source stream = source ? source_b : source_a;
    while (stream.line != r.v_active)
      @(posedge link_a_source_clk);
    if (condition.mixed)
      stream.tu_pattern = '{46, 45, 46, 45, 46};
    else
      stream.tu_pattern = '{46};
  end
  u_link_a.period_ns = condition.link_ns;
  u_link_b.period_ns = condition.link_ns;
  pixel_period_ns = real'(line_symbols) * condition.link_ns / (2.0 * real'(r.h_total));
  u_pll.set_centre(pixel_period_ns);
endtask

task automatic test_workload();
  raster r = new(960, 984, 1000, 1040, 4, 4, 5, 6);
  workload_condition_t conditions [4] = '{'{LINK_PERIOD_NS, "81.0 MHz", 1'b1},
                                         '{LINK_PERIOD_NS, "81.0 MHz", 1'b0},
                                         '{LINK_PERIOD_NS / 0.995, "80.6 MHz", 1'b1},
                                         '{LINK_PERIOD_NS / 0.995, "80.6 MHz", 1'b0}};
  int frames = 8;
  int fill_a;
  int fill_b;
  int error_start;
  int error_end;
  bit [31:0] trim_start;
  bit [31:0] trim_end;
  bit [31:0] status;
  real ratio;
  real lowest = 2.0;
  realtime window_start;
  realtime window_end;

  watchdog_ns = 26.0e6;
  source_a.tu_pattern = '{46, 45, 46, 45, 46};
  source_b.tu_pattern = '{46, 45, 46, 45, 46};
  bring_up(r, 2188, genlocked_period(r, 2188), 1'b0);

  // Acquisition leaves the working target at the fill it found, up to half a
  // line off; a slew of a whole line brings it to the nominal target at once
  write_reg(LOOP_SLEW, 2 * r.h_active);
  start_links(symbols_for(150));
  wait_for_input(0, 40, "workload acquisition");

  // Input A a little ahead of its target, so the loop has an error to act on
  place_fill(0, r.fill_target() + 48, 24, fill_a);
  wait_frames(2);
  settle();
  expect_status(32'h0000_1E1E, 32'h0007_1F1F, "workload before measuring");
  u_video.allow_fill_frames = 1'b0;
  u_video.expect_source = 0;
  u_video.allowed_stretches = 0;

  foreach (conditions[c]) begin
    string name = $sformatf("%s, V %s", conditions[c].link_name, conditions[c].mixed ? "45.6" : "46");
    set_workload_condition(r, conditions[c]);
    wait_frames(3);
    settle();
    if (c == 0) begin
      read_fill(0, fill_a);
      error_start = fill_a - r.fill_target();
      read_reg(PLL_TRIM, trim_start);
    end
    u_pll.shortest_ns = 1.0e9;
    u_video.measure_request = 1'b1;
    while (!u_video.measuring)
      @(negedge pix_clk);

    for (int frame = 0; frame < frames; frame++) begin
      wait_frames(1);
      settle();
      read_fill(0, fill_a);
      read_fill(1, fill_b);
      if (!r.in_window(fill_a) || !r.in_window(fill_b))
        fail($sformatf("workload %s, frame %0d: fills %0d and %0d, window 64 to 1984 after %0d of blanking",
                       name, frame, fill_a, fill_b, r.blanking_pixels()));
      if (frame % 4 == 0) begin
        read_status(status);
        if ((status & 32'h0007_1F1F) !== 32'h0000_1E1E)
          fail($sformatf("workload %s, frame %0d: STATUS %h", name, frame, status));
      end
    end
    u_video.measure_request = 1'b0;
    while (u_video.measuring)
      @(negedge pix_clk);

    if (c == 0) begin
      window_start = u_video.measure_start;
      window_end = u_video.measure_end;
      read_reg(PLL_TRIM, trim_end);
      read_fill(0, fill_a);
      error_end = fill_a - r.fill_target();

      // The loop integrates the fill error, so the trim rises while the fill
      // stays above its target
      $display("workload: fill A error %0d to %0d pixels, pll_trim %0d to %0d",
               error_start, error_end, $signed(trim_start[23:0]), $signed(trim_end[23:0]));
      if (error_start <= 8 || error_end <= 8)
        fail("fill A did not stay above its target, so the loop's direction is not shown");
      else if ($signed(trim_end[23:0]) <= $signed(trim_start[23:0]))
        fail("pll_trim did not rise while the fill stayed above its target");
    end

    ratio = u_video.de_clocks == 0 ? 0.0 : real'(u_video.good_pixels) / real'(u_video.de_clocks);
    if (ratio < lowest)
      lowest = ratio;
    $display("workload: %s, %0d frames, %0d DE clocks, %0d pixels as expected, %0.4f pixels a clock, pixel period %0.4f ns",
             name, u_video.measured_frames, u_video.de_clocks, u_video.good_pixels, ratio, pixel_period_ns);
    if (u_pll.shortest_ns < pixel_period_ns * 0.999)
      fail($sformatf("workload %s: pixel clock period %0.4f ns, genlocked %0.4f ns", name, u_pll.shortest_ns,
                     pixel_period_ns));
    if (u_video.measured_frames < frames - 1)
      fail($sformatf("workload %s: only %0d whole frames measured", name, u_video.measured_frames));
    if (ratio < 2.0)
      fail($sformatf("workload %s: pixels_per_clock %0.4f below 2.0", name, ratio));
  end

  $display("FIGURE pixels_per_clock %0.4f", lowest);
  $display("FIGURE workload_start_ns %0.0f", window_start);
  $display("FIGURE workload_end_ns %0.0f", window_end);
  $display("FIGURE cycles %0d", pixel_cycles);
endtask

// Raster of the read-fault runs: 48 x 28 pixels in 40 x 32 pairs and lines,
// and a link line of 84 symbol times
function automatic raster fault_raster(int h_total);
  raster r = new(24, 28, 32, h_total, 28, 29, 30, 32);
  return r;
endfunction

// Waits for the checker to see the shown input's frame turn to the fill
// colour, and counts the faults at which the checker found an error
task automatic expect_fill_turn(string what, int turns_before, int errors_before, int max_frames,
                                inout int stale_faults);
  int limit = u_video.frames + max_frames;
  while (u_video.fill_turns == turns_before && u_video.frames < limit)
    @(u_video.frame_started or pixel_tick);
  if (u_video.fill_turns == turns_before) begin
    fail($sformatf("%s: no read fault within %0d frames", what, max_frames));
    return;
  end
  if (u_video.errors != errors_before)
    stale_faults++;
  $display("read_faults: %s, fill colour from line %0d column %0d%s", what, u_video.fill_turn_line,
           u_video.fill_turn_column, u_video.errors != errors_before ? ", with a pixel error" : "");
endtask

task automatic wait_shown_again(string what);
  wait_frames(1);
  wait_for_input(0, 40, what);
  wait_frames(2);
endtask

// One active line of input A gets a horizontal blanking thousands of symbols
// longer, beginning a line before the output frame start. The fill sampled
// there is in the window, and the reader then reaches rows not yet written.
task automatic stall_before_frame_start(int trial, inout int stale_faults);
  int extra = random_range(3000, 6000);
  int line;
  int turns_before = u_video.fill_turns;
  int errors_before = u_video.errors;
  int fill;

  wait_line(active_raster.v_total - 1);
  line = source_a.line;
  while (source_a.line == line || source_a.position == 0)
    @(posedge link_a_source_clk);
  if (source_a.line >= active_raster.v_active)
    stop_run($sformatf("read fault %0d: input A in line %0d at the output frame start", trial, source_a.line));
  source_a.line_length += extra;
  wait_frames(1);
  settle();
  read_fill(0, fill);
  expect_fill_turn($sformatf("stall %0d of %0d symbols in line %0d, fill %0d", trial, extra, source_a.line, fill),
                   turns_before, errors_before, 2, stale_faults);
  wait_shown_again($sformatf("input A after stall %0d", trial));
endtask

// Input A placed with its whole frame written at the output frame start, then
// an output line of twice the input's pairs and a few more for one frame, so
// that the writer passes the reader's row plus 2,048 before the last active
// line
task automatic slow_output_frame(int trial, inout int stale_faults);
  raster normal = active_raster;
  raster slow = fault_raster(2 * normal.h_total + random_range(0, 7));
  int turns_before = u_video.fill_turns;
  int errors_before;
  int fill;

  place_fill(0, 1330, 20, fill);
  wait_frames(1);
  commit_raster(slow);
  while (u_video.commit_pending)
    wait_frames(1);
  errors_before = u_video.errors;
  settle();
  read_fill(0, fill);
  commit_raster(normal);
  expect_fill_turn($sformatf("output line of %0d pairs %0d, fill %0d", slow.h_total, trial, fill), turns_before,
                   errors_before, 1, stale_faults);
  while (u_video.commit_pending)
    wait_frames(1);
  wait_shown_again($sformatf("input A after the line of %0d pairs", slow.h_total));
endtask

// Input A alone and shown, the loop off. Each read fault must show the fill
// colour from the first pair of the faulted row, never the row's older or
// newer contents.
task automatic test_read_faults();
  raster r = fault_raster(40);
  real period = genlocked_period(r, 84);
  int trials = 10;
  int stalled_stale = 0;
  int slow_stale = 0;

  watchdog_ns = 8.5e6;
  bring_up(r, 84, period, 1'b1);
  write_reg(CONTROL, AUTO & ~32'h4);
  write_fill_colour(24'h123456);
  start_links(0, 1'b1, 1'b0);
  wait_for_input(0, 40, "read fault acquisition");
  wait_frames(4);
  u_video.allowed_stretches = 1000;
  u_video.allow_fill_after[0] = 1'b1;
  u_video.allow_frame_jump[0] = 1'b1;

  // A row is four pixels and every line starts one, so a read fault turns the
  // frame to the fill colour at a column that is a multiple of 4
  u_video.turn_columns = 4;

  for (int trial = 0; trial < trials; trial++)
    stall_before_frame_start(trial, stalled_stale);
  for (int trial = 0; trial < trials; trial++)
    slow_output_frame(trial, slow_stale);
  $display("read_faults: pixel errors at %0d of %0d rows not yet written and %0d of %0d overwritten rows",
           stalled_stale, trials, slow_stale, trials);
endtask

// Every STATUS read must show an input eligible only with the bits it is
// made of: not lost, link OK, trusted and in its window
function automatic int status_mismatches(bit [31:0] status);
  int mismatches = 0;
  for (int source = 0; source < 2; source++) begin
    bit [4:0] bits = status[8 * source +: 5];
    if (bits[ELIGIBLE] && (bits[LOST] || !bits[LINK_OK] || !bits[TRUSTED] || !bits[IN_WINDOW]))
      mismatches++;
  end
  return mismatches;
endfunction

function automatic bit control_code(bit [9:0] code);
  bit [7:0] controls [7] = '{8'hBC, 8'hFB, 8'h1C, 8'hFE, 8'hF7, 8'h5C, 8'hFD};
  foreach (controls[i])
    if (code == encoder_8b10b::code_at(1'b1, controls[i], 1'b0) ||
        code == encoder_8b10b::code_at(1'b1, controls[i], 1'b1))
      return 1'b1;
  return 1'b0;
endfunction

// Every data symbol of one lane of link B replaced, after the source's word
// is on the port, by a 10-bit value that is no code
task automatic corrupt_link_b(int lane, int cycles);
  bit [9:0] no_code = encoder_8b10b::pack(6'b000000, 4'b0100);
  repeat (cycles) begin
    @(negedge link_b_source_clk);
    #1.0;
    for (int slot = 0; slot < 2; slot++)
      if (!control_code(link_b_symbols[20 * lane + 10 * slot +: 10]))
        link_b_symbols[20 * lane + 10 * slot +: 10] = no_code;
  end
endtask

// Both inputs eligible, A shown. Link B loses symbol lock in its vertical
// blanking again and again while STATUS is read back to back.
task automatic test_status_consistency();
  raster r = small_raster();
  real period = genlocked_period(r, 118);
  int losses = 100;
  int reads = 0;
  int bad_reads = 0;
  int unseen = 0;
  real taken;

  watchdog_ns = 5.5e6;
  bring_up(r, 118, period, 1'b1);

  // Link B unscrambled, so it needs no SR to decode again after each loss
  source_b.scramble = 1'b0;
  write_reg(LINK_B + LINK_CONTROL, 32'h0);
  start_links(symbols_for(150));
  wait_for_input(0, 40, "status acquisition");
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible", taken);
  u_video.allowed_stretches = 0;
  u_video.allow_fill_frames = 1'b0;
  u_video.expect_source = 0;

  for (int loss = 0; loss < losses; loss++) begin
    int lane = random_range(0, 3);
    int cycles = random_range(6, 45);
    bit link_down = 1'b0;

    wait_for_status(ELIGIBLE + 8, 1'b1, 6.0, $sformatf("input B eligible before loss %0d", loss), taken);
    while (source_b.line != active_raster.v_active - 1)
      @(posedge link_b_source_clk);
    fork
      begin
        while (source_b.line != active_raster.v_active || source_b.position < 18)
          @(posedge link_b_source_clk);
        corrupt_link_b(lane, cycles);
      end
      for (int read = 0; read < 24; read++) begin
        bit [31:0] status;
        read_status(status);
        reads++;
        link_down |= !status[LINK_OK + 8];
        if (status_mismatches(status) != 0) begin
          bad_reads++;
          fail($sformatf("STATUS %h at loss %0d of symbol lock (lane %0d, %0d cycles)", status, loss, lane, cycles));
        end
      end
    join
    if (!link_down)
      unseen++;
  end
  $display("status_consistency: %0d reads around %0d losses of symbol lock on link B, %0d inconsistent",
           reads, losses, bad_reads);
  if (unseen != 0)
    fail($sformatf("%0d of %0d losses of symbol lock never showed link B's link OK clear", unseen, losses));
endtask

// A raster whose active width exceeds its total has a nominal target below
// 1,024. With LOOP_GAIN_P 1 and LOOP_GAIN_I 0 each step of pll_trim is
// (fill - target) >>> 4, so FILL_A and PLL_TRIM give the working target
// within 15 pixels every frame.
task automatic test_loop_slew();
  raster r = new(2400, 10, 20, 1200, 2, 2, 3, 4);
  int symbols = 2500;
  real period = genlocked_period(r, symbols);
  int nominal = r.fill_target();
  int slew = 64;
  int low;
  int high;
  int previous_low;
  int previous_high;
  int steps = 0;
  int stopped = 0;
  int fill;
  bit [31:0] trim;
  bit [31:0] switches;
  bit [31:0] switches_before;
  real taken;

  watchdog_ns = 6.0e6;
  bring_up(r, symbols, period, 1'b1);
  u_video.allowed_stretches = 1000;
  write_reg(LOOP_GAIN_P, 32'd1);
  write_reg(LOOP_GAIN_I, 32'd0);
  write_reg(LOOP_SLEW, slew);

  // input A at 1,920-pixel lines, never eligible on this raster
  source_a.configure(1920, symbols, r.v_active, r.v_total, r.h_total);
  source_a.start_at(0, r.v_active, 0, 510);
  source_a.set_skew(1, 4, 2, 7);
  u_link_a.powered = 1'b1;
  u_link_a.start(random_range(8, 30));
  wait_for_status(TRUSTED, 1'b1, 20.0, "input A trusted", taken);
  wait_frames(1);
  read_reg(SWITCH_COUNT, switches_before);

  for (int frame = 0; frame < 40 && stopped < 4; frame++) begin
    wait_frames(1);
    settle();
    read_fill(0, fill);
    read_reg(PLL_TRIM, trim);
    previous_low = low;
    previous_high = high;
    high = fill - 16 * $signed(trim[23:0]);
    low = high - 15;
    if (debug)
      $display("DEBUG loop_slew frame %0d: FILL_A %0d, pll_trim %0d, target %0d to %0d", frame, fill,
               $signed(trim[23:0]), low, high);
    if (frame == 0)
      continue;
    if (low <= nominal && nominal <= high && previous_low - slew <= nominal && nominal <= previous_high) begin
      stopped++;
    end else if (low <= previous_high - slew && previous_low - slew <= high) begin
      steps++;
    end else begin
      fail($sformatf("loop target moved from %0d..%0d to %0d..%0d, expected %0d pixels toward %0d",
                     previous_low, previous_high, low, high, slew, nominal));
      break;
    end
  end
  read_reg(SWITCH_COUNT, switches);
  if (switches != switches_before)
    fail("a switch set the working target while the slew was measured");
  $display("loop_slew: %0d steps of %0d toward %0d, then %0d frames on it", steps, slew, nominal, stopped);
  if (errors == 0 && steps < 3)
    fail($sformatf("only %0d steps of the working target seen", steps));
  if (errors == 0 && stopped < 4)
    fail($sformatf("working target did not stop on %0d", nominal));
endtask

// Both link clocks stopped after the loss, fill colour and regular sync
task automatic test_idle();
  raster r = small_raster();
  real period = genlocked_period(r, 118);
  int frames = 30;

  watchdog_ns = 4.5e6;
  bring_up(r, 118, period, 1'b1);
  start_links(symbols_for(-100));
  wait_for_input(0, 40, "idle acquisition");
  wait_frames(2);

  u_video.allow_fill_after = '{1'b1, 1'b1};
  fork
    stop_link(0);
    stop_link(1);
  join
  wait_frames(2);
  u_video.expect_source = 2;
  u_video.allowed_stretches = 0;
  settle();
  expect_status(32'h0006_0101, 32'h0007_1717, "both links stopped");

  wait_frames(1);
  $display("FIGURE idle_start_ns %0.0f", u_video.frame_time);
  wait_frames(frames);
  $display("FIGURE idle_end_ns %0.0f", u_video.frame_time);
  settle();
  expect_status(32'h0006_0101, 32'h0007_1717, "idle end");
  $display("idle: %0d fill frames, %0d stretched", u_video.fill_frames, u_video.stretched_frames);
endtask

// A restarted input stays untrusted until its first frame start, which the
// source cannot have sent while its frame number is unchanged
task automatic expect_untrusted(int source, int frame_at_restart, string what);
  dp_source stream = source ? source_b : source_a;
  bit [31:0] status;
  int reads = 0;
  do begin
    read_status(status);
    reads++;
  end while (status[LOST + 8 * source] && reads < 100);
  if (status[LOST + 8 * source])
    fail($sformatf("%s: input %s still lost in STATUS %h", what, source ? "B" : "A", status));
  else if (status[TRUSTED + 8 * source] && stream.frame == frame_at_restart)
    fail($sformatf("%s: input %s trusted before its first frame start, STATUS %h", what, source ? "B" : "A",
                   status));
endtask

// Link status after a restart in the active lines: deskew lock within ten
// lines, although BS and SR bytes end every line as data, and no scrambler
// sync before an SR. The first SR loses its lane 3 symbol to a code error,
// which must leave scrambler sync off until the next SR.
task automatic restart_in_active_lines(int source);
  dp_source stream = source ? source_b : source_a;
  bit [7:0] link = source ? LINK_B : LINK_A;
  string name = source ? "B" : "A";
  real line_ns = real'(line_symbols) * LINK_PERIOD_NS / 2.0;
  bit [31:0] data;
  int frame_at_restart;
  realtime released;
  real lines;
  real taken;

  stop_link(source);
  while (stream.line != 40)
    @(posedge link_a_source_clk);
  stream.bs_count = stream.sr_interval * (stream.bs_count / stream.sr_interval + 1) - 12;
  stream.corrupt_sr_lane = 3;
  frame_at_restart = stream.frame;
  restart_link(source);
  released = $realtime;

  // The stopped link's last status reads 0x7F until the first new snapshot
  do begin
    read_reg(link + LINK_STATUS, data);
    lines = ($realtime - released) / line_ns;
  end while (data[6] && lines < 10.0);
  while (data[4:0] != 5'h1F && lines < 10.0) begin
    if (data[5] && stream.corrupt_sr_lane >= 0)
      fail($sformatf("LINK_%s_STATUS %h: scrambler sync before any SR", name, data));
    read_reg(link + LINK_STATUS, data);
    lines = ($realtime - released) / line_ns;
  end
  $display("restart of link %s in line 40: deskew lock after %0.1f lines", name, lines);
  if (data[4:0] != 5'h1F || data[6])
    fail($sformatf("LINK_%s_STATUS %h %0.1f lines after a restart in the active lines", name, data, lines));
  else if (data[5] && stream.corrupt_sr_lane >= 0)
    fail($sformatf("LINK_%s_STATUS %h: scrambler sync before any SR", name, data));
  expect_untrusted(source, frame_at_restart, "restart in the active lines");

  while (stream.corrupt_sr_lane >= 0)
    @(posedge link_a_source_clk);
  repeat (6 * line_symbols / 2)
    @(posedge link_a_source_clk);
  read_reg(link + LINK_STATUS, data);
  if (data[5])
    fail($sformatf("LINK_%s_STATUS %h after an SR without its lane 3 symbol", name, data));
  wait_for_status(ELIGIBLE + 8 * source, 1'b1, 2.5, "eligible after the next SR", taken);
  u_registers.expect_reg(link + LINK_STATUS, 32'h7F);
  $display("restart of link %s in line 40: scrambler sync waited for an SR on all lanes", name);
endtask

// Ten stops and restarts of one link at random points; the other input
// stays active, and the restarted one must be eligible within two frames
task automatic test_restart(int source);
  raster r = tall_raster();
  real period = genlocked_period(r, 42);
  int other = 1 - source;
  real worst = 0.0;
  real taken;
  string name = source ? "B" : "A";

  watchdog_ns = 9.0e6;
  if (source)
    source_b.marker_tail = 6;
  else
    source_a.marker_tail = 6;
  bring_up(r, 42, period, 1'b1);
  write_reg(CONTROL, other ? MANUAL_B : MANUAL_A);
  start_links(symbols_for(source ? 300 : -300));
  wait_for_input(other, 6, "restart acquisition");
  wait_for_status(ELIGIBLE + 8 * source, 1'b1, 4.0, "restart initial eligibility", taken);
  u_video.allow_fill_frames = 1'b0;
  u_video.expect_source = other;
  u_video.allowed_stretches = 0;

  for (int restart = 0; restart < 10; restart++) begin
    dp_source stream = source ? source_b : source_a;
    int base = random_range(0, 2);
    int frame_at_restart;
    realtime started;
    repeat (random_range(0, int'(frame_ns() / LINK_PERIOD_NS / 2.0)))
      @(posedge link_a_source_clk);
    stop_link(source);
    repeat (random_range(10, 4000))
      @(posedge link_a_source_clk);
    stream.set_skew(base + random_range(0, 10), base + random_range(0, 10),
                    base + random_range(0, 10), base + random_range(0, 10));
    started = $realtime;
    frame_at_restart = stream.frame;
    restart_link(source);
    expect_untrusted(source, frame_at_restart, $sformatf("restart %0d", restart));
    wait_for_status(ELIGIBLE + 8 * source, 1'b1, 2.5, $sformatf("restart %0d of link %s", restart, name), taken);
    taken = ($realtime - started) / frame_ns();
    $display("restart %0d of link %s: eligible after %0.2f frames", restart, name, taken);
    if (taken > worst)
      worst = taken;
    if (taken > 2.0)
      fail($sformatf("restart %0d: input %s eligible after %0.2f frames", restart, name, taken));
  end
  restart_in_active_lines(source);
  check_fills_in_window("after the restarts");
  $display("FIGURE realign_frames_worst_%s %0.2f", name, worst);
  $display("restart_%s: %0d frames of input %s, %0d fill frames", name, u_video.source_frames[other], other ? "B" : "A",
           u_video.fill_frames);
endtask

// Each reset alone in mid-traffic, with a register access right after it
task automatic test_resets();
  raster r = small_raster();
  real period = genlocked_period(r, 118);
  int frames_before;
  int reset_edge;
  bit [31:0] data;
  int cycles;
  real taken;

  watchdog_ns = 5.5e6;
  bring_up(r, 118, period, 1'b1);
  start_links(symbols_for(120));
  wait_for_input(0, 40, "resets acquisition");
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible", taken);

  // Link A lost while active: fill, then input B. It restarts unscrambled,
  // and descrambling is turned off by a write in the first config cycles
  // after its domain leaves reset, while the config side still sees that
  // domain in reset. Input A's picture is right only if that write reached
  // the link. A counter clear before the loss keeps every later loss behind
  // an even number of transfers to link A.
  write_reg(LINK_A + LINK_CLEAR, 32'h1);
  repeat (40)
    @(posedge cfg_clk);
  u_video.allow_fill_after[0] = 1'b1;
  stop_link(0);
  wait_for_input(1, 4, "failover to B");
  source_a.scramble = 1'b0;
  repeat (random_range(50, 500))
    @(posedge link_a_source_clk);
  restart_link(0);
  repeat (2)
    @(posedge link_a_clk);
  u_registers.transfer(1'b1, LINK_A + LINK_CONTROL, 32'h0, data, cycles);
  if (cycles > 2)
    fail($sformatf("LINK_A_CONTROL write after the link A reset accepted after %0d cycles", cycles));
  u_registers.transfer(1'b0, LINK_A + LINK_CONTROL, 32'h0, data, cycles);
  if (data !== 32'h0 || cycles > 3)
    fail($sformatf("LINK_A_CONTROL after the link A reset: %h after %0d cycles", data, cycles));
  wait_for_status(ELIGIBLE, 1'b1, 30.0, "input A eligible again", taken);
  u_video.allow_fill_after[0] = 1'b0;
  write_reg(CONTROL, MANUAL_A);
  wait_for_input(0, 4, "manual select of A after its restart");
  u_video.expect_source = 0;
  wait_frames(3);
  u_video.expect_source = -1;
  write_reg(CONTROL, MANUAL_B);
  wait_for_input(1, 4, "manual select of B");
  write_reg(CONTROL, AUTO);

  // Two settings transfers to link A, then its loss: the restarted link
  // must run with descrambling off, as the register says
  write_reg(LINK_A + LINK_CONTROL, 32'h0);
  source_a.scramble = 1'b0;
  repeat (40)
    @(posedge cfg_clk);
  write_reg(LINK_A + LINK_CLEAR, 32'h1);
  repeat (40)
    @(posedge cfg_clk);
  stop_link(0);
  repeat (random_range(50, 500))
    @(posedge link_a_source_clk);
  restart_link(0);
  u_registers.transfer(1'b0, LINK_A + LINK_CONTROL, 32'h0, data, cycles);
  if (data !== 32'h0 || cycles > 3)
    fail($sformatf("LINK_A_CONTROL after the second link A reset: %h after %0d cycles", data, cycles));
  wait_for_status(ELIGIBLE, 1'b1, 30.0, "input A eligible unscrambled", taken);
  write_reg(CONTROL, MANUAL_A);
  wait_for_input(0, 4, "manual select of unscrambled A");
  u_video.expect_source = 0;
  wait_frames(3);
  u_video.expect_source = -1;

  // The same with two descramble-enable transfers, input B active meanwhile.
  // The link is lost at the edge that starts the second transfer, so the
  // reset catches that transfer in flight.
  write_reg(CONTROL, MANUAL_B);
  wait_for_input(1, 4, "manual select of B");
  write_reg(LINK_A + LINK_CONTROL, 32'h1);
  source_a.scramble = 1'b1;
  repeat (40)
    @(posedge cfg_clk);
  write_reg(LINK_A + LINK_CONTROL, 32'h0);
  source_a.scramble = 1'b0;
  @(posedge cfg_clk);
  stop_link(0);
  repeat (random_range(50, 500))
    @(posedge link_a_source_clk);
  restart_link(0);
  u_registers.transfer(1'b0, LINK_A + LINK_STATUS, 32'h0, data, cycles);
  if (cycles > 3)
    fail($sformatf("LINK_A_STATUS read after the third link A reset took %0d cycles", cycles));
  wait_for_status(ELIGIBLE, 1'b1, 30.0, "input A eligible unscrambled again", taken);
  write_reg(CONTROL, MANUAL_A);
  wait_for_input(0, 4, "manual select of A");
  u_video.expect_source = 0;
  wait_frames(3);
  u_video.expect_source = -1;

  // Link B lost while standby, three times, with LINK_B_CONTROL written
  // while the link stands and the source changed to match, and a register
  // write right after each restart. A clear before the first loss leaves an
  // odd number of transfers to link B behind every loss, so its acknowledge
  // is 1 when the reset comes. Input B's picture is right only if the
  // written setting reached the restarted link.
  write_reg(LINK_B + LINK_CLEAR, 32'h1);
  repeat (40)
    @(posedge cfg_clk);
  for (int loss = 0; loss < 3; loss++) begin
    bit descramble = loss == 1;
    stop_link(1);
    repeat (random_range(50, 500))
      @(posedge link_b_source_clk);
    write_reg(LINK_B + LINK_CONTROL, {31'b0, descramble});
    source_b.scramble = descramble;
    repeat (random_range(10, 200))
      @(posedge link_b_source_clk);
    restart_link(1);
    u_registers.transfer(1'b1, LINK_B + LINK_CLEAR, 32'h1, data, cycles);
    if (cycles > 3)
      fail($sformatf("LINK_B_CLEAR write after the link B reset took %0d cycles", cycles));
    u_registers.expect_reg(LINK_B + LINK_CONTROL, {31'b0, descramble});
    wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible again", taken);
    u_video.expect_source = 0;
    wait_frames(1);
    u_video.expect_source = -1;
    write_reg(CONTROL, MANUAL_B);
    wait_for_input(1, 4, "manual select of B after its restart");
    u_video.expect_source = 1;
    wait_frames(2);
    u_video.expect_source = -1;
    write_reg(CONTROL, MANUAL_A);
    wait_for_input(0, 4, "manual select of A");
  end

  // Block reset in mid-traffic, 2 ns after the falling edge at which the
  // master sees the acknowledge of a FILL_COLOUR write, and a read held
  // across it
  u_video.allowed_stretches = 1;
  frames_before = u_video.frames;
  reset_edge = random_range(3, 20);
  fork
    begin
      repeat (reset_edge)
        @(negedge cfg_clk);
      #2.0;
      if (reg_ack !== 1'b1)
        fail("the block reset did not meet the write's acknowledge");
      rst_n = 1'b0;
      #0.5;
      if (reg_ack !== 1'b0)
        fail("reg_ack still high after rst_n fell");
      // Scrambling returns only inside the reset, because both inputs still
      // run with descrambling off until then and would lose their link OK
      source_a.scramble = 1'b1;
      source_b.scramble = 1'b1;
      repeat (random_range(3, 12))
        @(negedge cfg_clk);
      rst_n = 1'b1;
    end
    begin
      repeat (reset_edge - 2)
        @(negedge cfg_clk);
      write_reg(FILL_COLOUR, 32'h12_3456);
    end
    begin
      @(negedge rst_n);
      u_registers.transfer(1'b0, CONTROL, 32'h0, data, cycles);
      cycles = u_registers.edges_out_of_reset;
    end
  join

  // Two edges release the reset synchronizer, so the third accepts
  if (data !== AUTO || cycles != 3)
    fail($sformatf("CONTROL read across the block reset: %h, accepted on edge %0d out of reset", data, cycles));
  u_registers.expect_reg(LINK_A + LINK_CONTROL, 32'h1);
  u_registers.expect_reg(FILL_COLOUR, 32'h0);
  u_registers.expect_reg(H_TOTAL, 32'd1040);

  // The output restarts with a frame start of the reset raster; its first
  // lines are checked, the return of the picture is the acquire test's
  for (int cycle = 0; cycle < 42 * 1040 && !(u_video.locked && u_video.v >= 40); cycle++)
    @(negedge pix_clk);
  if (u_video.frames == frames_before)
    fail("no frame start of the reset raster after the block reset");
  $display("resets: reset raster restarted with a frame start, %0d lines checked", u_video.v);
endtask

// Link B's registers while link B is in reset: the config side keeps the
// snapshot from before the loss until snapshots run again. The link is lost
// eight times at random points and every register is read twice while it
// stands. Link B runs unscrambled, so that it returns without waiting for
// an SR.
task automatic test_link_status();
  raster r = small_raster();
  real period = genlocked_period(r, 118);
  bit [7:0] offsets [12] = '{LINK_STATUS, LINK_CODE_ERR, LINK_CODE_ERR + 8'd1, LINK_CODE_ERR + 8'd2,
                             LINK_CODE_ERR + 8'd3, LINK_DISP_ERR, LINK_DISP_ERR + 8'd1, LINK_DISP_ERR + 8'd2,
                             LINK_DISP_ERR + 8'd3, LINK_MSA_H, LINK_MSA_V, LINK_FRAMES};
  bit [31:0] last_values [12];
  bit [31:0] data;
  int changed;
  real taken;

  watchdog_ns = 4.5e6;
  bring_up(r, 118, period, 1'b1);
  write_reg(LINK_B + LINK_CONTROL, 32'h0);
  source_b.scramble = 1'b0;
  start_links(symbols_for(120));
  wait_for_input(0, 40, "link status acquisition");
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible", taken);

  for (int loss = 0; loss < 8; loss++) begin
    foreach (offsets[i])
      read_reg(LINK_B + offsets[i], last_values[i]);
    if ((last_values[0] & 32'h5F) != 32'h5F || last_values[9] == 32'h0)
      fail($sformatf("loss %0d: LINK_B_STATUS %h and LINK_B_MSA_H %h before the loss", loss, last_values[0],
                     last_values[9]));
    stop_link(1);
    repeat (random_range(20, 400))
      @(posedge link_b_source_clk);
    changed = 0;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (offsets[i]) begin
        read_reg(LINK_B + offsets[i], data);
        // A frame count may have moved on in the last snapshot before the loss
        if (data != last_values[i] && !(offsets[i] == LINK_FRAMES && data[15:0] == last_values[i][15:0] + 16'd1))
          changed++;
      end
      repeat (50)
        @(posedge cfg_clk);
    end
    if (changed != 0)
      fail($sformatf("loss %0d of link B: %0d of 24 reads in reset differ from the last values, LINK_B_STATUS %h",
                     loss, changed, data));
    restart_link(1);
    wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, $sformatf("input B eligible after loss %0d", loss), taken);
  end
endtask

// MSA registers read back to back while one link at a time restarts and its
// source changes mode every frame. Each read must be the whole value of one
// MSA of that link, never older than an earlier read, and each MSA_H, MSA_V
// pair must come from one MSA or the next. The fields cleared by a restart
// count as an MSA of 0 that the next snapshot may skip.
//
// The source cycles through three modes, so that a read two MSAs late is
// not taken for the current one. Every field differs in both bytes between
// any two of them and from the cleared fields, but for the low byte of the
// third mode's Hwidth, which is 0.
localparam bit [63:0] MSA_MODES [3] = '{{16'd2080, 16'd1920, 16'd1235, 16'd1200},
                                        {16'd1600, 16'd1440, 16'd926, 16'd900},
                                        {16'd2720, 16'd2560, 16'd1481, 16'd1440}};

// {MSA_H, MSA_V} of each MSA a link was sent since its phase began
bit [63:0] msa_history [2][$];
int msa_floor [2];
int msa_reads [2][2];
int msa_torn [2][2];
int msa_stale [2][2];
int msa_apart [2];
int msa_changes [2];
int msa_restarts [2];
int msa_reported;
bit [31:0] msa_last_read [2][2];
bit msa_shift [2];

function automatic bit [63:0] msa_sent(int source);
  dp_source stream = source ? source_b : source_a;
  return {stream.msa_htotal, stream.msa_hwidth, stream.msa_vtotal, stream.msa_vheight};
endfunction

function automatic void msa_set(int source, bit [63:0] mode);
  dp_source stream = source ? source_b : source_a;
  stream.msa_htotal = mode[63:48];
  stream.msa_hwidth = mode[47:32];
  stream.msa_vtotal = mode[31:16];
  stream.msa_vheight = mode[15:0];
  msa_history[source].push_back(mode);
  msa_changes[source]++;
endfunction

function automatic bit [63:0] msa_next_mode(int source);
  for (int i = 0; i < 2; i++)
    if (msa_sent(source) == MSA_MODES[i])
      return MSA_MODES[i + 1];
  return MSA_MODES[0];
endfunction

function automatic int msa_match(int source, bit vertical, bit [31:0] value, int from);
  for (int i = from; i < msa_history[source].size(); i++) begin
    bit [63:0] state = msa_history[source][i];
    if ((vertical ? state[31:0] : state[63:32]) == value)
      return i;
  end
  return -1;
endfunction

function automatic void msa_report(string text);
  if (msa_reported < 10)
    fail(text);
  msa_reported++;
endfunction

// Index of the MSA that a read returned, or -1
function automatic int msa_check(int source, bit vertical, bit [31:0] value);
  string name = $sformatf("LINK_%s_MSA_%s", source ? "B" : "A", vertical ? "V" : "H");
  int floor = msa_floor[source];
  int index = msa_match(source, vertical, value, floor);
  bit [63:0] last = msa_history[source][floor];

  msa_reads[source][vertical]++;
  if (debug && value != msa_last_read[source][vertical])
    $display("DEBUG %s %h: MSA %0d of %0d, earlier reads up to %0d", name, value, index,
             msa_history[source].size(), floor);
  msa_last_read[source][vertical] = value;
  if (index >= 0) begin
    msa_floor[source] = index;
    return index;
  end
  if (msa_match(source, vertical, value, 0) >= 0) begin
    msa_stale[source][vertical]++;
    msa_report($sformatf("%s reads %h, an MSA older than an earlier read", name, value));
  end else begin
    msa_torn[source][vertical]++;
    msa_report($sformatf("%s reads %h, no whole MSA of the link (the last read's MSA has %h)", name, value,
                         vertical ? last[31:0] : last[63:32]));
  end
  return -1;
endfunction

task automatic msa_read_pair(int source);
  bit [7:0] link = source ? LINK_B : LINK_A;
  bit [31:0] horizontal;
  bit [31:0] vertical;
  int first;
  int second;

  read_reg(link + LINK_MSA_H, horizontal);
  first = msa_check(source, 1'b0, horizontal);
  read_reg(link + LINK_MSA_V, vertical);
  second = msa_check(source, 1'b1, vertical);
  if (first >= 0 && second - first > 1 && !(second - first == 2 && msa_history[source][first + 1] == 64'h0)) begin
    msa_apart[source]++;
    msa_report($sformatf("LINK_%s_MSA_H %h and LINK_%s_MSA_V %h read back to back come from MSAs %0d apart",
                         source ? "B" : "A", horizontal, source ? "B" : "A", vertical, second - first));
  end
endtask

task automatic msa_source_cycles(int source, int cycles);
  repeat (cycles) begin
    if (source)
      @(posedge link_b_source_clk);
    else
      @(posedge link_a_source_clk);
  end
endtask

task automatic msa_next_frame(int source);
  dp_source stream = source ? source_b : source_a;
  int frame = stream.frame;
  while (stream.frame == frame)
    msa_source_cycles(source, 1);
endtask

// New mode from the next frame on. A symbol more or less in that frame's
// first blanking line moves the next frame's MSA to the other slot of the
// link word, so the MSAs of a phase alternate between SS in slots 0 and 1
// of one word and SS split across two words.
task automatic msa_mode_change(int source);
  dp_source stream = source ? source_b : source_a;
  msa_next_frame(source);
  msa_set(source, msa_next_mode(source));
  msa_shift[source] = !msa_shift[source];
  stream.move(msa_shift[source] ? 1 : -1);
  while (stream.line <= stream.v_active)
    msa_source_cycles(source, 1);
endtask

// Stop at a random point, with or without a mode change while stopped. The
// SR is brought forward to eight lines after the restart so that the link
// parses its MSA again within a frame.
task automatic msa_restart(int source, bit change);
  dp_source stream = source ? source_b : source_a;
  msa_source_cycles(source, random_range(0, active_raster.v_total * line_symbols / 2));
  msa_history[source].push_back(64'h0);
  stop_link(source);
  if (change)
    msa_set(source, msa_next_mode(source));
  else
    msa_history[source].push_back(msa_sent(source));
  msa_source_cycles(source, random_range(10, 400));
  stream.bs_count = stream.sr_interval * (stream.bs_count / stream.sr_interval + 1) - 8;
  restart_link(source);
  msa_restarts[source]++;
  repeat (3)
    msa_next_frame(source);
endtask

task automatic msa_phase(int source, int changes, int restart_every);
  bit done = 1'b0;
  msa_history[source].delete();
  msa_history[source].push_back(msa_sent(source));
  msa_floor[source] = 0;
  fork
    begin
      for (int step = 1; step <= changes; step++) begin
        msa_mode_change(source);
        if (step % restart_every == 0)
          msa_restart(source, step % (2 * restart_every) == 0);
      end
      done = 1'b1;
    end
    while (!done)
      msa_read_pair(source);
  join
endtask

task automatic test_msa_read();
  raster r = small_raster();
  real period = genlocked_period(r, 118);
  bit [31:0] version;
  real taken;
  int reads;
  int torn;
  int stale;
  int apart;

  watchdog_ns = 9.0e6;
  bring_up(r, 118, period, 1'b1);
  read_reg(VERSION, version);
  if (version != 32'h0002_0400)
    fail($sformatf("VERSION reads %h, expected 00020400 (release 2.4)", version));

  start_links(symbols_for(120));
  wait_for_input(0, 40, "MSA read acquisition");
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible", taken);
  u_video.expect_source = 0;
  u_video.allow_fill_frames = 1'b0;
  u_video.allowed_stretches = 0;
  msa_phase(1, 96, 12);

  wait_for_status(ELIGIBLE + 8, 1'b1, 4.0, "input B eligible after its restarts", taken);
  u_video.expect_source = -1;
  write_reg(CONTROL, MANUAL_B);
  wait_for_input(1, 6, "manual select of input B");
  u_video.expect_source = 1;
  msa_phase(0, 96, 12);

  for (int source = 0; source < 2; source++) begin
    $display("msa_read: link %s, %0d mode changes, %0d restarts, MSA_H %0d reads %0d torn, MSA_V %0d reads %0d torn, %0d older than an earlier read, %0d pairs from MSAs apart",
             source ? "B" : "A", msa_changes[source], msa_restarts[source], msa_reads[source][0],
             msa_torn[source][0], msa_reads[source][1], msa_torn[source][1],
             msa_stale[source][0] + msa_stale[source][1], msa_apart[source]);
    reads += msa_reads[source][0] + msa_reads[source][1];
    torn += msa_torn[source][0] + msa_torn[source][1];
    stale += msa_stale[source][0] + msa_stale[source][1];
    apart += msa_apart[source];
  end
  $display("msa_read: %0d reads, %0d torn", reads, torn);
  if (torn + stale + apart != 0)
    fail($sformatf("%0d torn reads, %0d older than an earlier read, %0d pairs apart, of %0d reads", torn, stale, apart,
                   reads));
endtask

// R1: a short raster with the standby near each end of the window, every
// pixel compared; R10: a standby 900 behind or 1,000 ahead is refused
task automatic test_window();
  raster r = wide_raster();
  real period = genlocked_period(r, 269);
  int target = r.fill_target();
  int ends [2];
  int refused [2];
  int fill;
  bit [31:0] status;

  fill = r.blanking_pixels() + 64 + 40;
  ends = '{fill, 1984 - 40};
  refused = '{target - 900, target + 1000};
  watchdog_ns = 11.5e6;
  bring_up(r, 269, period, 1'b1);
  start_links(symbols_for(200));
  wait_for_input(0, 40, "window acquisition");
  u_video.allowed_stretches = 0;
  u_video.allow_fill_frames = 1'b0;

  foreach (ends[i]) begin
    place_fill(1, ends[i], 50, fill);
    if (!r.in_window(fill))
      fail($sformatf("input B placed at fill %0d, outside the window", fill));
    settle();
    expect_status(32'h0000_1818, 32'h0000_1818, $sformatf("input B at fill %0d", fill));
    write_reg(CONTROL, MANUAL_B);
    wait_for_input(1, 3, "manual select of B");
    u_video.expect_source = 1;
    wait_frames(3);
    check_fills_in_window($sformatf("input B shown at fill %0d", fill));
    u_video.expect_source = -1;
    write_reg(CONTROL, MANUAL_A);
    wait_for_input(0, 3, "manual select of A");
    $display("window: input B shown at fill %0d, %0d pixels from the window's end", fill,
             i == 0 ? fill - r.blanking_pixels() - 64 : 1984 - fill);
  end

  foreach (refused[i]) begin
    place_fill(1, refused[i], 50, fill);
    if (r.in_window(fill))
      fail($sformatf("input B placed at fill %0d, inside the window", fill));
    write_reg(CONTROL, MANUAL_B);
    u_video.expect_source = 0;
    for (int frame = 0; frame < 3; frame++) begin
      wait_frames(1);
      settle();
      read_status(status);
      if (status[IN_WINDOW + 8] || status[ELIGIBLE + 8] || status[ACTIVE_B])
        fail($sformatf("input B at fill %0d: STATUS %h", fill, status));
    end
    write_reg(CONTROL, MANUAL_A);
    u_video.expect_source = -1;
    if (fill > target)
      $display("window: input B refused at fill %0d, %0d pixels ahead of the target", fill, fill - target);
    else
      $display("window: input B refused at fill %0d, %0d pixels behind the target", fill, target - fill);
  end

  place_fill(1, 1984 - 120, 60, fill);
  if (!r.in_window(fill))
    fail($sformatf("input B placed at fill %0d, outside the window", fill));
  write_reg(CONTROL, MANUAL_B & ~32'h4);
  wait_for_input(1, 3, "manual select of B with the loop off");
  u_video.expect_source = 1;
  check_trusted_after_load();
endtask

// Moves input A and returns its fill once the move has reached the port
task automatic move_and_read_fill_a(int symbols, output int fill);
  source_a.move(symbols);
  do
    wait_frames(1);
  while (source_a.moving());
  settle();
  read_fill(0, fill);
  if (debug)
    $display("DEBUG input A moved %0d symbols: fill %0d", symbols, fill);
endtask

// An input whose first frame start after a loss is written just after the
// reader's load is trusted from that frame on, with the fill counted from its
// frame start before the loss. It must stay out of its window until the next
// output frame start, although that fill lies inside it.
task automatic check_trusted_after_load();
  int line_pixels = 2 * active_raster.h_active;
  int stale = line_pixels * (active_raster.v_active - 1);
  int fresh_at = 0;
  int stale_at = -1;
  int delay = 0;
  int step;
  int fill;
  int probes = 0;
  bit judged = 1'b0;
  bit [31:0] status;

  // Delay input A until its frame start lands on the reader's load, where
  // FILL_A jumps from a few pixels to more than a frame
  move_and_read_fill_a(0, fill);
  while (stale_at < 0 || stale_at - fresh_at > 1) begin
    if (fill >= stale)
      stale_at = delay;
    else
      fresh_at = delay;
    if (stale_at >= 0)
      step = (fresh_at + stale_at) / 2 - delay;
    else if (fill >= line_pixels + 8)
      step = (fill - 8) / line_pixels * line_symbols;
    else if (fill > 12)
      step = (fill - 6) * 3 / 4;
    else
      step = 4;
    if (stale_at < 0 || stale_at - fresh_at > 1) begin
      delay += step;
      move_and_read_fill_a(step, fill);
    end
    if (++probes > 24)
      stop_run($sformatf("input A's frame start not found at the reader's load, fill %0d", fill));
  end
  source_a.move(stale_at - delay);
  while (source_a.moving())
    wait_frames(1);
  $display("window: input A's frame start at the reader's load after %0d symbols, %0d probes", stale_at, probes);

  // Stopped in line 2 and restarted in line 26 with an SR four lines on, the
  // fill at the next frame start is about 1,500. Two retries, each a symbol
  // later, cover a restart whose write path is a clock shorter.
  for (int attempt = 0; attempt < 3 && !judged; attempt++) begin
    while (source_a.line != 2)
      @(posedge link_a_source_clk);
    stop_link(0);
    while (source_a.line != 26)
      @(posedge link_a_source_clk);
    source_a.bs_count = source_a.sr_interval * (source_a.bs_count / source_a.sr_interval + 1) - 4;
    restart_link(0);
    status = '0;
    for (int frame = 0; frame < 4 && !status[TRUSTED]; frame++) begin
      wait_frames(1);
      settle();
      read_status(status);
      read_fill(0, fill);
    end
    if (!status[TRUSTED]) begin
      fail($sformatf("input A not trusted within four frames of its restart, STATUS %h", status));
      return;
    end
    if (fill >= stale) begin
      fail($sformatf("input A trusted at fill %0d after its restart", fill));
      return;
    end
    if (active_raster.in_window(fill)) begin
      judged = 1'b1;
      if (status[IN_WINDOW] || status[ELIGIBLE])
        fail($sformatf("input A trusted after the reader's load at fill %0d: STATUS %h", fill, status));
      else
        $display("window: input A trusted after the reader's load at fill %0d, out of its window", fill);
    end else begin
      $display("window: input A's frame start before the reader's load at fill %0d, retried", fill);
      source_a.move(1);
      while (source_a.moving())
        wait_frames(1);
    end
  end
  if (!judged)
    fail("input A's first frame start after a restart never reached the reader's load");
endtask

// R2: switches with the standby 800 ahead and 800 behind, both fills in the
// window every frame; R13: loss 3, 4 and 5 clocks before the decision line
task automatic test_switch();
  raster r = wide_raster();
  real period = genlocked_period(r, 269);
  int target = r.fill_target();
  int offsets [2] = '{800, -800};
  int fill;
  string shown;
  bit [31:0] count_before;
  bit [31:0] count_after;
  real taken;

  watchdog_ns = 11.0e6;
  bring_up(r, 269, period, 1'b1);
  start_links(symbols_for(300));
  wait_for_input(0, 40, "switch acquisition");
  u_video.allowed_stretches = 0;
  u_video.allow_fill_frames = 1'b0;

  foreach (offsets[i]) begin
    place_fill(1, target + offsets[i], 50, fill);
    $display("switch: input B placed at fill %0d, %0d from the target", fill, fill - target);
    read_reg(SWITCH_COUNT, count_before);
    write_reg(CONTROL, MANUAL_B);
    wait_for_input(1, 3, "switch to B");
    u_video.expect_source = 1;
    for (int frame = 0; frame < 6; frame++) begin
      wait_frames(1);
      settle();
      check_fills_in_window($sformatf("input B active, standby offset %0d, frame %0d", offsets[i], frame));
    end
    u_video.expect_source = -1;
    write_reg(CONTROL, MANUAL_A);
    wait_for_input(0, 3, "fail back to A");
    u_video.expect_source = 0;
    for (int frame = 0; frame < 6; frame++) begin
      wait_frames(1);
      settle();
      check_fills_in_window($sformatf("input A active again, offset %0d, frame %0d", offsets[i], frame));
    end
    u_video.expect_source = -1;
    read_reg(SWITCH_COUNT, count_after);
    if (count_after - count_before != 2)
      fail($sformatf("SWITCH_COUNT moved by %0d over two switches", count_after - count_before));
  end
  $display("switch: both offsets switched and failed back");

  // loss of the active input just before the decision line
  place_fill(1, target + 200, 60, fill);
  u_video.allow_fill_frames = 1'b1;
  for (int clocks = 3; clocks <= 5; clocks++) begin
    wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible before the loss", taken);
    wait_for_input(0, 30, "input A active before the loss");
    lose_before_decision(0, clocks);
    wait_frames(2);
    shown = u_video.last_kind == 1 ? "input B" : "the fill colour";
    if (u_video.last_kind == 0)
      shown = "input A";
    $display("switch: loss %0d clocks before the decision line, next frame shows %s", clocks, shown);
    if (clocks >= 4 && u_video.last_kind != 1)
      fail($sformatf("loss %0d clocks before the decision did not switch in that blanking", clocks));
    wait_for_input(1, 2, "failover to B");
    u_video.allow_fill_after[0] = 1'b0;

    // Later restarts run unscrambled, so link A needs no SR to come back;
    // the setting waits in flight while the link clock is stopped
    source_a.scramble = 1'b0;
    write_reg(LINK_A + LINK_CONTROL, 32'h0);
    u_registers.expect_reg(LINK_A + LINK_CONTROL, 32'h0);
    repeat (random_range(20, 200))
      @(posedge link_a_source_clk);
    restart_link(0);
    wait_for_status(ELIGIBLE, 1'b1, 30.0, "input A eligible after the loss", taken);
    wait_for_input(0, 3, "manual A again");
  end
endtask

// R8: the picture returns after reset, and after both links stopped and one
// restarted, with well-formed sync and one longer frame each time
task automatic test_acquire();
  raster r = wide_raster();
  real period = genlocked_period(r, 269);
  int stretched;
  int fill;
  int far = 3000;

  watchdog_ns = 5.5e6;
  bring_up(r, 269, period, 1'b1);
  start_links(symbols_for(-200));
  wait_for_input(0, 40, "acquisition after reset");
  stretched = u_video.stretched_frames;
  $display("acquire: picture after reset, %0d stretched frames", stretched);
  if (stretched > 1)
    fail($sformatf("%0d frames stretched in acquisition after reset", stretched));
  wait_frames(2);
  settle();
  read_fill(1, fill);

  u_video.allow_fill_after = '{1'b1, 1'b1};
  fork
    stop_link(0);
    stop_link(1);
  join
  wait_frames(3);
  expect_status(32'h0006_0101, 32'h0006_1717, "both links stopped");

  // Input B comes back outside the window, so its lead is far off the target
  source_b.jump(symbols_for(far - fill));
  repeat (random_range(100, 2000))
    @(posedge link_b_source_clk);
  u_video.allowed_stretches = 1;
  stretched = u_video.stretched_frames;
  restart_link(1);
  wait_for_input(1, 60, "acquisition of B alone");
  stretched = u_video.stretched_frames - stretched;
  $display("acquire: picture from B alone, %0d stretched frames", stretched);
  if (stretched != 1)
    fail($sformatf("%0d frames stretched in acquisition of B, expected one", stretched));
  u_video.expect_source = 1;
  u_video.allow_fill_frames = 1'b0;
  wait_frames(4);
  check_fills_in_window("input B acquired");
endtask

// R11: raster registers written mid-frame, V_TOTAL below the current line,
// then committed; the set changes at a frame start and sync holds
task automatic test_raster();
  raster r = small_raster();
  raster next = new(40, 44, 47, 52, 12, 13, 15, 16, 1'b0, 1'b1);
  raster wide_sync = new(40, 45, 60, 52, 12, 14, 20, 16, 1'b1, 1'b1);
  bit [31:0] data;

  watchdog_ns = 5.1e6;
  bring_up(r, 118, genlocked_period(r, 118), 1'b1);
  u_video.expect_source = 2;
  u_video.allowed_stretches = 0;
  wait_frames(2);

  // written mid-frame without a commit: nothing changes
  wait_line(r.v_total - 6);
  write_raster(next);
  wait_frames(3);
  if (u_video.current.h_total != r.h_total)
    fail("raster changed without a commit");

  // commit while the current line is past the new V_TOTAL
  wait_line(next.v_total + 1);
  write_reg(RASTER_COMMIT, 32'h1);
  u_video.commit(next);
  u_registers.expect_reg(RASTER_COMMIT, 32'h1, 32'h1);
  wait_frames(2);
  u_registers.expect_reg(RASTER_COMMIT, 32'h0, 32'h1);
  wait_frames(4);

  // sync ends past the totals: pulses run to the line and frame end. The
  // commit is written twice, and the second, made while the first is
  // pending, merges into the same load.
  wait_line(3);
  write_raster(wide_sync);
  write_reg(RASTER_COMMIT, 32'h1);
  write_reg(RASTER_COMMIT, 32'h1);
  u_video.commit(wide_sync);
  wait_frames(1);
  settle();
  u_registers.expect_reg(RASTER_COMMIT, 32'h0, 32'h1);
  wait_frames(4);

  // back to the first set
  wait_line(2);
  commit_raster(r);
  wait_frames(4);
  check_config_clock_stops(r);
  read_reg(FRAME_COUNT, data);
  $display("raster: three committed sets, FRAME_COUNT %0d, %0d frames checked", data[15:0], u_video.frames);
  check_loop_target();
endtask

// FILL_COLOUR writes against its transfer and against stops of the config
// clock, each in vertical blanking so that the next frame shows exactly one
// colour. The colours' column fields lie beyond every test raster's width.
task automatic check_config_clock_stops(raster r);
  bit [23:0] colours [6] = '{24'h1234F0, 24'h5678E1, 24'h9ABCD2, 24'h3C5AC3, 24'h7E9DB4, 24'h2468A5};
  bit [31:0] data;
  bit [15:0] count_before;
  int cycles;
  int offset;
  longint restart_edge;
  int accepted;
  int fresh_edge = -1;

  // three writes faster than one transfer: the next frame shows the last
  wait_line(r.v_active);
  write_reg(FILL_COLOUR, colours[0]);
  write_reg(FILL_COLOUR, colours[1]);
  write_reg(FILL_COLOUR, colours[2]);
  u_registers.expect_reg(FILL_COLOUR, colours[2]);
  only_fill(colours[2]);
  wait_frames(2);

  // The clock stops while a write waits for its accepting edge: nothing
  // moves until the first edge after the restart accepts it
  wait_line(r.v_active);
  fork
    u_registers.transfer(1'b1, FILL_COLOUR, colours[3], data, cycles);
    begin
      @(posedge reg_req);
      cfg_running = 1'b0;
      wait_frames(1);
      wait_line(r.v_active);
      if (reg_ack !== 1'b0)
        fail("reg_ack while the config clock stood with a request waiting");
      only_fill(colours[3]);
      cfg_running = 1'b1;
    end
  join
  if (cycles != 1)
    fail($sformatf("write waiting across a config clock stop accepted at edge %0d after the restart", cycles));
  wait_frames(2);

  // The clock stops with reg_ack high: the acknowledge lasts until the first
  // edge after the restart, and the transfer starts only there
  wait_line(r.v_active);
  write_reg(FILL_COLOUR, colours[4]);
  cfg_running = 1'b0;
  wait_frames(1);
  wait_line(r.v_active);
  if (reg_ack !== 1'b1)
    fail("reg_ack fell while the config clock stood");
  only_fill(colours[4]);
  cfg_running = 1'b1;
  wait_frames(2);

  // The clock stops with the transfer in flight: the pixel side completes
  // it meanwhile. Status reads after the restart may return the snapshot
  // from before the stop, and from the eighth edge on a fresh one.
  wait_line(r.v_active);
  read_reg(FRAME_COUNT, data);
  offset = int'(data[15:0]) - u_video.frames;
  count_before = data[15:0];
  write_reg(FILL_COLOUR, colours[5]);
  @(posedge cfg_clk);
  cfg_running = 1'b0;
  only_fill(colours[5]);
  wait_frames(2);
  wait_line(r.v_active);
  restart_edge = cfg_edges;
  cfg_running = 1'b1;
  for (int read = 0; read < 8; read++) begin
    read_reg(FRAME_COUNT, data);
    accepted = int'(cfg_edges - restart_edge);
    if (data[15:0] == 16'(u_video.frames + offset)) begin
      if (fresh_edge < 0)
        fresh_edge = accepted;
    end else if (data[15:0] - count_before > 16'(u_video.frames + offset) - count_before) begin
      fail($sformatf("FRAME_COUNT %0d after a config clock restart, neither before the stop (%0d) nor later",
                     data[15:0], count_before));
    end else if (accepted >= 8) begin
      fail($sformatf("FRAME_COUNT %0d at edge %0d after a config clock restart, expected %0d", data[15:0], accepted,
                     16'(u_video.frames + offset)));
    end
  end
  $display("raster: FILL_COLOUR across three config clock stops, FRAME_COUNT fresh from edge %0d after the restart",
           fresh_edge);
endtask

// The loop's nominal target on a line of 1,040 pairs, 1,024 + 1,040 - 800.
// With GAIN_P 0 and GAIN_I 16 an update adds the error itself to pll_trim,
// so the target of a frame is its FILL_A less the trim's next step, and a
// slew of 4,095 puts the target on the nominal one after the first update.
task automatic check_loop_target();
  raster long_line = new(800, 840, 880, 1040, 4, 5, 6, 7);
  int nominal = long_line.fill_target();
  int fill [2];
  bit [31:0] trim [3];
  bit [31:0] switches [3];
  bit [31:0] data;
  int target;
  real taken;

  wait_line(2);
  active_raster = long_line;
  line_symbols = 2188;
  pixel_period_ns = genlocked_period(long_line, line_symbols);
  u_video.expect_source = -1;
  u_video.allowed_stretches = 1000;
  write_reg(LOOP_GAIN_P, 32'h0);
  write_reg(LOOP_GAIN_I, 32'd16);
  write_reg(LOOP_SLEW, 32'hFFF);
  commit_raster(long_line);
  while (u_video.commit_pending)
    wait_frames(1);
  u_pll.set_centre(pixel_period_ns);
  start_links(0, 1'b1, 1'b0);
  wait_for_status(TRUSTED, 1'b1, 6.0, "input A trusted on a line of 1,040 pairs", taken);

  for (int attempt = 0; attempt < 4; attempt++) begin
    for (int frame = 0; frame < 3; frame++) begin
      wait_frames(1);
      settle();
      if (frame < 2)
        read_fill(0, fill[frame]);
      read_reg(PLL_TRIM, trim[frame]);
      read_reg(SWITCH_COUNT, switches[frame]);
    end
    if (switches[0] != switches[2])
      continue;
    for (int frame = 0; frame < 2; frame++) begin
      target = fill[frame] - ($signed(trim[frame + 1][23:0]) - $signed(trim[frame][23:0]));
      if (target != nominal)
        fail($sformatf("loop target %0d on a line of 1,040 pairs, fill %0d, pll_trim %0d to %0d, expected %0d",
                       target, fill[frame], $signed(trim[frame][23:0]), $signed(trim[frame + 1][23:0]), nominal));
    end
    $display("raster: loop target %0d on a line of 1,040 pairs, FILL_A %0d", target, fill[1]);
    check_trim_reads(long_line);
    check_gain_p_alone(nominal);
    return;
  end
  fail("no two frames without a switch on the line of 1,040 pairs");
endtask

// LOOP_GAIN_P written alone, with no other setting after it, must reach the
// loop at its next update. Going from GAIN_P 0 to 256 with GAIN_I 16, that
// update adds (256 * e) >>> 4 to the step of e from the frame before.
task automatic check_gain_p_alone(int nominal);
  int fill [2];
  bit [31:0] trim [2];
  bit [31:0] switches [2];
  int expected;

  for (int attempt = 0; attempt < 4; attempt++) begin
    wait_frames(1);
    settle();
    read_fill(0, fill[0]);
    read_reg(PLL_TRIM, trim[0]);
    read_reg(SWITCH_COUNT, switches[0]);
    write_reg(LOOP_GAIN_P, 32'h100);
    wait_frames(1);
    settle();
    read_fill(0, fill[1]);
    read_reg(PLL_TRIM, trim[1]);
    read_reg(SWITCH_COUNT, switches[1]);
    if (switches[0] != switches[1]) begin
      write_reg(LOOP_GAIN_P, 32'h0);
      continue;
    end
    expected = $signed(trim[0][23:0]) + (fill[0] - nominal) + ((256 * (fill[1] - nominal)) >>> 4);
    if ($signed(trim[1][23:0]) != expected)
      fail($sformatf("pll_trim %0d to %0d after LOOP_GAIN_P 256 written alone, fills %0d and %0d, expected %0d",
                     $signed(trim[0][23:0]), $signed(trim[1][23:0]), fill[0], fill[1], expected));
    $display("raster: LOOP_GAIN_P written alone, pll_trim %0d to %0d", $signed(trim[0][23:0]),
             $signed(trim[1][23:0]));
    return;
  end
  fail("no two frames without a switch after writing LOOP_GAIN_P");
endtask

// PLL_TRIM read back to back across four frame starts at which pll_trim
// steps. Each read must give the port's value before or after the step,
// never a mix of two snapshots, and each burst must see both.
task automatic check_trim_reads(raster r);
  bit [31:0] data;
  int old_reads = 0;
  int new_reads = 0;
  logic [23:0] old_trim;

  for (int burst = 0; burst < 4; burst++) begin
    int old_before = old_reads;
    int new_before = new_reads;
    wait_line(r.v_total - 1);
    while (u_video.h < r.h_total - 128)
      @(negedge pix_clk);
    old_trim = trim_now;
    for (int read = 0; read < 64; read++) begin
      read_reg(PLL_TRIM, data);
      if (data[23:0] === old_trim)
        old_reads++;
      else if (data[23:0] === trim_now && trim_before === old_trim)
        new_reads++;
      else
        fail($sformatf("PLL_TRIM read %h while pll_trim stepped from %h to %h", data[23:0], old_trim, trim_now));
    end
    if (old_reads == old_before || new_reads == new_before)
      fail($sformatf("PLL_TRIM burst %0d: %0d reads before the step and %0d after it", burst,
                     old_reads - old_before, new_reads - new_before));
  end
  $display("raster: PLL_TRIM read %0d times before and %0d after its steps, never a mix", old_reads, new_reads);
endtask

// Line errors on link B

task automatic wait_source_b_line(int line);
  while (source_b.line != line || source_b.position == 0)
    @(posedge link_b_source_clk);
endtask

task automatic replace_b(int lane, int line, int position, bit [7:0] code);
  int replaced = source_b.replacements;
  source_b.replace_symbol(lane, line, position, code);
  while (source_b.replacements == replaced)
    @(posedge link_b_source_clk);
endtask

// Reads LINK_B_STATUS until deskew lock has dropped and every lock is back,
// and tells whether scrambler sync read 0 on the way
task automatic deskew_round_trip_b(string what, output bit [31:0] status, output bit sync_lost);
  real line_ns = real'(line_symbols) * LINK_PERIOD_NS / 2.0;
  realtime start = $realtime;
  bit dropped = 1'b0;
  sync_lost = 1'b0;
  do begin
    read_reg(LINK_B + LINK_STATUS, status);
    dropped |= !status[4];
    sync_lost |= !status[5];
  end while ((!dropped || status[4:0] != 5'h1F) && $realtime - start < 12.0 * line_ns);
  if (!dropped)
    fail($sformatf("%s: deskew lock of link B did not drop", what));
  else if (status[4:0] != 5'h1F)
    fail($sformatf("%s: LINK_B_STATUS %h twelve lines after the error", what, status));
endtask

// The next line of source B starts with an SR
function automatic void next_line_sr_b();
  source_b.bs_count = source_b.sr_interval * ((source_b.bs_count + source_b.sr_interval - 1) / source_b.sr_interval);
endfunction

task automatic sync_at_next_sr_b(string what);
  real line_ns = real'(line_symbols) * LINK_PERIOD_NS / 2.0;
  realtime start = $realtime;
  bit [31:0] status;
  next_line_sr_b();
  do
    read_reg(LINK_B + LINK_STATUS, status);
  while (status[6:0] != 7'h7F && $realtime - start < 3.0 * line_ns);
  if (status[6:0] != 7'h7F)
    fail($sformatf("%s: LINK_B_STATUS %h after the next SR", what, status));
endtask

// Three line errors on the standby input B, each of which drops deskew
// lock. A lone BS in vertical blanking, with BE in place of lane 0's VB-ID
// on the next line, realigns the lanes where they were, so scrambler sync
// stays, and that line starts no frame. An SR with lane 3's symbol lost must
// clear scrambler sync until the next SR, and so must another lone BS with
// lane 2 a symbol late at the next line start, where the lanes realign. The
// blanking line that lost its VB-ID may hide the next frame start, and no
// frame start may be added.
task automatic standby_line_errors();
  int blanking = source_b.v_total - 2;
  bit [31:0] frames_before;
  bit [31:0] frames_after;
  bit [31:0] gap_frames_before;
  bit [31:0] gap_frames_after;
  int gap_source_frames;
  bit [31:0] status;
  int source_frames;
  int source_lines;
  int bs_count;
  int frames;
  int replaced;
  bit sync_lost;
  string what;

  wait_source_b_line(blanking - 2);
  read_reg(LINK_B + LINK_FRAMES, frames_before);
  source_frames = source_b.frame;
  source_lines = source_b.frame * source_b.v_total + source_b.line;
  bs_count = source_b.bs_count;

  // same taps, a line with no VB-ID
  what = "BS on lane 1 of link B, then BE for lane 0's VB-ID";
  replace_b(1, blanking, 14, 8'hBC);
  replaced = source_b.replacements;
  source_b.replace_symbol(0, blanking + 1, 1, 8'hFB);
  deskew_round_trip_b(what, status, sync_lost);
  if (source_b.replacements == replaced)
    fail($sformatf("%s: the BE was not sent", what));
  if (sync_lost)
    fail($sformatf("%s: scrambler sync lost on a realignment at the same taps", what));

  // A lone BS in an active line, and BE in place of lane 0's VB-ID on the
  // next. The words around the BS are not valid, and the line state they
  // drop, which that line keeps, must not make it a frame start.
  what = "BS on lane 1 of link B in active line 4, then BE for lane 0's VB-ID";
  wait_source_b_line(2);
  read_reg(LINK_B + LINK_FRAMES, gap_frames_before);
  gap_source_frames = source_b.frame;
  replace_b(1, 4, 14, 8'hBC);
  replaced = source_b.replacements;
  source_b.replace_symbol(0, 5, 1, 8'hFB);
  deskew_round_trip_b(what, status, sync_lost);
  if (source_b.replacements == replaced)
    fail($sformatf("%s: the BE was not sent", what));
  if (sync_lost)
    fail($sformatf("%s: scrambler sync lost on a realignment at the same taps", what));
  wait_source_b_line(2);
  read_reg(LINK_B + LINK_FRAMES, gap_frames_after);
  gap_source_frames = source_b.frame - gap_source_frames;
  if (int'(gap_frames_after[15:0] - gap_frames_before[15:0]) != gap_source_frames)
    fail($sformatf("%s: LINK_B_FRAMES moved by %0d while the source began %0d frames", what,
                   int'(gap_frames_after[15:0] - gap_frames_before[15:0]), gap_source_frames));

  // partial SR
  what = "SR on lanes 0 to 2 of link B";
  wait_source_b_line(9);
  source_b.corrupt_sr_lane = 3;
  next_line_sr_b();
  deskew_round_trip_b(what, status, sync_lost);
  if (status[5])
    fail($sformatf("%s: LINK_B_STATUS %h, scrambler sync kept", what, status));
  sync_at_next_sr_b(what);

  // moved lane
  what = "BS on lane 1 of link B, then lane 2 a symbol late";
  wait_source_b_line(19);
  replace_b(1, 20, 14, 8'hBC);
  while (source_b.line != 21 && !(source_b.line == 20 && source_b.position == source_b.line_length - 1))
    @(posedge link_b_source_clk);
  source_b.delay_lane(2);
  while (source_b.line != 21 || source_b.position < 8)
    @(posedge link_b_source_clk);
  source_b.resume_lane(2);
  deskew_round_trip_b(what, status, sync_lost);
  if (status[5])
    fail($sformatf("%s: LINK_B_STATUS %h, scrambler sync kept after a realignment that moved a lane", what,
                   status));
  sync_at_next_sr_b(what);

  wait_source_b_line(2);
  read_reg(LINK_B + LINK_FRAMES, frames_after);

  // The forced SRs moved the source's SR schedule. It is put back, so that
  // the rest of the run keeps its length.
  source_lines = source_b.frame * source_b.v_total + source_b.line - source_lines;
  source_b.bs_count = bs_count + source_lines;
  source_frames = source_b.frame - source_frames;
  frames = int'(frames_after[15:0] - frames_before[15:0]);
  if (frames > source_frames || frames < source_frames - 1)
    fail($sformatf("line errors on link B: LINK_B_FRAMES moved by %0d while the source began %0d frames",
                   frames, source_frames));
  $display("errors: three line errors on link B, %0d frame starts found of %0d", frames, source_frames);
endtask

// A lone BS on lane 1 of the standby link B in an active line, and BE in
// place of lane 0's VB-ID on the next line. LINK_B_FRAMES must not count a
// frame start that the source did not send.
task automatic test_vbid_error();
  raster r = wide_raster();
  real period = genlocked_period(r, 269);
  bit [31:0] frames_before;
  bit [31:0] frames_after;
  bit [31:0] status;
  int source_frames;
  int frames;
  int replaced;
  bit sync_lost;
  real taken;
  string what = "BS on lane 1 of link B in active line 10, then BE for lane 0's VB-ID";

  watchdog_ns = 6.5e6;
  bring_up(r, 269, period, 1'b1);
  start_links(symbols_for(300));
  wait_for_input(0, 40, "vbid error acquisition");
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible", taken);
  u_video.allowed_stretches = 0;

  wait_source_b_line(6);
  read_reg(LINK_B + LINK_FRAMES, frames_before);
  source_frames = source_b.frame;
  replace_b(1, 10, 14, 8'hBC);
  replaced = source_b.replacements;
  source_b.replace_symbol(0, 11, 1, 8'hFB);
  deskew_round_trip_b(what, status, sync_lost);
  if (source_b.replacements == replaced)
    fail($sformatf("%s: the BE was not sent", what));

  wait_frames(2);
  wait_source_b_line(6);
  read_reg(LINK_B + LINK_FRAMES, frames_after);
  source_frames = source_b.frame - source_frames;
  frames = int'(frames_after[15:0] - frames_before[15:0]);
  if (frames != source_frames)
    fail($sformatf("%s: LINK_B_FRAMES moved by %0d while the source began %0d frames", what, frames,
                   source_frames));
  $display("vbid_error: %0d frame starts found of %0d", frames, source_frames);
endtask

// Lines of an odd number of symbol times, 48 x 28 pixels in 50 x 32 pairs
// and lines and 105 symbols a line, so that the BS of alternate lines falls
// in alternate slots of a link word
function automatic raster odd_line_raster();
  raster r = new(24, 28, 32, 50, 28, 29, 30, 32);
  return r;
endfunction

task automatic wait_source_a_line(int line);
  while (source_a.line != line || source_a.position == 0)
    @(posedge link_a_source_clk);
endtask

// Both links' lanes at fixed skews
task automatic start_links_skewed(int offset_b, int skews_a [4], int skews_b [4]);
  setup_source(source_a, 0);
  setup_source(source_b, offset_b);
  source_a.set_skew(skews_a[0], skews_a[1], skews_a[2], skews_a[3]);
  source_b.set_skew(skews_b[0], skews_b[1], skews_b[2], skews_b[3]);
  fork
    begin
      u_link_a.powered = 1'b1;
      u_link_a.start(random_range(8, 30));
    end
    begin
      #3.1;
      u_link_b.powered = 1'b1;
      u_link_b.start(random_range(8, 30));
    end
  join
endtask

// Link A without skew between its lanes, link B with a few symbols
task automatic start_links_unskewed(int offset_b);
  setup_source(source_a, 0);
  setup_source(source_b, offset_b);
  source_a.set_skew(0, 0, 0, 0);
  fork
    begin
      u_link_a.powered = 1'b1;
      u_link_a.start(random_range(8, 30));
    end
    begin
      #3.1;
      u_link_b.powered = 1'b1;
      u_link_b.start(random_range(8, 30));
    end
  join
endtask

task automatic bring_up_odd_lines(string what);
  raster r = odd_line_raster();
  real taken;
  source_a.tu_valid = 46;
  source_b.tu_valid = 46;
  bring_up(r, 105, genlocked_period(r, 105), 1'b1);
  start_links_unskewed(symbols_for(300));
  wait_for_input(0, 40, {what, " acquisition"});
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, {what, ": input B eligible"}, taken);
  u_video.allowed_stretches = 0;
endtask

// A lone BS or SR on one lane of link A in a horizontal blanking, in the
// third line after an SR. The next line's BS realigns the lanes, either in
// the slot of the line that set the last alignment or in the other.
typedef struct {
  int lane;
  bit [7:0] code;
  int position;
  string relation;
} realign_error_t;

// The skew between lanes is unchanged, so scrambler sync must be back
// within the frame, the next frames must show input A with no switch, and
// LINK_A_FRAMES must keep pace with the source. The reference error sets
// the alignment that the next one is judged against, and an SR follows it.
task automatic realign_error(realign_error_t error, int number, inout bit last_slot);
  real line_ns = real'(line_symbols) * LINK_PERIOD_NS / 2.0;
  bit reference = error.relation == "reference";
  bit [6:0] settled = reference ? 7'h1F : 7'h7F;
  bit slot = error.relation == "other slot" ? !last_slot : last_slot;
  int errors_before = total_errors();
  int line = 7 + 2 * (number % 6);
  string what;
  bit [31:0] frames_before;
  bit [31:0] frames_after;
  bit [31:0] switches_before;
  bit [31:0] switches_after;
  bit [31:0] status;
  int source_frames;
  int frames;
  int replaced;
  int error_field;
  bit dropped = 1'b0;
  bit sync_lost = 1'b0;
  real taken;
  realtime injected;

  wait_source_a_line(2);
  read_reg(LINK_A + LINK_FRAMES, frames_before);
  read_reg(SWITCH_COUNT, switches_before);
  source_frames = source_a.frame;
  if (!reference && source_a.marker_slot(line + 1) != slot)
    line++;
  what = $sformatf("slot_realign: error %0d (%s), %s on lane %0d in line %0d symbol %0d", number, error.relation,
                   error.code == 8'h1C ? "SR" : "BS", error.lane, line, error.position);

  // An SR three lines ahead of the error
  wait_source_a_line(line - 4);
  source_a.bs_count = source_a.sr_interval * ((source_a.bs_count + source_a.sr_interval - 1) / source_a.sr_interval);
  replaced = source_a.replacements;
  source_a.replace_symbol(error.lane, line, error.position, error.code);
  u_video.allow_fill_after[0] = 1'b1;
  u_video.allow_return[0] = 1'b1;
  while (source_a.replacements == replaced)
    @(posedge link_a_source_clk);
  injected = $realtime;
  error_field = source_a.frame % 16;
  slot = source_a.marker_slot(line + 1);

  // Deskew lock drops and returns
  do begin
    read_reg(LINK_A + LINK_STATUS, status);
    dropped |= !status[4];
    if (dropped)
      sync_lost |= !status[5];
    taken = ($realtime - injected) / line_ns;
  end while ((!dropped || (status[6:0] & settled) != settled) && taken < 12.0);
  if (!dropped)
    fail($sformatf("error %0d (%s): deskew lock did not drop, LINK_A_STATUS %h", number,
                   error.relation, status));
  else if (reference) begin
    wait_source_a_line(line + 2);
    source_a.bs_count = source_a.sr_interval * ((source_a.bs_count + source_a.sr_interval - 1) / source_a.sr_interval);
    injected = $realtime;
    do
      read_reg(LINK_A + LINK_STATUS, status);
    while (status[6:0] != 7'h7F && $realtime - injected < 4.0 * line_ns);
    if (status[6:0] != 7'h7F)
      fail($sformatf("error %0d (%s): LINK_A_STATUS %h after an SR", number, error.relation, status));
  end else if (status[4:0] == 5'h1F && !status[5])
    fail($sformatf("error %0d (%s): scrambler sync lost, LINK_A_STATUS %h", number, error.relation,
                   status));
  else if (status[6:0] != 7'h7F)
    fail($sformatf("error %0d (%s): LINK_A_STATUS %h %0.1f lines after the error", number,
                   error.relation, status, taken));

  // The output frame that reads the error's input frame may turn to the fill
  // colour, the next two must be input A's
  frames = u_video.frames + 3;
  do
    wait_frames(1);
  while (u_video.last_field != error_field && u_video.frames < frames);
  u_video.allow_fill_after[0] = 1'b0;
  u_video.allow_return[0] = 1'b0;
  for (int frame = 1; frame <= 2; frame++) begin
    string shown = "the fill colour";
    wait_frames(1);
    if (u_video.last_kind < 2)
      shown = u_video.last_kind ? "input B" : "input A";
    if (u_video.last_kind != 0)
      fail($sformatf("error %0d (%s): output frame %0d after the error shows %s", number,
                     error.relation, frame, shown));
  end

  wait_source_a_line(2);
  read_reg(LINK_A + LINK_FRAMES, frames_after);
  read_reg(SWITCH_COUNT, switches_after);
  source_frames = source_a.frame - source_frames;
  frames = int'(frames_after[15:0] - frames_before[15:0]);
  if (frames != source_frames)
    fail($sformatf("error %0d (%s): LINK_A_FRAMES moved by %0d while the source began %0d frames",
                   number, error.relation, frames, source_frames));
  if (switches_after[15:0] != switches_before[15:0])
    fail($sformatf("error %0d (%s): SWITCH_COUNT moved from %0d to %0d", number, error.relation,
                   switches_before[15:0], switches_after[15:0]));
  $display("%s: next line's BS in slot %0d, LINK_A_STATUS %h after %0.1f lines%s, %0d frame starts of %0d", what,
           slot, status, taken, sync_lost ? " (scrambler sync read clear on the way)" : string'(""), frames,
           source_frames);
  last_slot = slot;

  // After a failure, an SR brings the descramblers back and input A is
  // selected again, so that the next error starts from the same state
  if (total_errors() != errors_before) begin
    u_video.allowed_stretches = 1000;
    u_video.allow_frame_jump[0] = 1'b1;
    u_video.allow_fill_after[0] = 1'b1;
    u_video.allow_return[0] = 1'b1;
    wait_source_a_line(2);
    source_a.bs_count = source_a.sr_interval * ((source_a.bs_count + source_a.sr_interval - 1) / source_a.sr_interval);
    wait_for_status(ELIGIBLE, 1'b1, 20.0, "input A eligible after an SR", taken);
    write_reg(CONTROL, MANUAL_A);
    wait_for_input(0, 8, "input A selected again");
    write_reg(CONTROL, AUTO);
    wait_frames(3);
    u_video.allow_fill_after[0] = 1'b0;
    u_video.allow_return[0] = 1'b0;
  end
endtask

// Input A shown, scrambled, with no skew between lanes on lines of 105
// symbol times, and input B eligible. Lone BS and SR on one lane, the next
// line realigning in the same slot as the last alignment or in the other.
task automatic test_slot_realign();
  bit last_slot;
  realign_error_t errors [$] = '{
    '{1, 8'hBC, 14, "reference"},
    '{1, 8'hBC, 14, "same slot"},
    '{1, 8'hBC, 14, "other slot"},
    '{2, 8'hBC, 30, "other slot"},
    '{0, 8'h1C, 14, "same slot"},
    '{3, 8'h1C, 14, "other slot"},
    '{0, 8'hBC, 41, "other slot"},
    '{3, 8'hBC, 22, "same slot"},
    '{1, 8'h1C, 50, "other slot"}};

  watchdog_ns = 5.0e6;
  bring_up_odd_lines("slot realign");
  foreach (errors[i])
    realign_error(errors[i], i, last_slot);
endtask

typedef struct {
  int line;
  bit [7:0] code;
  string name;
} vbid_replacement_t;

// BE, FS, FE, SS or SE in place of lane 0's VB-ID in one active line of
// link A, lanes 1 to 3 carrying it, with Mvid[7:0] odd. Such a line is a
// line error, and it must add no frame start, so LINK_A_FRAMES read two
// lines before the error and three source frames later moves by 3. Input B
// is shown, because input A's pixels may be wrong until its next frame start.
task automatic test_vbid_missing();
  vbid_replacement_t cases [$] = '{
    '{4, 8'hFB, "BE"}, '{11, 8'hFB, "BE"}, '{19, 8'hFB, "BE"}, '{27, 8'hFB, "BE"},
    '{8, 8'hFE, "FS"}, '{15, 8'hF7, "FE"}, '{22, 8'h5C, "SS"}, '{26, 8'hFD, "SE"}};
  bit [31:0] frames_before;
  bit [31:0] frames_after;
  int source_frames;
  int frames;
  int replaced;

  watchdog_ns = 4.5e6;
  source_a.mvid = 24'h01235B;
  bring_up_odd_lines("vbid missing");
  write_reg(CONTROL, MANUAL_B);
  wait_for_input(1, 4, "input B selected");
  wait_frames(1);
  u_video.allow_fill_frames = 1'b0;
  u_video.expect_source = 1;

  foreach (cases[i]) begin
    string what = $sformatf("%s for lane 0's VB-ID in line %0d", cases[i].name, cases[i].line);
    wait_source_a_line(cases[i].line - 2);
    read_reg(LINK_A + LINK_FRAMES, frames_before);
    source_frames = source_a.frame;
    replaced = source_a.replacements;
    source_a.replace_symbol(0, cases[i].line, 1, cases[i].code);
    while (source_a.replacements == replaced)
      @(posedge link_a_source_clk);
    while (source_a.frame < source_frames + 3)
      @(posedge link_a_source_clk);
    wait_source_a_line(cases[i].line - 2);
    read_reg(LINK_A + LINK_FRAMES, frames_after);
    source_frames = source_a.frame - source_frames;
    frames = int'(frames_after[15:0] - frames_before[15:0]);
    if (frames != source_frames)
      fail($sformatf("%s: LINK_A_FRAMES moved by %0d while the source began %0d frames", what, frames,
                     source_frames));
    $display("vbid_missing: %s: %0d frame starts of %0d", what, frames, source_frames);
  end
endtask

// Lone BS and SR on one lane of link A in blanking line V_TOTAL - 2, on the
// raster of slot_realign. Line V_TOTAL - 1 realigns the lanes at the same
// skew and keeps the last alignment, and its VB-ID makes the BE of the next
// line 0 a frame start. The alignment kept comes from a line whose BS fell
// in slot 0 or in slot 1, and line V_TOTAL - 1's BS falls in either slot.
typedef struct {
  bit kept_slot;
  bit realign_slot;
  int lane;
  bit [7:0] code;
} frame_start_error_t;

typedef struct {
  bit [31:0] frames;
  bit [31:0] switches;
  int source_frame;
} link_a_counts_t;

task automatic wait_source_a_symbol(int line, int position);
  while (source_a.line != line || source_a.position < position)
    @(posedge link_a_source_clk);
endtask

// The BS of the given line ahead, the next line being 1, becomes an SR
function automatic void sr_in_lines_a(int lines);
  source_a.bs_count = source_a.sr_interval * (source_a.bs_count / source_a.sr_interval + 1) - (lines - 1);
endfunction

// One blanking line a symbol longer or shorter, in turn, moves the BS of
// every later line to the other slot of the link word
task automatic flip_slots_a(inout int moved);
  int step = moved > 0 ? -1 : 1;
  source_a.move(step);
  moved += step;
endtask

task automatic read_counts_a(output link_a_counts_t counts);
  wait_source_a_line(2);
  read_reg(LINK_A + LINK_FRAMES, counts.frames);
  read_reg(SWITCH_COUNT, counts.switches);
  counts.source_frame = source_a.frame;
endtask

// Deskew lock must drop and every bit of LINK_A_STATUS be back within
// twelve lines
task automatic deskew_round_trip_a(string what, realtime start);
  real line_ns = real'(line_symbols) * LINK_PERIOD_NS / 2.0;
  bit [31:0] status;
  bit dropped = 1'b0;
  do begin
    read_reg(LINK_A + LINK_STATUS, status);
    dropped |= !status[4];
  end while ((!dropped || status[6:0] != 7'h7F) && $realtime - start < 12.0 * line_ns);
  if (!dropped)
    fail($sformatf("%s: deskew lock did not drop, LINK_A_STATUS %h", what, status));
  else if (status[6:0] != 7'h7F)
    fail($sformatf("%s: LINK_A_STATUS %h twelve lines later", what, status));
endtask

// The output frame that reads the given input frame may turn to the fill
// colour, and the next two must show input A. LINK_A_FRAMES must have moved
// by the frames that the source began, and SWITCH_COUNT not at all.
task automatic expect_frames_kept_a(string what, int field, link_a_counts_t counts_before, output int frames,
                                    output int source_frames);
  int limit = u_video.frames + 3;
  int shown [2];
  link_a_counts_t counts_after;

  do
    wait_frames(1);
  while (u_video.last_field != field && u_video.frames < limit);
  u_video.allow_fill_after[0] = 1'b0;
  u_video.allow_return[0] = 1'b0;
  for (int frame = 0; frame < 2; frame++) begin
    wait_frames(1);
    shown[frame] = u_video.last_kind;
  end

  read_counts_a(counts_after);
  source_frames = counts_after.source_frame - counts_before.source_frame;
  frames = int'(counts_after.frames[15:0] - counts_before.frames[15:0]);
  if (frames != source_frames)
    fail($sformatf("%s: LINK_A_FRAMES moved by %0d while the source began %0d frames", what, frames,
                   source_frames));
  if (counts_after.switches[15:0] != counts_before.switches[15:0])
    fail($sformatf("%s: SWITCH_COUNT moved from %0d to %0d", what, counts_before.switches[15:0],
                   counts_after.switches[15:0]));
  for (int frame = 0; frame < 2; frame++) begin
    string name = shown[frame] == 1 ? "input B" : "the fill colour";
    if (shown[frame] != 0)
      fail($sformatf("%s: output frame %0d after the error shows %s", what, frame + 1, name));
  end
endtask

// After a failure an SR brings link A back and input A is selected again,
// so that the next case starts from the same state
task automatic recover_input_a();
  real taken;
  u_video.allowed_stretches = 1000;
  u_video.allow_frame_jump[0] = 1'b1;
  u_video.allow_fill_after[0] = 1'b1;
  u_video.allow_return[0] = 1'b1;
  wait_source_a_line(2);
  sr_in_lines_a(1);
  wait_for_status(ELIGIBLE, 1'b1, 20.0, "input A eligible after an SR", taken);
  write_reg(CONTROL, MANUAL_A);
  wait_for_input(0, 8, "input A selected again");
  write_reg(CONTROL, AUTO);
  wait_frames(3);
  u_video.allow_fill_after[0] = 1'b0;
  u_video.allow_return[0] = 1'b0;
endtask

// Lane 2 of link A goes a symbol late in line V_TOTAL - 4 of one frame and
// comes back in the same line of the next. Each change moves the skew, so
// line V_TOTAL - 2 loads a new alignment, and an SR on the last blanking
// line brings scrambler sync back before the frame start. The second
// alignment, with no skew, is the one that later realignments keep, and it
// is made in the slot of that line's BS.
task automatic set_kept_slot(bit slot, inout int moved);
  int load_line = source_a.v_total - 2;
  int errors_before = total_errors();
  string what = $sformatf("alignment set on a slot-%0d line", slot);
  link_a_counts_t counts_before;
  bit made_slot;
  int load_frame;
  int field;
  int frames;
  int source_frames;

  read_counts_a(counts_before);
  for (int step = 0; step < 2; step++) begin
    if (step == 1) begin
      wait_source_a_line(20);
      if (source_a.marker_slot(load_line) != slot)
        flip_slots_a(moved);
    end
    wait_source_a_symbol(load_line - 2, 20);
    u_video.allow_fill_after[0] = 1'b1;
    u_video.allow_return[0] = 1'b1;
    if (step == 0) begin
      source_a.delay_lane(2);
    end else begin
      source_a.resume_lane(2);
      made_slot = source_a.marker_slot(load_line);
      load_frame = source_a.frame;
    end
    sr_in_lines_a(3);
    field = source_a.frame % 16;
    deskew_round_trip_a($sformatf("%s, lane 2 %s", what, step ? "back in time" : "a symbol late"), $realtime);
  end
  if (made_slot != slot)
    fail($sformatf("%s: line %0d's BS came in slot %0d", what, load_line, made_slot));

  expect_frames_kept_a(what, field, counts_before, frames, source_frames);
  $display("realign_frame_start: %s (line %0d of frame %0d), %0d frame starts of %0d", what, load_line,
           load_frame, frames, source_frames);
  if (total_errors() != errors_before)
    recover_input_a();
endtask

task automatic realign_frame_start_error(frame_start_error_t error, int number, bit kept_slot, inout int moved,
                                         output bit realign_slot);
  int error_line = source_a.v_total - 2;
  int errors_before = total_errors();
  string what;
  link_a_counts_t counts_before;
  int field;
  int frames;
  int source_frames;
  int replaced;
  int position = random_range(4, 90);

  what = $sformatf("error %0d (kept slot %0d, realigning slot %0d), %s on lane %0d in line %0d symbol %0d", number,
                   kept_slot, error.realign_slot, error.code == 8'h1C ? "SR" : "BS", error.lane, error_line,
                   position);
  read_counts_a(counts_before);
  wait_source_a_line(20);
  if (source_a.marker_slot(error_line + 1) != error.realign_slot)
    flip_slots_a(moved);
  replaced = source_a.replacements;
  source_a.replace_symbol(error.lane, error_line, position, error.code);
  u_video.allow_fill_after[0] = 1'b1;
  u_video.allow_return[0] = 1'b1;
  while (source_a.replacements == replaced)
    @(posedge link_a_source_clk);
  field = source_a.frame % 16;
  realign_slot = source_a.marker_slot(error_line + 1);
  if (realign_slot != error.realign_slot)
    fail($sformatf("%s: line %0d's BS came in slot %0d", what, error_line + 1, realign_slot));
  deskew_round_trip_a(what, $realtime);

  expect_frames_kept_a(what, field, counts_before, frames, source_frames);
  $display("realign_frame_start: %s: kept a slot-%0d alignment, line %0d's BS in slot %0d, %0d frame starts of %0d",
           what, kept_slot, error_line + 1, realign_slot, frames, source_frames);
  if (total_errors() != errors_before)
    recover_input_a();
endtask

// Input A shown, scrambled, with no skew between lanes on lines of 105
// symbol times, and input B eligible. The alignment kept is set on a line of
// a chosen slot, and each error's line V_TOTAL - 1 has its BS in a chosen
// slot, so that every pair of the two slots is run. The seed picks the
// symbol of line V_TOTAL - 2 that each error replaces.
task automatic test_realign_frame_start();
  frame_start_error_t errors [$] = '{
    '{0, 0, 1, 8'hBC},
    '{0, 1, 3, 8'h1C},
    '{1, 0, 1, 8'hBC},
    '{1, 1, 0, 8'hBC},
    '{1, 0, 2, 8'h1C},
    '{0, 1, 2, 8'hBC},
    '{0, 0, 0, 8'h1C},
    '{1, 0, 3, 8'hBC}};
  int runs [2][2] = '{'{0, 0}, '{0, 0}};
  int kept = -1;
  int moved = 0;
  bit realign_slot;

  watchdog_ns = 5.0e6;
  bring_up_odd_lines("realign frame start");
  foreach (errors[i]) begin
    if (kept != int'(errors[i].kept_slot)) begin
      set_kept_slot(errors[i].kept_slot, moved);
      kept = int'(errors[i].kept_slot);
    end
    realign_frame_start_error(errors[i], i, kept[0], moved, realign_slot);
    runs[kept][realign_slot]++;
  end

  foreach (runs[k, r])
    if (runs[k][r] == 0)
      fail($sformatf("no error kept a slot-%0d alignment with the realigning BS in slot %0d", k, r));
  $display("realign_frame_start: %0d errors, kept slot and realigning slot 0 0: %0d, 0 1: %0d, 1 0: %0d, 1 1: %0d",
           errors.size(), runs[0][0], runs[0][1], runs[1][0], runs[1][1]);
endtask

// Code, disparity and symbol-lock errors, counters and their clear, MSA and
// frame registers; R10: symbol errors on the active input fail it over
task automatic test_errors();
  raster r = wide_raster();
  real period = genlocked_period(r, 269);
  int code_counts [4] = '{3, 5, 1, 7};
  int disparity_counts [4] = '{2, 0, 4, 1};
  int active_code_counts [4] = '{2, 3, 5, 6};
  int active_disparity_counts [4] = '{6, 5, 3, 2};
  bit [31:0] data;
  bit [31:0] frames_a_before;
  bit [31:0] frames_before;
  bit [31:0] count_before;
  longint clear_edge;
  int accepted;
  int zero_edge = -1;
  real taken;

  watchdog_ns = 6.5e6;
  bring_up(r, 269, period, 1'b1);

  // Mvid and Maud of input A end in the byte of BE, which stays data
  source_a.mvid = 24'h0123FB;
  source_a.maud = 8'hFB;

  // Lanes 1 to 3 are 2, 3 or 4, and 6 symbols behind lane 0, so that a
  // realignment at the same skew compares lane delays that differ in both
  // low bits. Link A's lane 2 has one symbol more than link B's, which gives
  // it the other parity of tap and half-word.
  start_links_skewed(symbols_for(300), '{1, 3, 5, 7}, '{1, 3, 4, 7});
  wait_for_input(0, 40, "errors acquisition");
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible", taken);
  u_video.allowed_stretches = 0;

  // status, MSA and frame counters of a clean link
  u_registers.expect_reg(LINK_A + LINK_STATUS, 32'h7F, 32'h7F);
  u_registers.expect_reg(LINK_B + LINK_STATUS, 32'h7F, 32'h7F);
  u_registers.expect_reg(LINK_B + LINK_MSA_H, {source_b.msa_htotal, source_b.msa_hwidth});
  u_registers.expect_reg(LINK_B + LINK_MSA_V, {source_b.msa_vtotal, source_b.msa_vheight});
  write_reg(LINK_A + LINK_CLEAR, 32'h1);
  repeat (200)
    @(posedge link_a_source_clk);
  source_a.clear_data_sent();
  read_reg(LINK_A + LINK_FRAMES, frames_a_before);
  read_reg(LINK_B + LINK_FRAMES, frames_before);
  read_reg(FRAME_COUNT, count_before);

  // line errors on link B meanwhile
  fork
    wait_frames(4);
    standby_line_errors();
  join
  settle();
  read_reg(LINK_A + LINK_FRAMES, data);
  if (data[15:0] - frames_a_before[15:0] < 3 || data[15:0] - frames_a_before[15:0] > 5)
    fail($sformatf("LINK_A_FRAMES moved by %0d over four frames", data[15:0] - frames_a_before[15:0]));
  read_reg(LINK_B + LINK_FRAMES, data);
  if (data[15:0] - frames_before[15:0] < 3 || data[15:0] - frames_before[15:0] > 5)
    fail($sformatf("LINK_B_FRAMES moved by %0d over four frames", data[15:0] - frames_before[15:0]));

  // Every data byte in both running disparities on every lane and slot of
  // link A, decoded without an error
  if (source_a.data_missing() != 0)
    fail($sformatf("link A sent %0d of 4,096 data byte cases", 4096 - source_a.data_missing()));
  for (int l = 0; l < 4; l++) begin
    u_registers.expect_reg(LINK_A + LINK_CODE_ERR + l, 32'h0);
    u_registers.expect_reg(LINK_A + LINK_DISP_ERR + l, 32'h0);
  end
  read_reg(FRAME_COUNT, data);
  if (data[15:0] - count_before[15:0] < 3 || data[15:0] - count_before[15:0] > 5)
    fail($sformatf("FRAME_COUNT moved by %0d over four frames", data[15:0] - count_before[15:0]));

  // Isolated code errors on the standby, both kinds on the active input.
  // They fall on blanking dummies, at most one in 16 symbols, so input A
  // keeps its symbol lock and stays shown.
  write_reg(LINK_B + LINK_CLEAR, 32'h1);
  repeat (200)
    @(posedge link_b_source_clk);
  for (int l = 0; l < 4; l++) begin
    u_registers.expect_reg(LINK_B + LINK_CODE_ERR + l, 32'h0);
    u_registers.expect_reg(LINK_B + LINK_DISP_ERR + l, 32'h0);
    source_b.add_code_errors(l, code_counts[l]);
    source_a.add_code_errors(l, active_code_counts[l]);
    source_a.add_disparity_errors(l, active_disparity_counts[l]);
  end
  wait_errors_sent(1);
  wait_errors_sent(0);
  repeat (200)
    @(posedge link_a_source_clk);
  for (int l = 0; l < 4; l++) begin
    u_registers.expect_reg(LINK_B + LINK_CODE_ERR + l, code_counts[l]);
    u_registers.expect_reg(LINK_B + LINK_DISP_ERR + l, 32'h0);
    u_registers.expect_reg(LINK_A + LINK_CODE_ERR + l, active_code_counts[l]);
    u_registers.expect_reg(LINK_A + LINK_DISP_ERR + l, active_disparity_counts[l]);
  end
  u_registers.expect_reg(LINK_B + LINK_STATUS, 32'h7F, 32'h7F);
  u_registers.expect_reg(LINK_A + LINK_STATUS, 32'h7F, 32'h7F);
  expect_status(32'h0000_001E, 32'h0003_001F, "input A with isolated errors");

  // isolated disparity errors after a clear
  write_reg(LINK_B + LINK_CLEAR, 32'h1);
  write_reg(LINK_A + LINK_CLEAR, 32'h1);
  repeat (200)
    @(posedge link_b_source_clk);
  for (int l = 0; l < 4; l++) begin
    u_registers.expect_reg(LINK_B + LINK_CODE_ERR + l, 32'h0);
    u_registers.expect_reg(LINK_A + LINK_CODE_ERR + l, 32'h0);
    u_registers.expect_reg(LINK_A + LINK_DISP_ERR + l, 32'h0);
    source_b.add_disparity_errors(l, disparity_counts[l]);
  end
  wait_errors_sent(1);
  repeat (200)
    @(posedge link_b_source_clk);
  for (int l = 0; l < 4; l++) begin
    u_registers.expect_reg(LINK_B + LINK_DISP_ERR + l, disparity_counts[l]);
    u_registers.expect_reg(LINK_B + LINK_CODE_ERR + l, 32'h0);
  end
  $display("errors: code and disparity counts as injected on both links");

  // symbol lock: three bad cycles in a row keep it, four lose it
  source_b.error_pattern(2, 3, 1, 4000);
  repeat (3)
    begin
      repeat (1000)
        @(posedge link_b_source_clk);
      u_registers.expect_reg(LINK_B + LINK_STATUS, 32'h0F, 32'h0F);
    end
  wait_errors_sent(1);
  source_b.error_pattern(2, 4, 1, 4000);
  repeat (1000)
    @(posedge link_b_source_clk);
  u_registers.expect_reg(LINK_B + LINK_STATUS, 32'h0B, 32'h0F);
  settle();
  expect_status(32'h0, 32'h0000_1200, "link B without symbol lock");
  wait_errors_sent(1);
  repeat (200)
    @(posedge link_b_source_clk);
  u_registers.expect_reg(LINK_B + LINK_STATUS, 32'h0F, 32'h0F);
  u_registers.expect_reg(LINK_B + LINK_CODE_ERR + 2, 4000 * 3 / 4 + 4000 * 4 / 5);
  $display("errors: symbol lock kept through three bad cycles in a row, lost at four");

  // counters saturate, and clear
  source_b.error_pattern(3, 1, 0, 70000);
  wait_errors_sent(1);
  repeat (200)
    @(posedge link_b_source_clk);
  u_registers.expect_reg(LINK_B + LINK_CODE_ERR + 3, 32'hFFFF);

  // A read right behind the clear may still return the old count, and every
  // read accepted from the thirteenth config edge after the clear returns 0
  write_reg(LINK_B + LINK_CLEAR, 32'h1);
  clear_edge = cfg_edges;
  do begin
    read_reg(LINK_B + LINK_CODE_ERR + 3, data);
    accepted = int'(cfg_edges - clear_edge);
    if (data == 32'h0 && zero_edge < 0)
      zero_edge = accepted;
    if (data != 32'h0 && (data != 32'hFFFF || accepted >= 13))
      fail($sformatf("LINK_B_CODE_ERR lane 3 reads %h at edge %0d after its clear", data, accepted));
  end while (accepted < 14);
  $display("errors: lane 3 count read 0 from edge %0d after the clear", zero_edge);
  repeat (100)
    @(posedge link_b_source_clk);
  u_registers.expect_reg(LINK_B + LINK_CODE_ERR + 3, 32'h0);
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible after the errors", taken);

  // a standby that stops sending video is not eligible
  source_b.no_video = 1'b1;
  wait_for_status(LINK_OK + 8, 1'b0, 3.0, "link B without video", taken);

  // LINK_B_STATUS comes back by its own snapshot and can trail STATUS by one
  // round trip, so it is read from the tenth config edge on
  repeat (10)
    @(posedge cfg_clk);
  u_registers.expect_reg(LINK_B + LINK_STATUS, 32'h3F, 32'h7F);
  expect_status(32'h0, 32'h0000_1000, "input B without video");
  source_b.no_video = 1'b0;
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible with video again", taken);
  $display("errors: input B refused while it sent no video");

  // R10: symbol errors on the active input, no loss of lock
  read_reg(SWITCH_COUNT, count_before);
  u_video.allow_fill_after[0] = 1'b1;
  source_a.error_pattern(1, 1, 0, int'(2.0 * frame_ns() / LINK_PERIOD_NS));
  wait_for_input(1, 4, "failover on symbol errors");
  settle();
  expect_status(32'h0001_0000, 32'h0001_0003, "input A with symbol errors");
  read_reg(SWITCH_COUNT, data);
  if (data[15:0] != count_before[15:0] + 1)
    fail($sformatf("SWITCH_COUNT %0d after the failover, was %0d", data[15:0], count_before[15:0]));
  u_video.expect_source = 1;
  wait_errors_sent(0);
  wait_for_status(ELIGIBLE, 1'b1, 30.0, "input A eligible after its errors", taken);
  wait_frames(2);
  u_video.expect_source = -1;
  $display("errors: input A failed over on symbol errors and recovered");

  // A lone BS on the standby link A in vertical blanking realigns its lanes
  // at the same skew, so scrambler sync must stay
  standby_blanking_error_a();
endtask

task automatic standby_blanking_error_a();
  real line_ns = real'(line_symbols) * LINK_PERIOD_NS / 2.0;
  string what = "BS on lane 2 of link A in vertical blanking";
  int replaced;
  realtime start;
  bit [31:0] status;
  bit dropped = 1'b0;
  bit sync_lost = 1'b0;

  wait_source_a_line(source_a.v_total - 3);
  replaced = source_a.replacements;
  source_a.replace_symbol(2, source_a.v_total - 2, 14, 8'hBC);
  while (source_a.replacements == replaced)
    @(posedge link_a_source_clk);
  start = $realtime;
  do begin
    read_reg(LINK_A + LINK_STATUS, status);
    dropped |= !status[4];
    sync_lost |= !status[5];
  end while ((!dropped || status[4:0] != 5'h1F) && $realtime - start < 12.0 * line_ns);
  if (!dropped)
    fail($sformatf("%s: deskew lock of link A did not drop", what));
  else if (sync_lost)
    fail($sformatf("%s: scrambler sync lost on a realignment at the same taps", what));
  else if (status[4:0] != 5'h1F)
    fail($sformatf("%s: LINK_A_STATUS %h twelve lines after the error", what, status));
  $display("errors: %s, scrambler sync kept", what);
endtask

// Register map: identity, reset values, writable fields, read-only and
// unmapped addresses
typedef struct {
  bit [7:0] address;
  bit [31:0] reset;
  bit [31:0] mask;
} field_t;

task automatic test_registers();
  field_t writable [] = '{
    '{CONTROL, 32'h5, 32'hF}, '{FILL_COLOUR, 32'h0, 32'hFF_FFFF},
    '{H_ACTIVE, 960, 32'hFFF}, '{H_SYNC_START, 984, 32'hFFF}, '{H_SYNC_END, 1000, 32'hFFF},
    '{H_TOTAL, 1040, 32'hFFF}, '{V_ACTIVE, 1200, 32'hFFF}, '{V_SYNC_START, 1203, 32'hFFF},
    '{V_SYNC_END, 1209, 32'hFFF}, '{V_TOTAL, 1235, 32'hFFF}, '{SYNC_POLARITY, 32'h1, 32'h3},
    '{LOOP_GAIN_P, 32'h100, 32'hFFFF}, '{LOOP_GAIN_I, 32'h10, 32'hFFFF}, '{LOOP_SLEW, 16, 32'hFFF},
    '{LINK_A + LINK_CONTROL, 32'h1, 32'h1}, '{LINK_B + LINK_CONTROL, 32'h1, 32'h1}};
  bit [7:0] read_only [] = '{ID, VERSION, PLL_TRIM, STATUS, FILL_A, FILL_B, FRAME_COUNT, SWITCH_COUNT,
    LINK_A + LINK_STATUS, LINK_A + 8'h4, LINK_A + 8'h5, LINK_A + 8'h6, LINK_A + 8'h7, LINK_A + 8'h8,
    LINK_A + 8'h9, LINK_A + 8'hA, LINK_A + 8'hB, LINK_A + LINK_MSA_H, LINK_A + LINK_MSA_V, LINK_A + LINK_FRAMES,
    LINK_B + LINK_STATUS, LINK_B + 8'h4, LINK_B + 8'h5, LINK_B + 8'h6, LINK_B + 8'h7, LINK_B + 8'h8,
    LINK_B + 8'h9, LINK_B + 8'hA, LINK_B + 8'hB, LINK_B + LINK_MSA_H, LINK_B + LINK_MSA_V, LINK_B + LINK_FRAMES};
  bit mapped [256];
  bit [31:0] data;
  bit [31:0] previous;
  bit [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_5A5A};

  watchdog_ns = 0.1e6;
  rst_n = 1'b0;
  repeat (4)
    @(negedge cfg_clk);
  rst_n = 1'b1;

  u_registers.expect_reg(ID, 32'h4450_5258);
  u_registers.expect_reg(VERSION, 32'h0002_0400);
  foreach (writable[i])
    u_registers.expect_reg(writable[i].address, writable[i].reset);
  u_registers.expect_reg(RASTER_COMMIT, 32'h0);
  u_registers.expect_reg(PLL_TRIM, 32'h0);
  u_registers.expect_reg(FRAME_COUNT, 32'h0, 32'hFFFF_0000);
  u_registers.expect_reg(SWITCH_COUNT, 32'h0);
  u_registers.expect_reg(STATUS, 32'h0000_0101, 32'h0001_1F1F);
  for (int l = 0; l < 4; l++) begin
    u_registers.expect_reg(LINK_A + LINK_CODE_ERR + l, 32'h0);
    u_registers.expect_reg(LINK_B + LINK_DISP_ERR + l, 32'h0);
  end

  // writable fields keep exactly their bits
  foreach (writable[i]) begin
    mapped[writable[i].address] = 1'b1;
    foreach (patterns[p]) begin
      write_reg(writable[i].address, patterns[p]);
      if (writable[i].address == FILL_COLOUR)
        u_video.set_fill(patterns[p][23:0]);
      u_registers.expect_reg(writable[i].address, patterns[p] & writable[i].mask);
    end
    write_reg(writable[i].address, writable[i].reset);
    if (writable[i].address == FILL_COLOUR)
      u_video.set_fill(writable[i].reset[23:0]);
    u_registers.expect_reg(writable[i].address, writable[i].reset);
  end

  // commit reads 1 while pending, clears write 1 and read 0
  mapped[RASTER_COMMIT] = 1'b1;
  write_reg(RASTER_COMMIT, 32'h0);
  u_registers.expect_reg(RASTER_COMMIT, 32'h0);
  write_reg(RASTER_COMMIT, 32'hFFFF_FFFF);
  u_registers.expect_reg(RASTER_COMMIT, 32'h1);
  mapped[LINK_A + LINK_CLEAR] = 1'b1;
  mapped[LINK_B + LINK_CLEAR] = 1'b1;
  write_reg(LINK_A + LINK_CLEAR, 32'h1);
  u_registers.expect_reg(LINK_A + LINK_CLEAR, 32'h0);
  write_reg(LINK_B + LINK_CLEAR, 32'h1);
  u_registers.expect_reg(LINK_B + LINK_CLEAR, 32'h0);

  // read-only registers ignore writes
  foreach (read_only[i]) begin
    mapped[read_only[i]] = 1'b1;
    read_reg(read_only[i], previous);
    write_reg(read_only[i], ~previous);
    u_registers.expect_reg(read_only[i], previous);
  end

  // unmapped addresses read 0 after a write
  for (int address = 0; address < 256; address++) begin
    if (mapped[address])
      continue;
    write_reg(8'(address), 32'hFFFF_FFFF);
    u_registers.expect_reg(8'(address), 32'h0);
  end

  // back-to-back transfers keep their order and values
  write_fill_colour(24'h12_3456);
  write_reg(LOOP_SLEW, 32'h321);
  u_registers.expect_reg(FILL_COLOUR, 32'h12_3456);
  u_registers.expect_reg(LOOP_SLEW, 32'h321);
  $display("registers: %0d transfers checked", u_registers.transfers);

  // every clock toggles at its own period for a while
  active_raster = small_raster();
  line_symbols = 118;
  start_links(0);
  repeat (2000)
    @(posedge link_a_source_clk);
endtask

`include "dprx_tb_model_case.svh"

// Narrowest loss flag: the largest min_pulse_width of a flop's RESET_B or SET_B
// in the kit's Liberty, over the flop types of the netlists, at the table's
// fastest edge (0.01 ns). sky130_fd_sc_hd__dfrtp_4, RESET_B, 0.680 ns in
// sky130_fd_sc_hd__ss_100C_1v60.lib (0.212 ns in ff_n40C_1v95).
localparam real FLAG_MIN_NS = 0.680;

// flag being judged
realtime flag_time;
longint flag_cycles;
int flag_frame;

// The first flag of each link at the narrowest width, the others up to three pixel clocks
function automatic real flag_width(int number);
  if (number == 0)
    return FLAG_MIN_NS;
  case (random_range(0, 3))
    0: return FLAG_MIN_NS + 0.001 * random_range(0, 1320);
    1: return 2.0 + 0.001 * random_range(0, 10900);
    2: return 13.0 + 0.001 * random_range(0, 13000);
    default: return 26.0 + 0.001 * random_range(0, 13000);
  endcase
endfunction

// A random point of the frame, at any phase of the clocks
task automatic random_point();
  repeat (random_range(0, int'(frame_ns() / LINK_PERIOD_NS / 2.0)))
    @(posedge link_a_source_clk);
  #(0.001 * random_range(0, 12344));
endtask

task automatic raise_flag(int source, int number, real width, string clock, string role);
  dp_source stream = source ? source_b : source_a;
  flag_time = $realtime;
  flag_cycles = pixel_cycles;
  flag_frame = stream.frame;
  $display("short_loss: flag %0d of link %s at %0.3f ns, %0.3f ns wide, link clock %s, %s", number,
           source ? "B" : "A", flag_time, width, clock, role);
  if (source)
    u_link_b.flag(width);
  else
    u_link_a.flag(width);
endtask

// The clock stops at least four link cycles after the flag rose
task automatic halt_after_flag(int source);
  repeat (random_range(4, 12))
    @(posedge link_a_source_clk);
  if (source)
    u_link_b.halt();
  else
    u_link_a.halt();
endtask

task automatic resume_link(int source);
  if (source)
    u_link_b.resume();
  else
    u_link_a.resume();
endtask

// Well after a snapshot round trip the input must be neither eligible nor,
// unless its source has begun a frame since, trusted
task automatic expect_flag_seen(int source, int number);
  dp_source stream = source ? source_b : source_a;
  bit [31:0] status;
  repeat (64)
    @(posedge pix_clk);
  read_status(status);
  if (stream.frame != flag_frame) begin
    $display("short_loss: flag %0d of link %s: a frame began before STATUS was read, trust not judged", number,
             source ? "B" : "A");
    return;
  end
  if (status[TRUSTED + 8 * source])
    fail($sformatf("flag %0d of link %s: input still trusted before its next frame start, STATUS %h", number,
                   source ? "B" : "A", status));
  else if (status[ELIGIBLE + 8 * source])
    fail($sformatf("flag %0d of link %s: input still eligible, STATUS %h", number, source ? "B" : "A", status));
endtask

task automatic expect_realigned(int source, int number, realtime started, inout real worst);
  real taken;
  wait_for_status(ELIGIBLE + 8 * source, 1'b1, 2.5, $sformatf("flag %0d of link %s", number, source ? "B" : "A"),
                  taken);
  taken = ($realtime - started) / frame_ns();
  $display("flag %0d of link %s: eligible after %0.2f frames", number, source ? "B" : "A", taken);
  if (taken > worst)
    worst = taken;
  if (taken > 2.0)
    fail($sformatf("flag %0d of link %s: input eligible after %0.2f frames", number, source ? "B" : "A", taken));
endtask

// From the eighth pixel clock after the flag to the end of the frame, every
// active pair on the port is the fill colour. The port is read just after
// the falling edge, once the checker has counted it.
task automatic expect_fill_shown(int source, int number);
  int frame = u_video.frames;
  longint last_input = -1;
  forever begin
    @(negedge pix_clk);
    #0.01;
    if (u_video.frames != frame)
      break;
    if (video_de !== 1'b1 || video_data === {2{u_video.fill_colour}})
      continue;
    last_input = pixel_cycles - flag_cycles;
    if (last_input >= 8) begin
      fail($sformatf("flag %0d of link %s: pair %h at line %0d pair %0d, %0d pixel clocks after the flag, not the fill colour",
                     number, source ? "B" : "A", video_data, u_video.v, u_video.h, last_input));
      break;
    end
  end
  if (last_input >= 0)
    $display("flag %0d of link %s: last pair of the input on the port %0d pixel clocks after the flag", number,
             source ? "B" : "A", last_input);
endtask

// Rising edges of the pixel clock from the flag to the next decision, that one included
task automatic count_to_decision(output int edges, output int frames_then);
  forever begin
    @(negedge pix_clk);
    #0.01;
    if (u_video.locked && u_video.v == active_raster.v_total - 1 && u_video.h == 0)
      break;
  end
  edges = int'(pixel_cycles - flag_cycles);
  frames_then = u_video.frames;
endtask

// Ten flags on the standby link while the other input is shown. Some come
// with the clock running, and the others in pairs: the clock stops at least
// four cycles after the first, and the second comes while it stands.
task automatic standby_flags(int source, inout real worst);
  int other = 1 - source;
  string name = source ? "B" : "A";
  int stops = random_range(2, 3);
  bit stop_first [];
  int number = 0;
  realtime started;
  real taken;

  // the events in random order
  stop_first = new[10 - stops];
  for (int i = 0; i < stops; i++)
    stop_first[i] = 1'b1;
  for (int i = stop_first.size() - 1; i > 0; i--) begin
    int j = random_range(0, i);
    bit kept = stop_first[i];
    stop_first[i] = stop_first[j];
    stop_first[j] = kept;
  end

  write_reg(CONTROL, other ? MANUAL_B : MANUAL_A);
  wait_for_input(other, 4, $sformatf("input %s shown", other ? "B" : "A"));
  wait_for_status(ELIGIBLE + 8 * source, 1'b1, 4.0, $sformatf("input %s eligible before its flags", name), taken);
  u_video.allow_fill_frames = 1'b0;
  u_video.expect_source = other;

  foreach (stop_first[i]) begin
    random_point();
    if (!stop_first[i]) begin
      raise_flag(source, number, flag_width(number), "running", "standby");
      started = $realtime;
      expect_flag_seen(source, number);
    end else begin
      fork
        raise_flag(source, number, flag_width(number), "running, stopped after it", "standby");
        halt_after_flag(source);
      join
      expect_flag_seen(source, number);
      number++;
      repeat (random_range(10, 2000))
        @(posedge link_a_source_clk);
      #(0.001 * random_range(0, 12344));
      raise_flag(source, number, flag_width(number), "stopped", "standby");
      expect_flag_seen(source, number);
      repeat (random_range(10, 2000))
        @(posedge link_a_source_clk);
      resume_link(source);
      started = $realtime;
    end
    expect_realigned(source, number, started, worst);
    number++;
  end
  u_video.expect_source = -1;
endtask

// Flags on the shown input, the first 4 clocks and 1 ns before the decision
// at the narrowest width, which must switch in that blanking. A flag less
// than four clocks before may switch then or a frame later. The input's
// realignment is timed while the frames after the decision are judged.
task automatic active_flags(int source, int first_number, inout real worst);
  int other = 1 - source;
  string name = source ? "B" : "A";
  string shown;
  realtime started;
  int edges;
  int frames_then;
  bit stop;
  bit halted;
  real taken;

  for (int number = first_number; number < first_number + 3; number++) begin
    write_reg(CONTROL, source ? MANUAL_B : MANUAL_A);
    wait_for_input(source, 4, $sformatf("input %s shown", name));
    wait_for_status(ELIGIBLE + 8 * other, 1'b1, 4.0, $sformatf("input %s eligible", other ? "B" : "A"), taken);
    u_video.allow_fill_frames = 1'b1;
    u_video.allow_fill_after[source] = 1'b1;
    stop = number != first_number && random_range(0, 1) == 1;
    halted = 1'b0;
    if (number == first_number)
      wait_before_decision(4);
    else
      random_point();
    fork
      begin
        raise_flag(source, number, number == first_number ? FLAG_MIN_NS : flag_width(number),
                   stop ? "running, stopped after it" : "running", "shown");
        started = $realtime;
        expect_flag_seen(source, number);
        if (stop) begin
          wait (halted);
          repeat (random_range(10, 2000))
            @(posedge link_a_source_clk);
          resume_link(source);
          started = $realtime;
        end
        expect_realigned(source, number, started, worst);
      end
      if (stop) begin
        halt_after_flag(source);
        halted = 1'b1;
      end
      expect_fill_shown(source, number);
      begin
        count_to_decision(edges, frames_then);
        if (frames_then + 2 > u_video.frames)
          wait_frames(frames_then + 2 - u_video.frames);
        shown = u_video.last_kind == other ? "the other input" : u_video.last_kind == 2 ? "the fill colour" :
                {"input ", name};
        $display("flag %0d of link %s: %0d clocks before the decision, the next frame shows %s", number, name,
                 edges - 1, shown);
        if (u_video.last_kind != other && (edges - 1 >= 4 || u_video.last_kind != 2))
          fail($sformatf("flag %0d of link %s, %0d clocks before the decision: the next frame shows %s", number,
                         name, edges - 1, shown));
        if (u_video.last_kind == 2) begin
          wait_frames(1);
          if (u_video.last_kind != other)
            fail($sformatf("flag %0d of link %s: no failover a frame later", number, name));
        end
        u_video.allow_fill_frames = 1'b0;
      end
    join
    wait_for_input(source, 3, $sformatf("input %s shown again after flag %0d", name, number));
    u_video.allow_fill_after[source] = 1'b0;
  end
endtask

// Short loss flags on each link while the other input is shown, then on the
// shown input itself
task automatic test_short_loss();
  raster r = tall_raster();
  real period = genlocked_period(r, 42);
  real worst [2] = '{0.0, 0.0};

  watchdog_ns = 14.0e6;
  bring_up(r, 42, period, 1'b1);
  write_reg(CONTROL, MANUAL_B);
  start_links(symbols_for(-300));
  wait_for_input(1, 6, "short loss acquisition");
  u_video.allowed_stretches = 0;

  for (int source = 0; source < 2; source++) begin
    standby_flags(source, worst[source]);
    active_flags(source, 10, worst[source]);
  end
  $display("FIGURE realign_frames_worst_A %0.2f", worst[0]);
  $display("FIGURE realign_frames_worst_B %0.2f", worst[1]);
  $display("short_loss: %0d frames of input A, %0d of input B, %0d fill frames", u_video.source_frames[0],
           u_video.source_frames[1], u_video.fill_frames);
endtask

// Settings transfers to the links as the harness of tests/settings sees them
// inside the design. A held copy must stand still from 13.0 ns before a
// link's first load after its reset to 1.0 ns after it: the functional
// constraints' bound of one link period on the crossing, with an allowance
// for clock insertion, and the hold. Without the harness only the ports are
// judged.
localparam real LOAD_SETUP_NS = 13.0;
localparam real LOAD_HOLD_NS = 1.0;

bit settings_probed;
realtime held_change_ns [2] = '{-1.0e6, -1.0e6};
realtime first_load_ns [2] = '{-1.0e6, -1.0e6};
realtime reported_load_ns [2] = '{-1.0e6, -1.0e6};
int first_loads [2];
int load_misses [2];
int counter_clears [2];
bit link_descramble [2];

// One line for each first load that a change meets
function automatic void load_miss(int source, realtime changed, realtime loaded);
  if (loaded == reported_load_ns[source])
    return;
  reported_load_ns[source] = loaded;
  load_misses[source]++;
  fail($sformatf("MISS link %s held copy changed at %0.3f ns, first load at %0.3f ns", source ? "B" : "A", changed,
                 loaded));
endfunction

function automatic void held_copy_changed(int source);
  held_change_ns[source] = $realtime;
  if (first_loads[source] > 0 && $realtime - first_load_ns[source] <= LOAD_HOLD_NS)
    load_miss(source, $realtime, first_load_ns[source]);
endfunction

function automatic void first_load(int source);
  first_load_ns[source] = $realtime;
  first_loads[source]++;
  if ($realtime - held_change_ns[source] <= LOAD_SETUP_NS)
    load_miss(source, held_change_ns[source], $realtime);
endfunction

function automatic void counter_clear_seen(int source);
  counter_clears[source]++;
endfunction

// Short loss flags with the link clock running, and LINK_x_CONTROL and
// LINK_x_CLEAR written in the config cycles around the end of each flag's
// link reset. The flag's phase steps across one config period, so the edge
// that may start a transfer moves across the link's first load.
localparam int FLAG_WRITE_WIDTHS = 4;
localparam real FLAG_WRITE_WIDTHS_NS [FLAG_WRITE_WIDTHS] = '{1.0, FLAG_MIN_NS, 2.2, 4.6};
localparam int FLAG_WRITE_PHASES = 24;
localparam int RESTART_STEPS = 30;
localparam real RESTART_STEP_NS = 3.0;

int flag_writes [2];
int stopped_writes [2];
int acknowledged_flags [2];

// Code errors on lane 0 in three link words from about 70 ns after the flag.
// Those after the link leaves reset are counted, and a clear written after
// the flag reaches the link only once the config side has seen the link
// running again, at least one config clock after its reset ends and later
// than all of them. A clear that arrives therefore leaves the count at 0,
// and one taken by the first load without a pulse leaves it above 0.
task automatic flag_with_errors(int source, real width);
  dp_source stream = source ? source_b : source_a;
  if (source)
    u_link_b.flag(width);
  else
    u_link_a.flag(width);
  #(66.0 - width);
  stream.error_pattern(0, 1, 0, 3);
endtask

// The writes of one flag: the enable and the clear in either order, both
// accepted after the flag rose
task automatic write_link_settings(int source, bit enable, bit clear_first);
  bit [7:0] base = source ? LINK_B : LINK_A;
  if (clear_first) begin
    write_reg(base + LINK_CLEAR, 32'h1);
    write_reg(base + LINK_CONTROL, {31'b0, enable});
  end else begin
    write_reg(base + LINK_CONTROL, {31'b0, enable});
    write_reg(base + LINK_CLEAR, 32'h1);
  end
endtask

function automatic string write_order(bit clear_first);
  if (clear_first)
    return "clear first";
  return "enable first";
endfunction

// Once the transfers are done the link runs on the written enable and, where
// a clear was written (clears_before not negative), its counters read 0 and
// the clear reached it exactly once
task automatic expect_link_settings(int source, bit enable, int clears_before, string what);
  bit [7:0] base = source ? LINK_B : LINK_A;
  string name = source ? "B" : "A";
  bit [31:0] data;
  repeat (30)
    @(posedge cfg_clk);
  read_reg(base + LINK_CONTROL, data);
  if (data !== {31'b0, enable})
    fail($sformatf("%s: LINK_%s_CONTROL reads %h, written %0d", what, name, data, enable));
  if (clears_before >= 0) begin
    read_reg(base + LINK_CODE_ERR, data);
    if (data !== 32'h0)
      fail($sformatf("%s: LINK_%s_CODE_ERR lane 0 reads %0d after the clear", what, name, data));
  end
  if (!settings_probed)
    return;
  if (link_descramble[source] !== enable)
    fail($sformatf("%s: link %s descramble enable %0d, written %0d", what, name, link_descramble[source], enable));
  if (clears_before >= 0 && counter_clears[source] - clears_before != 1)
    fail($sformatf("%s: %0d counter clears reached link %s, expected 1", what, counter_clears[source] - clears_before,
                   name));
endtask

// The flag rises phase_ns after a config edge, and the first write waits
// for lead config edges after that
task automatic running_flag(int source, real width, real phase_ns, int lead, bit clear_first, bit enable);
  int clears_before = counter_clears[source];
  string what = $sformatf("flag %0d of link %s, %0.3f ns, %0.3f ns after a config edge, lead %0d, %s",
                          flag_writes[source], source ? "B" : "A", width, phase_ns, lead,
                          write_order(clear_first));
  @(posedge cfg_clk);
  #(phase_ns);
  fork
    flag_with_errors(source, width);
  join_none
  repeat (lead)
    @(posedge cfg_clk);
  write_link_settings(source, enable, clear_first);
  expect_link_settings(source, enable, clears_before, what);
  flag_writes[source]++;
endtask

// The flag comes a few link cycles into a stop of the config clock, and the
// clock restarts restart_ns after the flag. Its first edge comes half a
// period after that.
task automatic flag_while_stopped(int source, real width, real restart_ns);
  wait (reg_req === 1'b1 || reg_ack === 1'b1);
  cfg_running = 1'b0;
  repeat (random_range(4, 12))
    @(posedge link_a_source_clk);
  #(0.001 * random_range(0, 12344));
  fork
    flag_with_errors(source, width);
  join_none
  #(restart_ns);
  cfg_running = 1'b1;
endtask

// The config clock stops with the first write waiting for its accepting
// edge, so the first edge after the restart accepts it
task automatic stopped_clock_flag(int source, real width, real restart_ns, bit clear_first, bit enable);
  bit [7:0] base = source ? LINK_B : LINK_A;
  int clears_before = counter_clears[source];
  string what = $sformatf("flag %0d of link %s with the config clock stopped, %0.3f ns, restart %0.1f ns after it, %s",
                          stopped_writes[source], source ? "B" : "A", width, restart_ns,
                          write_order(clear_first));
  bit [31:0] data;
  int cycles;

  // The port must be idle, or the waiting write would be accepted an edge late
  repeat (2)
    @(negedge cfg_clk);
  fork
    begin
      if (clear_first)
        u_registers.transfer(1'b1, base + LINK_CLEAR, 32'h1, data, cycles);
      else
        u_registers.transfer(1'b1, base + LINK_CONTROL, {31'b0, enable}, data, cycles);
      if (cycles != 1)
        fail($sformatf("%s: the waiting write accepted at edge %0d after the restart", what, cycles));
      if (clear_first)
        write_reg(base + LINK_CONTROL, {31'b0, enable});
      else
        write_reg(base + LINK_CLEAR, 32'h1);
    end
    flag_while_stopped(source, width, restart_ns);
  join
  expect_link_settings(source, enable, clears_before, what);
  stopped_writes[source]++;
endtask

// The config clock stops while reg_ack of a LINK_x_CONTROL write is high,
// so that write's transfer is due at the first edge after the restart
task automatic acknowledged_stop_flag(int source, real width, real restart_ns, bit enable);
  bit [7:0] base = source ? LINK_B : LINK_A;
  string what = $sformatf("flag %0d of link %s with the config clock stopped after a write, %0.3f ns, restart %0.1f ns after it",
                          acknowledged_flags[source], source ? "B" : "A", width, restart_ns);
  repeat (2)
    @(negedge cfg_clk);
  write_reg(base + LINK_CONTROL, {31'b0, enable});
  flag_while_stopped(source, width, restart_ns);
  expect_link_settings(source, enable, -1, what);
  acknowledged_flags[source]++;
endtask

// Every flag of one link while the other input is shown. The enable changes
// with each flag and ends at 0, as the unscrambled source needs, and the
// link's picture must then come back.
task automatic sweep_link_flags(int source, bit acknowledged_stops);
  int other = 1 - source;
  string name = source ? "B" : "A";
  int total = FLAG_WRITE_WIDTHS * FLAG_WRITE_PHASES * 4 + 2 * RESTART_STEPS * (acknowledged_stops ? 3 : 2);
  bit enable = total % 2 == 0;
  int running_misses;
  int stopped_misses;
  int acknowledged_misses;
  int misses_then;
  real taken;

  write_reg(CONTROL, other ? MANUAL_B : MANUAL_A);
  wait_for_input(other, 4, $sformatf("input %s shown", other ? "B" : "A"));
  u_video.allow_fill_frames = 1'b0;
  u_video.expect_source = other;

  // link clock and config clock running
  running_misses = load_misses[source];
  for (int w = 0; w < FLAG_WRITE_WIDTHS; w++)
    for (int phase = 0; phase < FLAG_WRITE_PHASES; phase++)
      for (int order = 0; order < 4; order++) begin
        running_flag(source, FLAG_WRITE_WIDTHS_NS[w], CFG_PERIOD_NS * phase / FLAG_WRITE_PHASES, order / 2,
                     order % 2 == 1, enable);
        enable = !enable;
      end
  running_misses = load_misses[source] - running_misses;

  // config clock stopped across the flag
  stopped_misses = load_misses[source];
  for (int w = 0; w < 2; w++)
    for (int step = 0; step < RESTART_STEPS; step++) begin
      for (int order = 0; order < 2; order++) begin
        stopped_clock_flag(source, FLAG_WRITE_WIDTHS_NS[w], RESTART_STEP_NS * step, order == 1, enable);
        enable = !enable;
      end
      if (acknowledged_stops) begin
        misses_then = load_misses[source];
        acknowledged_stop_flag(source, FLAG_WRITE_WIDTHS_NS[w], RESTART_STEP_NS * step, enable);
        acknowledged_misses += load_misses[source] - misses_then;
        enable = !enable;
      end
    end
  stopped_misses = load_misses[source] - stopped_misses - acknowledged_misses;

  wait_for_status(ELIGIBLE + 8 * source, 1'b1, 4.0, $sformatf("input %s eligible after its flags", name), taken);
  u_video.expect_source = -1;
  write_reg(CONTROL, source ? MANUAL_B : MANUAL_A);
  wait_for_input(source, 4, $sformatf("input %s shown after its flags", name));
  u_video.expect_source = source;
  wait_frames(2);
  u_video.expect_source = -1;
  $display("short_flag_writes: link %s, %0d flags with the config clock running, %0d first loads missed, %0d with it stopped, %0d missed, %0d first loads in all",
           name, flag_writes[source], running_misses, stopped_writes[source], stopped_misses, first_loads[source]);
  if (acknowledged_stops)
    $display("short_flag_writes: link %s, %0d flags with the config clock stopped after a write, %0d first loads missed",
             name, acknowledged_flags[source], acknowledged_misses);
endtask

// Both sources unscrambled with descrambling off, so that a link is back
// within a few lines after its flags. +acknowledged_stop adds flags with
// the config clock stopped while a write's reg_ack is high.
task automatic test_short_flag_writes();
  raster r = small_raster();
  real period = genlocked_period(r, 118);
  bit acknowledged_stops = $test$plusargs("acknowledged_stop");

  watchdog_ns = 5.5e6;
  bring_up(r, 118, period, 1'b1);
  write_reg(LINK_A + LINK_CONTROL, 32'h0);
  write_reg(LINK_B + LINK_CONTROL, 32'h0);
  source_a.scramble = 1'b0;
  source_b.scramble = 1'b0;
  start_links(symbols_for(120));
  wait_for_input(0, 40, "short flag writes acquisition");
  u_video.allowed_stretches = 0;

  if (!settings_probed)
    $display("short_flag_writes: the settings transfers are not probed, only the ports are judged");
  sweep_link_flags(1, acknowledged_stops);
  sweep_link_flags(0, acknowledged_stops);
endtask

// Line errors: one symbol of one lane replaced by BS or SR in the form that
// lane's running disparity expects, in the third line after an SR, with the
// input scrambled and shown and the other input eligible. The source's
// scrambler carries on as for the symbol replaced.
typedef struct {
  int source;
  int lane;
  int line;
  int position;
  bit [7:0] code;
  string place;
} line_error_t;

// Lane skews of at most eight symbols, which the deskew takes at any depth
task automatic start_links_close(int offset_b);
  setup_source(source_a, 0);
  setup_source(source_b, offset_b);
  for (int source = 0; source < 2; source++) begin
    dp_source stream = source ? source_b : source_a;
    int base = random_range(0, 2);
    stream.set_skew(base + random_range(0, 8), base + random_range(0, 8), base + random_range(0, 8),
                    base + random_range(0, 8));
  end
  fork
    begin
      u_link_a.powered = 1'b1;
      u_link_a.start(random_range(8, 30));
    end
    begin
      #3.1;
      u_link_b.powered = 1'b1;
      u_link_b.start(random_range(8, 30));
    end
  join
endtask

// The lanes realign on the next lines. Frame starts, the MSA and pixels
// must then be decoded again, so the frame after the one in progress shows
// the input, with no switch, and the frame count keeps pace with the source.
task automatic line_error(line_error_t error, int number);
  dp_source stream = error.source ? source_b : source_a;
  bit [7:0] link = error.source ? LINK_B : LINK_A;
  string name = error.source ? "B" : "A";
  string what = $sformatf("line error %0d, %s on lane %0d of link %s in %s (line %0d, symbol %0d)", number,
                          error.code == 8'h1C ? "SR" : "BS", error.lane, name, error.place, error.line,
                          error.position);
  real line_ns = real'(line_symbols) * LINK_PERIOD_NS / 2.0;
  bit [15:0] msa [4] = '{16'h0100 + 16'(number), 16'h0200 + 16'(number), 16'h0300 + 16'(number),
                        16'h0400 + 16'(number)};
  bit [31:0] frames_before;
  bit [31:0] frames_after;
  bit [31:0] switches_before;
  bit [31:0] switches_after;
  bit [31:0] data;
  int source_frames;
  int replaced;
  real taken;
  real dropped_at = -1.0;
  realtime injected;

  wait_for_status(ELIGIBLE + 8 * (1 - error.source), 1'b1, 4.0, {what, ": other input eligible"}, taken);
  read_reg(link + LINK_FRAMES, frames_before);
  read_reg(SWITCH_COUNT, switches_before);
  source_frames = stream.frame;

  // An SR three lines ahead of the error
  while (stream.line != error.line - 4 || stream.position == 0)
    @(posedge link_a_source_clk);
  stream.bs_count = stream.sr_interval * ((stream.bs_count + stream.sr_interval - 1) / stream.sr_interval);
  replaced = stream.replacements;
  stream.replace_symbol(error.lane, error.line, error.position, error.code);
  u_video.allow_fill_after[error.source] = 1'b1;
  u_video.allow_return[error.source] = 1'b1;
  while (stream.replacements == replaced)
    @(posedge link_a_source_clk);
  injected = $realtime;
  if (debug)
    $display("DEBUG %s at %0.0f ns, output line %0d", what, injected, u_video.v);
  stream.msa_htotal = msa[0];
  stream.msa_hwidth = msa[1];
  stream.msa_vtotal = msa[2];
  stream.msa_vheight = msa[3];

  // Deskew lock drops and returns
  do begin
    read_reg(link + LINK_STATUS, data);
    if (!data[4] && dropped_at < 0.0)
      dropped_at = ($realtime - injected) / line_ns;
    taken = ($realtime - injected) / line_ns;
  end while ((dropped_at < 0.0 || data[6:0] != 7'h7F) && taken < 12.0);
  if (dropped_at < 0.0)
    fail($sformatf("%s: deskew lock did not drop, LINK_%s_STATUS %h", what, name, data));
  else if (data[6:0] != 7'h7F)
    fail($sformatf("%s: LINK_%s_STATUS %h %0.1f lines after the error", what, name, data, taken));

  // The frame in progress may turn to the fill colour, the next two must be the input's
  wait_frames(1);
  u_video.allow_fill_after[error.source] = 1'b0;
  u_video.allow_return[error.source] = 1'b0;
  for (int frame = 1; frame <= 2; frame++) begin
    string shown = "the fill colour";
    wait_frames(1);
    if (u_video.last_kind < 2)
      shown = u_video.last_kind ? "input B" : "input A";
    if (u_video.last_kind != error.source)
      fail($sformatf("%s: frame %0d after the error shows %s", what, frame, shown));
  end

  settle();
  read_reg(link + LINK_FRAMES, frames_after);
  source_frames = stream.frame - source_frames;
  if (int'(frames_after[15:0] - frames_before[15:0]) < source_frames - 1)
    fail($sformatf("%s: LINK_%s_FRAMES moved by %0d while the source began %0d frames", what, name,
                   frames_after[15:0] - frames_before[15:0], source_frames));
  read_reg(link + LINK_MSA_H, data);
  if (data !== {msa[0], msa[1]})
    fail($sformatf("%s: LINK_%s_MSA_H %h, the source's MSA since the error %h", what, name, data, {msa[0], msa[1]}));
  read_reg(link + LINK_MSA_V, data);
  if (data !== {msa[2], msa[3]})
    fail($sformatf("%s: LINK_%s_MSA_V %h, the source's MSA since the error %h", what, name, data, {msa[2], msa[3]}));
  read_reg(SWITCH_COUNT, switches_after);
  if (switches_after[15:0] != switches_before[15:0])
    fail($sformatf("%s: SWITCH_COUNT moved from %0d to %0d", what, switches_before[15:0], switches_after[15:0]));
  u_registers.expect_reg(link + LINK_STATUS, 32'h7F);
  $display("%s: deskew lock dropped after %0.1f lines and was back after %0.1f, %0d frame starts of %0d",
           what, dropped_at, taken, frames_after[15:0] - frames_before[15:0], source_frames);
endtask

// Input A shown, then input B, each scrambled with V = 46. BS in horizontal
// blanking, pixel data, fill and vertical blanking on every lane, and SR
// on single lanes.
task automatic test_line_errors();
  raster r = small_raster();
  real period = genlocked_period(r, 118);
  real taken;
  int be = 118 - 90 - 1;
  line_error_t errors [$] = '{
    '{0, 1, 13, 14, 8'hBC, "horizontal blanking"},
    '{0, 3, 13, be + 11, 8'hBC, "pixel data"},
    '{0, 0, 13, be + 53, 8'hBC, "fill"},
    '{0, 2, 17, 30, 8'hBC, "vertical blanking"},
    '{0, 2, 13, be + 20, 8'h1C, "pixel data"},
    '{0, 0, 13, 14, 8'h1C, "horizontal blanking"},
    '{1, 0, 13, 14, 8'hBC, "horizontal blanking"},
    '{1, 3, 13, be + 50, 8'h1C, "fill"},
    '{1, 1, 17, 40, 8'hBC, "vertical blanking"}};

  watchdog_ns = 6.0e6;
  source_a.tu_valid = 46;
  source_b.tu_valid = 46;
  bring_up(r, 118, period, 1'b1);
  start_links_close(symbols_for(120));
  wait_for_input(0, 40, "line errors acquisition");
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible", taken);
  u_video.allowed_stretches = 0;
  if (source_a.data_length() != 90)
    fail($sformatf("line of %0d data symbols, the error positions assume 90", source_a.data_length()));

  foreach (errors[i]) begin
    if (errors[i].source == 1 && errors[i - 1].source == 0) begin
      write_reg(CONTROL, MANUAL_B);
      wait_for_input(1, 4, "manual select of B");
      write_reg(CONTROL, AUTO);
      wait_frames(1);
    end
    line_error(errors[i], i);
  end
endtask

// A loss flag of 0.3 to 5.3 ns on the standby link and, 10 us later, before
// that link has seen an SR, LINK_x_CONTROL written 1 and then 0 back to back.
// The link stops parsing while the enable is set without an SR and resumes
// with it cleared, in mid-line. The standby must be eligible again once its
// source has begun a frame.
task automatic control_toggle(int source, int number);
  dp_source stream = source ? source_b : source_a;
  bit [7:0] link = source ? LINK_B : LINK_A;
  string name = source ? "B" : "A";
  real width = 0.3 + 0.001 * random_range(0, 5000);
  int lines_ahead = int'(12000.0 / (real'(line_symbols) * LINK_PERIOD_NS / 2.0)) + 2;
  int frame;
  real taken;

  random_point();
  while (stream.sr_interval - stream.bs_count % stream.sr_interval <= lines_ahead)
    @(posedge link_a_source_clk);
  if (source)
    u_link_b.flag(width);
  else
    u_link_a.flag(width);
  #(10000.0 - width);
  write_reg(link + LINK_CONTROL, 32'h1);
  write_reg(link + LINK_CONTROL, 32'h0);
  if (debug)
    $display("DEBUG toggle %0d of link %s: flag %0.3f ns, source line %0d symbol %0d", number, name, width,
             stream.line, stream.position);

  frame = stream.frame;
  while (stream.frame == frame)
    @(posedge link_a_source_clk);
  wait_for_status(ELIGIBLE + 8 * source, 1'b1, 3.0,
                  $sformatf("toggle %0d of link %s, flag %0.3f ns: eligible after its next frame start", number,
                            name, width), taken);
  u_registers.expect_reg(link + LINK_CONTROL, 32'h0);
endtask

// Both links unscrambled with descrambling off. Link B takes the toggles
// while input A is shown, then link A while input B is shown, and the shown
// input is compared throughout. +toggles=N sets the toggles a link.
task automatic test_control_toggles();
  raster r = small_raster();
  real period = genlocked_period(r, 118);
  int toggles;
  int seed;
  real taken;

  // Without +seed the run takes seed 14, whose toggles reach a line end that
  // the unpacker must survive within the first few
  if (!$value$plusargs("seed=%d", seed)) begin
    seed = 14;
    random_state = 32'h9E3779B9 ^ seed;
  end
  if (!$value$plusargs("toggles=%d", toggles))
    toggles = 20;
  $display("control_toggles: seed %0d, %0d toggles a link", seed, toggles);
  watchdog_ns = 2.0e6 + 2.0 * toggles * 5.0 * real'(r.h_total * r.v_total) * period;
  bring_up(r, 118, period, 1'b1);
  write_reg(LINK_A + LINK_CONTROL, 32'h0);
  write_reg(LINK_B + LINK_CONTROL, 32'h0);
  source_a.scramble = 1'b0;
  source_b.scramble = 1'b0;
  start_links(symbols_for(120));
  wait_for_input(0, 40, "control toggles acquisition");
  wait_for_status(ELIGIBLE + 8, 1'b1, 30.0, "input B eligible", taken);
  u_video.allowed_stretches = 0;

  for (int source = 1; source >= 0; source--) begin
    int other = 1 - source;
    write_reg(CONTROL, other ? MANUAL_B : MANUAL_A);
    wait_for_input(other, 4, $sformatf("input %s shown", other ? "B" : "A"));
    u_video.allow_fill_frames = 1'b0;
    u_video.expect_source = other;
    for (int toggle = 0; toggle < toggles; toggle++)
      control_toggle(source, toggle);
    u_video.expect_source = -1;
    u_video.allow_fill_frames = 1'b1;
    $display("control_toggles: %0d toggles of link %s, input %s shown throughout", toggles, source ? "B" : "A",
             other ? "B" : "A");
  end
endtask
