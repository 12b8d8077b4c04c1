`timescale 1ns / 1ps
`default_nettype none

module settings_transfer_tb;

  // Each period is split into whole picoseconds, so rounding never shortens it.
  localparam realtime SOURCE_HIGH = 18.519ns;
  localparam realtime SOURCE_LOW = 18.518ns;
  localparam realtime SOURCE_PERIOD = SOURCE_HIGH + SOURCE_LOW;
  localparam realtime DESTINATION_HIGH = 6.173ns;
  localparam realtime DESTINATION_LOW = 6.172ns;
  localparam realtime DESTINATION_PERIOD = DESTINATION_HIGH + DESTINATION_LOW;

  // The held copy must not change in this window around a first load
  localparam realtime BEFORE_LOAD = 13.0ns;
  localparam realtime AFTER_LOAD = 1.0ns;

  // Destination resets of the main sweep, and the phase step of every sweep
  localparam realtime SHORTEST_RESET = 51.0ns;
  localparam realtime LONGEST_RESET = 70.0ns;
  localparam realtime PHASE_STEP = 0.25ns;

  localparam int PRINTED = 12;

  logic source_clk = 1'b0;
  logic source_rst_n = 1'b0;
  logic source_pending = 1'b0;
  logic source_data = 1'b0;
  logic source_event = 1'b0;
  logic source_start;
  logic destination_clk = 1'b0;
  logic destination_rst_n = 1'b0;
  logic destination_data;
  logic destination_event;

  settings_transfer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) dut (
    .source_clk        (source_clk),
    .source_rst_n      (source_rst_n),
    .source_pending    (source_pending),
    .source_data       (source_data),
    .source_event      (source_event),
    .source_start      (source_start),
    .destination_clk   (destination_clk),
    .destination_rst_n (destination_rst_n),
    .destination_data  (destination_data),
    .destination_event (destination_event),
    .test_mode         (1'b0)
  );

  // source clock
  // It stops low when source_enable falls and gives its first rising edge
  // one low phase after source_enable rises again.
  bit source_enable = 1'b1;

  initial begin
    forever begin
      #(SOURCE_LOW);
      while (!source_enable) begin
        wait (source_enable);
        #(SOURCE_LOW);
      end
      source_clk = 1'b1;
      #(SOURCE_HIGH);
      source_clk = 1'b0;
    end
  end

  // destination clock
  // One low phase can be stretched, which moves its phase against the source.
  realtime destination_stretch = 0.0;

  initial begin
    forever begin
      #(DESTINATION_LOW);
      destination_clk = 1'b1;
      #(DESTINATION_HIGH);
      destination_clk = 1'b0;
      if (destination_stretch > 0.0) begin
        #(destination_stretch);
        destination_stretch = 0.0;
      end
    end
  end

  // source side settings
  typedef enum {
    IDLE,         // nothing pending
    RUNNING,      // pending, new data and random events at every start
    SETTLE,       // pending, data kept and no further event
    ONE_REQUEST,  // one new value with an event at the next edge
    WAIT_START    // that request pending until its start
  } drive_t;

  drive_t drive = IDLE;

  always @(posedge source_clk) begin
    case (drive)
      RUNNING: begin
        source_pending <= 1'b1;
        if (source_start) begin
          source_data <= ~source_data;
          source_event <= $urandom_range(3) != 0;
        end
      end
      SETTLE: begin
        source_pending <= 1'b1;
        if (source_start) begin
          source_event <= 1'b0;
        end
      end
      ONE_REQUEST: begin
        source_pending <= 1'b1;
        source_data <= ~source_data;
        source_event <= 1'b1;
        drive <= WAIT_START;
      end
      WAIT_START: begin
        if (source_start) begin
          source_pending <= 1'b0;
          source_event <= 1'b0;
          drive <= IDLE;
        end
      end
      default: begin
        source_pending <= 1'b0;
        source_event <= 1'b0;
      end
    endcase
  end

  // results by sweep: 0 resets with the source running, 1 source stopped
  // across the reset with a request after the restart, 2 the same with a
  // transfer ready at the stop (measured, not judged)
  localparam int SWEEPS = 3;
  localparam int MEASURED = 2;

  int      sweep = 0;
  bit      checking = 1'b0;
  int      cases[SWEEPS];
  int      window_cases[SWEEPS];
  int      data_errors[SWEEPS];
  int      event_errors[SWEEPS];
  realtime closest_before[SWEEPS];
  realtime closest_after[SWEEPS];
  realtime earliest_hit[SWEEPS];
  realtime latest_hit[SWEEPS];
  realtime earliest_release[SWEEPS];
  realtime latest_release[SWEEPS];
  bit      case_window_hit;
  int      setup_errors = 0;
  int      printed = 0;
  int      noted = 0;

  function automatic int violations();
    int total = setup_errors;

    for (int s = 0; s < SWEEPS; s++) begin
      if (s != MEASURED) begin
        total += window_cases[s] + data_errors[s] + event_errors[s];
      end
    end
    return total;
  endfunction

  function automatic void complain(input string message);
    if (sweep == MEASURED) begin
      if (noted < PRINTED) begin
        $display("NOTE %0.3f ns: %s", $realtime, message);
      end
      noted++;
    end else begin
      if (printed < PRINTED) begin
        $display("ERROR %0.3f ns: %s", $realtime, message);
      end
      printed++;
    end
  endfunction

  // held copy against the first loads
  // A first load is a destination edge out of reset with loaded low. The
  // window is judged once a case, from whichever side sees the change last.
  realtime last_first_load = -1.0e6;
  realtime last_held_change = -1.0e6;
  realtime reset_start;
  realtime reset_end;
  bit      loaded_since_reset = 1'b0;
  bit      previous_edge_first = 1'b0;

  function automatic void window_hit(input realtime change, input realtime first_load);
    realtime offset = change - first_load;
    string   side;

    earliest_hit[sweep] = offset < earliest_hit[sweep] ? offset : earliest_hit[sweep];
    latest_hit[sweep] = offset > latest_hit[sweep] ? offset : latest_hit[sweep];
    earliest_release[sweep] = change - reset_end < earliest_release[sweep] ? change - reset_end : earliest_release[sweep];
    latest_release[sweep] = change - reset_end > latest_release[sweep] ? change - reset_end : latest_release[sweep];
    if (case_window_hit) begin
      return;
    end
    case_window_hit = 1'b1;
    window_cases[sweep]++;
    if (offset < 0.0) begin
      side = $sformatf("%0.3f ns before", -offset);
    end else begin
      side = $sformatf("%0.3f ns after", offset);
    end
    complain($sformatf("held copy changes %s the first load at %0.3f ns, reset %0.3f ns wide released at %0.3f ns",
                       side, first_load, reset_end - reset_start, reset_end));
  endfunction

  always @(dut.request or dut.held_data or dut.held_event) begin
    if (checking && $realtime - last_first_load < 40.0) begin
      if ($realtime - last_first_load < closest_after[sweep]) begin
        closest_after[sweep] = $realtime - last_first_load;
      end
      if ($realtime - last_first_load <= AFTER_LOAD) begin
        window_hit($realtime, last_first_load);
      end
    end
    last_held_change = $realtime;
  end

  // events
  // A source event is a start that flips the held event toggle, and a pulse
  // is a destination cycle with destination_event high. The check counts
  // both from each first load on. When the source has settled, the two counts
  // must be equal. When the next reset asserts, pulses must not outnumber
  // events, because events still in flight may be lost. An event that starts
  // between a reset's assertion and the first load after it must give no
  // pulse, and neither may the first load.
  int  segment_events = 0;
  int  segment_pulses = 0;
  int  events_in_reset = 0;

  always @(dut.held_event) begin
    if (checking) begin
      if (loaded_since_reset) begin
        segment_events++;
      end else begin
        events_in_reset++;
      end
    end
  end

  always @(posedge destination_clk) begin
    if (destination_rst_n && destination_event && checking) begin
      if (previous_edge_first) begin
        event_errors[sweep]++;
        complain("the first load after a reset gives an event pulse");
      end
      segment_pulses++;
    end
    previous_edge_first = 1'b0;
    if (destination_rst_n && !dut.loaded) begin
      if (checking) begin
        if ($realtime - last_held_change < closest_before[sweep]) begin
          closest_before[sweep] = $realtime - last_held_change;
        end
        if ($realtime - last_held_change <= BEFORE_LOAD) begin
          window_hit(last_held_change, $realtime);
        end
      end
      last_first_load = $realtime;
      loaded_since_reset = 1'b1;
      previous_edge_first = 1'b1;
      segment_events = 0;
      segment_pulses = 0;
    end
  end

  always @(negedge destination_rst_n) begin
    reset_start = $realtime;
    if (checking && segment_pulses > segment_events) begin
      event_errors[sweep]++;
      complain($sformatf("%0d event pulses for %0d source events since the last first load", segment_pulses,
                         segment_events));
    end
    loaded_since_reset = 1'b0;
  end

  always @(posedge destination_rst_n) begin
    reset_end = $realtime;
  end

  // With the source settled, every event since the first load must have given one pulse
  function automatic void settled(input string what);
    if (destination_data !== source_data) begin
      data_errors[sweep]++;
      complain($sformatf("%s: destination data %b, source data %b", what, destination_data, source_data));
    end
    if (segment_pulses != segment_events) begin
      event_errors[sweep]++;
      complain($sformatf("%s: %0d event pulses for %0d source events since the first load", what,
                         segment_pulses, segment_events));
    end
  endfunction

  function automatic realtime stretch(input int number);
    real step = number * 0.6180339887;
    return DESTINATION_PERIOD * (step - $floor(step));
  endfunction

  // A destination reset at a phase after a source edge, the source running
  task automatic reset_case(input realtime width, input realtime phase, input int number);
    @(negedge source_clk);
    drive = RUNNING;
    case_window_hit = 1'b0;
    repeat (3 + number % 4) @(posedge source_clk);

    #(phase);
    destination_rst_n = 1'b0;
    destination_stretch = stretch(number);
    #(width);
    destination_rst_n = 1'b1;

    repeat (4) @(posedge source_clk);
    @(negedge source_clk);
    drive = SETTLE;
    repeat (10) @(posedge source_clk);
    settled($sformatf("reset %0.3f ns wide at %0.3f ns after a source edge", width, phase));
    cases[sweep]++;
  endtask

  // The source clock stopped before a destination reset, its first edge after
  // the restart at a given time from the reset's assertion
  task automatic stopped_case(input realtime width, input realtime restart, input bit ready, input int number);
    localparam realtime STOPPED = 40.0ns;

    @(negedge source_clk);
    drive = SETTLE;
    case_window_hit = 1'b0;
    repeat (8) @(posedge source_clk);
    @(negedge source_clk);
    drive = IDLE;
    repeat (6) @(posedge source_clk);

    // A ready transfer is made pending at the last edge before the stop.
    @(negedge source_clk);
    if (ready) begin
      drive = ONE_REQUEST;
      @(negedge source_clk);
    end
    source_enable = 1'b0;
    if (source_start != ready) begin
      setup_errors++;
      $display("ERROR %0.3f ns: source_start %b at the stop, expected %b", $realtime, source_start, ready);
    end
    if (!ready) begin
      drive = ONE_REQUEST;
    end

    fork
      begin
        #(STOPPED);
        destination_rst_n = 1'b0;
        destination_stretch = stretch(number);
        #(width);
        destination_rst_n = 1'b1;
      end
      begin
        #(STOPPED + restart - SOURCE_LOW);
        source_enable = 1'b1;
      end
    join

    repeat (12) @(posedge source_clk);
    settled($sformatf("reset %0.3f ns wide, source stopped, restarted %0.3f ns after the reset", width, restart));
    cases[sweep]++;
  endtask

  initial begin
    #20ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

  function automatic void summary(input int s, input string what);
    string margins = "";

    if (closest_before[s] < 1.0e6 && closest_after[s] < 1.0e6) begin
      margins = $sformatf(", closest held-copy change %0.3f ns before and %0.3f ns after a first load",
                          closest_before[s], closest_after[s]);
    end else if (closest_before[s] < 1.0e6) begin
      margins = $sformatf(", closest held-copy change %0.3f ns before a first load", closest_before[s]);
    end
    $display("%s, %0d cases: %0d with a held-copy change near a first load, %0d data mismatches, %0d event count errors%s",
             what, cases[s], window_cases[s], data_errors[s], event_errors[s], margins);
  endfunction

  initial begin
    automatic int      number = 0;
    automatic realtime stopped_widths[4] = '{SHORTEST_RESET, 58.0ns, 64.0ns, LONGEST_RESET};

    for (int s = 0; s < SWEEPS; s++) begin
      closest_before[s] = 1.0e6;
      closest_after[s] = 1.0e6;
      earliest_hit[s] = 1.0e6;
      latest_hit[s] = -1.0e6;
      earliest_release[s] = 1.0e6;
      latest_release[s] = -1.0e6;
    end

    repeat (3) @(posedge source_clk);
    #5.0;
    source_rst_n = 1'b1;
    #20.0;
    destination_rst_n = 1'b1;
    repeat (8) @(posedge source_clk);
    checking = 1'b1;

    // source running
    sweep = 0;
    for (realtime width = SHORTEST_RESET; width <= LONGEST_RESET + 0.001; width += 1.0) begin
      for (realtime phase = PHASE_STEP; phase < SOURCE_PERIOD; phase += PHASE_STEP) begin
        reset_case(width, phase, number++);
      end
    end

    // source stopped across the reset, restarted before, during and after its release
    for (int ready = 0; ready < 2; ready++) begin
      sweep = ready != 0 ? MEASURED : 1;
      foreach (stopped_widths[w]) begin
        for (realtime restart = 2 * PHASE_STEP; restart < stopped_widths[w] + 2.2 * SOURCE_PERIOD;
             restart += 2 * PHASE_STEP) begin
          stopped_case(stopped_widths[w], restart, ready != 0, number++);
        end
      end
    end
    checking = 1'b0;

    summary(0, "resets with the source running");
    summary(1, "source stopped across the reset, new request after the restart");
    summary(MEASURED, "NOTE source stopped with a transfer ready at the stop (not judged)");
    if (window_cases[MEASURED] > 0) begin
      $display("NOTE held-copy changes near a first load from %0.3f to %0.3f ns of it, %0.3f to %0.3f ns from the release",
               earliest_hit[MEASURED], latest_hit[MEASURED], earliest_release[MEASURED], latest_release[MEASURED]);
    end
    if (printed > PRINTED) begin
      $display("%0d more errors not printed", printed - PRINTED);
    end

    if (violations() == 0 && cases[0] > 0 && cases[1] > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d violations", violations());
    end
    $finish;
  end

endmodule

`default_nettype wire
