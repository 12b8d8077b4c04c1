`default_nettype none

// Unit bench for lane_deskew at depths 6, 8 and 16

module lane_deskew_tb;

  localparam int INSTANCES = 3;
  localparam int DEPTHS [INSTANCES] = '{6, 8, 16};
  localparam int LINE = 61;
  localparam int SCENARIOS = 26;

  typedef enum {SKEW, PLACED_SKEW, CORRUPT} kind_t;

  logic        clk;
  logic        rst_n;
  logic [71:0] lanes_in [INSTANCES];
  logic [71:0] lanes_out [INSTANCES];
  logic        aligned_valid [INSTANCES];
  logic        deskew_lock [INSTANCES];

  for (genvar i = 0; i < INSTANCES; i++) begin : g_instance
    lane_deskew #(
      .DESKEW_DEPTH(DEPTHS[i])
    ) dut (
      .clk(clk),
      .rst_n(rst_n),
      .lanes_in(lanes_in[i]),
      .lanes_out(lanes_out[i]),
      .aligned_valid(aligned_valid[i]),
      .deskew_lock(deskew_lock[i])
    );
  end

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Symbol sent on a lane at symbol time n, {k, byte}: BS or SR, BE, FS, FE, data
  function automatic logic [8:0] transmitted(input int lane, input int n);
    int position;
    if (n < 0) return 9'h000;
    position = n % LINE;
    if (position == 0) return ((n / LINE) % 4 == 3) ? 9'h11C : 9'h1BC;
    if (position == 5) return 9'h1FB;
    if (position == 30) return 9'h1FE;
    if (position == 40) return 9'h1F7;
    return {1'b0, 8'(n) ^ 8'(lane * 53)};
  endfunction

  int   offset [INSTANCES][4];
  int   received;
  int   cycle;
  int   corrupt_time [INSTANCES];
  int   corrupt_lane;
  logic disturbed [INSTANCES];
  logic steady [INSTANCES];
  logic tracking [INSTANCES];
  int   expected_time [INSTANCES];
  int   checked_words [INSTANCES];
  int   aligned_rise [INSTANCES];
  logic last_valid [INSTANCES];
  logic last_lock [INSTANCES];
  logic [71:0] last_word [INSTANCES];
  int   rise_marker [INSTANCES];
  int   rise_phase [INSTANCES];
  int   kept_slot [INSTANCES];
  int   kept_phase [INSTANCES];
  int   realign_time [INSTANCES];
  int   lock_deadline [INSTANCES];
  int   cases [INSTANCES][3];
  int   errors;

  // New offsets at any point, new offsets between two lines, one corrupted marker
  function automatic kind_t kind(input int scenario);
    if (scenario >= 20) return (scenario % 3 == 2) ? PLACED_SKEW : CORRUPT;
    return (scenario % 4 == 2 && scenario > 2) ? CORRUPT : SKEW;
  endfunction

  function automatic int highest(input int values [4]);
    int most = values[0];
    for (int l = 1; l < 4; l++) most = (values[l] > most) ? values[l] : most;
    return most;
  endfunction

  // Slot that holds BS or SR on all four lanes, or -1
  function automatic int marker_slot(input logic [71:0] word);
    logic all_marked;
    for (int s = 0; s < 2; s++) begin
      all_marked = 1'b1;
      for (int l = 0; l < 4; l++) begin
        all_marked &= (word[18*l + 9*s +: 9] == 9'h1BC) || (word[18*l + 9*s +: 9] == 9'h11C);
      end
      if (all_marked) return s;
    end
    return -1;
  endfunction

  function automatic logic word_matches(input int i, input int n);
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 2; s++) begin
        if (lanes_out[i][18*l + 9*s +: 9] !== transmitted(l, n + s)) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic fault(input int i, input string text);
    if (errors < 20) $display("depth %0d cycle %0d: %s", DEPTHS[i], cycle, text);
    errors++;
  endtask

  // Rise of aligned_valid. The kept alignment's place against the new
  // markers follows from the slot of the latest lane's marker on the line
  // that set it and on the realigning line: cases index 0 when the kept
  // alignment reads one symbol sooner, 1 the same, 2 one symbol later.
  task automatic check_rise(input int i);
    int slot;
    int new_slot;
    slot = marker_slot(lanes_out[i]);
    if (slot < 0) fault(i, "valid again without the aligning BS or SR");
    if (marker_slot(last_word[i]) >= 0) fault(i, "aligning BS or SR left in a word not valid");
    rise_marker[i] = (tracking[i] && slot >= 0) ? expected_time[i] - 2 + slot : -1;
    rise_phase[i] = 2 * cycle - expected_time[i];
    if (realign_time[i] >= 0) begin
      new_slot = (realign_time[i] + highest(offset[i])) % 2;
      if (kept_slot[i] >= 0) cases[i][new_slot - kept_slot[i] + 1]++;
      if (rise_marker[i] >= 0 && rise_marker[i] != realign_time[i]) begin
        fault(i, "realigned away from the line after the corrupted marker");
      end
      if (tracking[i] && rise_phase[i] != kept_phase[i]) fault(i, "realignment at unchanged skew moved the lanes");
      lock_deadline[i] = cycle + LINE / 2 + 3;
      realign_time[i] = -1;
    end
  endtask

  // Output check
  task automatic check(input int i);
    logic found;
    if (aligned_valid[i]) begin
      if (tracking[i]) begin
        if (word_matches(i, expected_time[i])) begin
          checked_words[i]++;
        end else begin
          if (!disturbed[i]) fault(i, "aligned word out of step");
          tracking[i] = 1'b0;
        end
        expected_time[i] += 2;
      end else begin
        // The data bytes repeat every 256 symbol times, so the search takes
        // the shortest delay that fits
        found = 1'b0;
        for (int n = received; n >= received - 300 && !found; n--) begin
          if (word_matches(i, n)) begin
            found = 1'b1;
            tracking[i] = 1'b1;
            expected_time[i] = n + 2;
            checked_words[i]++;
          end
        end
        if (!found && !disturbed[i]) fault(i, "aligned word fits no symbol time");
      end
      if (!last_valid[i]) begin
        aligned_rise[i] = cycle;
        check_rise(i);
      end
    end else begin
      tracking[i] = 1'b0;
      disturbed[i] = 1'b0;
      if (steady[i]) fault(i, "alignment dropped");
    end
    if (steady[i] && !deskew_lock[i]) fault(i, "lock dropped");
    if (deskew_lock[i] && !aligned_valid[i]) fault(i, "lock without aligned data");
    if (deskew_lock[i] && !last_lock[i] && cycle - aligned_rise[i] < LINE / 2 - 2) fault(i, "lock after one line");

    // Lock on the line after the realigning one
    if (lock_deadline[i] >= 0) begin
      if (deskew_lock[i]) begin
        lock_deadline[i] = -1;
      end else if (cycle >= lock_deadline[i]) begin
        fault(i, "no lock one line after a realignment on a corrupted marker");
        lock_deadline[i] = -1;
      end
    end
    last_word[i] = lanes_out[i];
    last_valid[i] = aligned_valid[i];
    last_lock[i] = deskew_lock[i];
  endtask

  // Drive the skewed lanes, check the outputs
  always @(negedge clk) begin
    logic [8:0] symbol;
    int symbol_time;
    if (rst_n) begin
      for (int i = 0; i < INSTANCES; i++) check(i);
    end
    for (int i = 0; i < INSTANCES; i++) begin
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 2; s++) begin
          symbol_time = received + s - offset[i][l];
          symbol = transmitted(l, symbol_time);
          if (l == corrupt_lane && symbol_time == corrupt_time[i]) symbol = 9'h0AA;
          lanes_in[i][18*l + 9*s +: 9] = symbol;
        end
      end
    end
    received += 2;
    cycle++;
  end

  function automatic logic pure_shift(input int i, input int next [4]);
    for (int l = 1; l < 4; l++) begin
      if (next[l] - offset[i][l] != next[0] - offset[i][0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Corrupt the BS on the chosen lane of a line whose next line has its
  // markers in the slot that gives the rarer of the two cases open to the
  // kept alignment
  task automatic aim_corruption(input int i);
    int kept;
    int slot_wanted;
    int first;
    int line;
    kept = (kept_slot[i] < 0) ? 0 : kept_slot[i];
    slot_wanted = (cases[i][2 - 2 * kept] <= cases[i][1]) ? 1 - kept : kept;
    first = (received - offset[i][corrupt_lane] + LINE - 1) / LINE;
    line = first;
    while (line < first + 4 && (line % 4 == 3 || ((line + 1) * LINE + highest(offset[i])) % 2 != slot_wanted)) line++;
    if (line == first + 4) line = (first % 4 == 3) ? first + 1 : first;
    corrupt_time[i] = line * LINE;
    realign_time[i] = (line + 1) * LINE;
  endtask

  // Scenarios: offset sets, then single corrupted markers
  task automatic next_scenario(input int scenario);
    int most;
    int next [4];
    int latest;
    for (int i = 0; i < INSTANCES; i++) begin
      most = 2 * DEPTHS[i] - 4;
      case (scenario)
        0: next = '{0, most, 1, most - 1};
        1: next = '{most, 0, most - 1, 3};
        2: next = '{0, 0, 0, 0};
        3: next = '{most, most, most - 1, most};
        4: next = '{1, 3, 5, most};
        5: next = '{most - 1, 2, most, 0};
        default: begin
          do begin
            for (int l = 0; l < 4; l++) next[l] = $urandom_range(most);

            // Placed between lines k and k + 1, the offsets drop the
            // alignment on line k + 1 and set it on line k + 2. Slot 0 is
            // aimed for first, then slot 1.
            latest = highest(next);
            if (kind(scenario) == PLACED_SKEW && ((received / LINE + 2) * LINE + latest) % 2 != (scenario / 3) % 2) begin
              for (int l = 0; l < 4; l++) begin
                if (next[l] == latest) next[l] = (latest > 0) ? latest - 1 : 1;
              end
            end
          end while (pure_shift(i, next));
        end
      endcase
      if (kind(scenario) == CORRUPT) begin
        corrupt_lane = (scenario / 4) % 4;
        aim_corruption(i);
      end else begin
        for (int l = 0; l < 4; l++) offset[i][l] = next[l];
        realign_time[i] = -1;
      end
      if (scenario > 0) disturbed[i] = 1'b1;
      steady[i] = 1'b0;
    end
  endtask

  initial begin
    logic settled;
    errors = 0;
    received = 0;
    cycle = 0;
    corrupt_lane = 0;
    for (int i = 0; i < INSTANCES; i++) begin
      for (int l = 0; l < 4; l++) offset[i][l] = 0;
      for (int c = 0; c < 3; c++) cases[i][c] = 0;
      corrupt_time[i] = -1;
      last_word[i] = '0;
      rise_marker[i] = -1;
      rise_phase[i] = 0;
      kept_slot[i] = -1;
      kept_phase[i] = 0;
      realign_time[i] = -1;
      lock_deadline[i] = -1;
      disturbed[i] = 1'b0;
      steady[i] = 1'b0;
      tracking[i] = 1'b0;
      expected_time[i] = 0;
      checked_words[i] = 0;
      aligned_rise[i] = 0;
      last_valid[i] = 1'b0;
      last_lock[i] = 1'b0;
    end
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      @(posedge clk);

      // No marker in flight on any lane, old offsets or new
      if (kind(scenario) == PLACED_SKEW) begin
        while (received % LINE < 30 || received % LINE > 58) @(posedge clk);
      end
      next_scenario(scenario);

      // Lost and locked again within a few lines
      for (int c = 0; c < 7 * LINE / 2; c++) begin
        @(posedge clk);
        settled = 1'b1;
        for (int i = 0; i < INSTANCES; i++) settled &= !disturbed[i] && deskew_lock[i];
        if (settled) break;
      end
      for (int i = 0; i < INSTANCES; i++) begin
        if (disturbed[i]) fault(i, $sformatf("scenario %0d: alignment not dropped", scenario));
        if (!deskew_lock[i]) fault(i, $sformatf("scenario %0d: no lock", scenario));
        steady[i] = 1'b1;
        if (kind(scenario) != CORRUPT) begin
          kept_slot[i] = (rise_marker[i] < 0) ? -1 : (rise_marker[i] + highest(offset[i])) % 2;
          kept_phase[i] = rise_phase[i];
        end
      end
      repeat (6 * LINE / 2) @(posedge clk);
    end

    for (int i = 0; i < INSTANCES; i++) begin
      $display("depth %0d: %0d aligned words checked", DEPTHS[i], checked_words[i]);
      if (checked_words[i] < SCENARIOS * 3 * LINE / 2) fault(i, "too few words checked");
      $display("depth %0d: realignments with the kept alignment one symbol sooner %0d, same %0d, one symbol later %0d",
               DEPTHS[i], cases[i][0], cases[i][1], cases[i][2]);
      if (cases[i][0] == 0 || cases[i][1] == 0 || cases[i][2] == 0) fault(i, "a realignment case never met");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $error("lane_deskew bench failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL (watchdog)");
    $error("lane_deskew bench timed out");
    $finish;
  end

endmodule

`default_nettype wire
