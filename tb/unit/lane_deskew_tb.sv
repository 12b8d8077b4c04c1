`default_nettype none

// Unit bench for lane_deskew at depths 6, 8 and 16

module lane_deskew_tb;

  localparam int INSTANCES = 3;
  localparam int DEPTHS [INSTANCES] = '{6, 8, 16};
  localparam int LINE = 61;
  localparam int SCENARIOS = 20;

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
  logic corrupt_armed [INSTANCES];
  int   corrupt_lane;
  logic disturbed [INSTANCES];
  logic steady [INSTANCES];
  logic tracking [INSTANCES];
  int   expected_time [INSTANCES];
  int   checked_words [INSTANCES];
  int   aligned_rise [INSTANCES];
  logic last_valid [INSTANCES];
  logic last_lock [INSTANCES];
  int   errors;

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
      if (!last_valid[i]) aligned_rise[i] = cycle;
    end else begin
      tracking[i] = 1'b0;
      disturbed[i] = 1'b0;
      if (steady[i]) fault(i, "alignment dropped");
    end
    if (steady[i] && !deskew_lock[i]) fault(i, "lock dropped");
    if (deskew_lock[i] && !aligned_valid[i]) fault(i, "lock without aligned data");
    if (deskew_lock[i] && !last_lock[i] && cycle - aligned_rise[i] < LINE / 2 - 2) fault(i, "lock after one line");
    last_valid[i] = aligned_valid[i];
    last_lock[i] = deskew_lock[i];
  endtask

  // Drive the skewed lanes, check the outputs
  always @(negedge clk) begin
    logic [8:0] symbol;
    if (rst_n) begin
      for (int i = 0; i < INSTANCES; i++) check(i);
    end
    for (int i = 0; i < INSTANCES; i++) begin
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 2; s++) begin
          symbol = transmitted(l, received + s - offset[i][l]);
          if (corrupt_armed[i] && l == corrupt_lane && symbol[8] && symbol[7:0] == 8'hBC) begin
            symbol = 9'h0AA;
            corrupt_armed[i] = 1'b0;
          end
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

  // Scenarios: offset sets, then single corrupted markers
  task automatic next_scenario(input int scenario);
    int most;
    int next [4];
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
          end while (pure_shift(i, next));
        end
      endcase
      if (scenario % 4 == 2 && scenario > 2) begin
        corrupt_armed[i] = 1'b1;
        corrupt_lane = (scenario / 4) % 4;
      end else begin
        for (int l = 0; l < 4; l++) offset[i][l] = next[l];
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
      corrupt_armed[i] = 1'b0;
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
      end
      repeat (6 * LINE / 2) @(posedge clk);
    end

    for (int i = 0; i < INSTANCES; i++) begin
      $display("depth %0d: %0d aligned words checked", DEPTHS[i], checked_words[i]);
      if (checked_words[i] < SCENARIOS * 3 * LINE / 2) fault(i, "too few words checked");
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
