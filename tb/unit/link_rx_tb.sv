`timescale 1ns / 1ps
`default_nettype none

module link_rx_tb;

  parameter int DESKEW_DEPTH = 8;

  localparam realtime PERIOD = 12.345ns;

  localparam logic [7:0] CODE_BS = 8'hBC;
  localparam logic [7:0] CODE_BE = 8'hFB;
  localparam logic [7:0] CODE_SR = 8'h1C;
  localparam logic [7:0] CODE_FS = 8'hFE;
  localparam logic [7:0] CODE_FE = 8'hF7;
  localparam logic [7:0] CODE_SS = 8'h5C;
  localparam logic [7:0] CODE_SE = 8'hFD;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] symbols = '0;
  logic        descramble_enable = 1'b1;
  logic        counter_clear = 1'b0;
  logic        pair_valid;
  logic [49:0] pair_data;
  logic [3:0]  lane_symbol_lock;
  logic        deskew_lock;
  logic        scrambler_sync;
  logic        video_present;
  logic [63:0] code_errors;
  logic [63:0] disparity_errors;
  logic [15:0] msa_htotal;
  logic [15:0] msa_vtotal;
  logic [15:0] msa_hwidth;
  logic [15:0] msa_vheight;
  logic [15:0] frame_count;

  always #(PERIOD / 2) clk = ~clk;

  link_rx #(
    .DESKEW_DEPTH(DESKEW_DEPTH)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .symbols          (symbols),
    .descramble_enable(descramble_enable),
    .counter_clear    (counter_clear),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .lane_symbol_lock (lane_symbol_lock),
    .deskew_lock      (deskew_lock),
    .scrambler_sync   (scrambler_sync),
    .video_present    (video_present),
    .code_errors      (code_errors),
    .disparity_errors (disparity_errors),
    .msa_htotal       (msa_htotal),
    .msa_vtotal       (msa_vtotal),
    .msa_hwidth       (msa_hwidth),
    .msa_vheight      (msa_vheight),
    .frame_count      (frame_count)
  );

  // 8b/10b tables, RD- forms, a or f in the top bit
  function automatic logic [5:0] six_minus(input logic [4:0] x);
    logic [5:0] table_six[32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return table_six[x];
  endfunction

  function automatic logic [3:0] four_minus(input logic [2:0] y);
    logic [3:0] table_four[8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    return table_four[y];
  endfunction

  function automatic logic [9:0] control_minus(input logic [7:0] code);
    case (code)
      CODE_BS: return 10'b001111_1010;
      CODE_BE: return 10'b110110_1000;
      CODE_SR: return 10'b001111_0100;
      CODE_FS: return 10'b011110_1000;
      CODE_FE: return 10'b111010_1000;
      CODE_SS: return 10'b001111_0101;
      default: return 10'b101110_1000;
    endcase
  endfunction

  // Wire order, bit 0 = a
  function automatic logic [9:0] wire_order(input logic [9:0] letters);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) begin
      result[i] = letters[9 - i];
    end
    return result;
  endfunction

  // Encode one symbol; rd is 1 for positive running disparity
  function automatic logic [9:0] encode(input logic [8:0] symbol, inout bit rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] letters;
    bit         rd_six;
    bit         alternate;
    logic [4:0] x;
    logic [2:0] y;
    if (symbol[8]) begin
      letters = control_minus(symbol[7:0]);
      if (rd) begin
        letters = ~letters;
      end
      if ($countones(letters) != 5) begin
        rd = !rd;
      end
      return wire_order(letters);
    end
    x = symbol[4:0];
    y = symbol[7:5];
    six = six_minus(x);
    rd_six = rd;
    if ($countones(six) != 3) begin
      rd_six = !rd;
    end
    if (rd && ($countones(six) != 3 || x == 5'd7)) begin
      six = ~six;
    end
    alternate = y == 3'd7 && ((!rd_six && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                              || (rd_six && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
    four = alternate ? 4'b0111 : four_minus(y);
    rd = rd_six;
    if ($countones(four) != 2) begin
      rd = !rd_six;
    end
    if (rd_six && ($countones(four) != 2 || y == 3'd3)) begin
      four = ~four;
    end
    return wire_order({six, four});
  endfunction

  // Scrambler, as the specification's model computes it
  function automatic logic [8:0] scramble(input logic [8:0] symbol, inout logic [15:0] lfsr);
    logic [7:0] result;
    bit         bit_out;
    if (symbol[8] && symbol[7:0] == CODE_SR) begin
      lfsr = 16'hFFFF;
      return symbol;
    end
    for (int i = 0; i < 8; i++) begin
      bit_out = lfsr[15];
      result[i] = symbol[i] ^ bit_out;
      lfsr = {lfsr[14:0], 1'b0};
      if (bit_out) begin
        lfsr = lfsr ^ 16'h0039;
      end
    end
    return symbol[8] ? symbol : {1'b0, result};
  endfunction

  // Source state
  logic [8:0]  lane_queue[4][$];
  logic [15:0] lane_lfsr[4];
  bit          lane_rd[4];
  bit [1:0]    inject_code[4];
  bit [1:0]    inject_disparity[4];
  bit          clear_request;
  logic [49:0] expected[$];
  int          errors;
  int          pairs_checked;
  int          cycle_number;
  int          skew[4];
  bit          model_locked;
  bit          model_vblank;
  int          model_frames;

  task automatic put_control(input logic [7:0] code);
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].push_back({1'b1, code});
    end
  endtask

  task automatic put_data(input logic [31:0] bytes);
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].push_back({1'b0, bytes[8 * l +: 8]});
    end
  endtask

  task automatic put_header(input bit use_sr, input bit vblank);
    put_control(use_sr ? CODE_SR : CODE_BS);
    if (use_sr) begin
      model_locked = 1'b1;
    end
    put_data({4{7'd0, vblank}});
    put_data($urandom);
    put_data($urandom);
  endtask

  task automatic put_blanking_line(input bit use_sr, input int dummy);
    put_header(use_sr, 1'b1);
    if (model_locked) begin
      model_vblank = 1'b1;
    end
    for (int i = 0; i < dummy; i++) begin
      put_data(32'd0);
    end
  endtask

  task automatic put_msa_line(input logic [15:0] htotal, input logic [15:0] vtotal,
                              input logic [15:0] hwidth, input logic [15:0] vheight);
    put_blanking_line(1'b0, 0);
    put_control(CODE_SS);
    put_control(CODE_SS);
    put_data({8'h00, 8'h00, 8'h00, 8'h00});
    put_data({8'h01, 8'h11, 8'h11, 8'h11});
    put_data({8'h02, 8'h22, 8'h22, 8'h22});
    put_data({8'h03, hwidth[15:8], vtotal[15:8], htotal[15:8]});
    put_data({8'h04, hwidth[7:0], vtotal[7:0], htotal[7:0]});
    put_data({8'h00, vheight[15:8], 8'h55, 8'h55});
    put_data({8'h00, vheight[7:0], 8'h66, 8'h66});
    put_data({8'h00, 8'h00, 8'h77, 8'h77});
    put_data({8'h00, 8'h00, 8'h88, 8'h88});
    put_control(CODE_SE);
    for (int i = 0; i < 17; i++) begin
      put_data(32'd0);
    end
  endtask

  task automatic put_active_line(input int width, input int data_symbols, input bit tail_fill);
    logic [23:0] pixel[];
    int          unit;
    bit          frame_start;

    put_header(1'b0, 1'b0);
    frame_start = model_locked && model_vblank;
    if (frame_start) begin
      model_frames++;
    end
    if (model_locked) begin
      model_vblank = 1'b0;
    end
    for (int i = 0; i < 15; i++) begin
      put_data(32'd0);
    end
    put_control(CODE_BE);

    pixel = new[width];
    foreach (pixel[n]) begin
      pixel[n] = 24'($urandom);
    end
    unit = 0;
    for (int i = 0; i < 3 * width / 4; i++) begin
      logic [31:0] bytes;
      for (int l = 0; l < 4; l++) begin
        bytes[8 * l +: 8] = pixel[4 * (i / 3) + l][8 * (2 - i % 3) +: 8];
      end
      put_data(bytes);
      unit++;
      if (unit == data_symbols && i != 3 * width / 4 - 1) begin
        put_control(CODE_FS);
        for (int f = 0; f < 62 - data_symbols; f++) begin
          put_data($urandom);
        end
        put_control(CODE_FE);
        unit = 0;
      end
    end
    if (tail_fill) begin
      put_control(CODE_FS);
      for (int f = 0; f < 62 - unit; f++) begin
        put_data($urandom);
      end
      put_control(CODE_FE);
    end

    if (model_locked) begin
      for (int g = 0; g < width / 4; g++) begin
        expected.push_back({frame_start && g == 0, g == 0, pixel[4 * g + 1], pixel[4 * g]});
        expected.push_back({2'b00, pixel[4 * g + 3], pixel[4 * g + 2]});
      end
    end
  endtask

  task automatic put_frame(input int lines, input int width, input int data_symbols);
    put_blanking_line(1'b0, 40);
    put_blanking_line(1'b0, 40);
    for (int i = 0; i < lines; i++) begin
      put_active_line(width, data_symbols, i % 2 == 1);
    end
  endtask

  // One link cycle: two symbols a lane, with any injected faults. The first
  // call releases the reset, so no undriven word reaches the decoders.
  task automatic cycle();
    @(negedge clk);
    rst_n = 1'b1;
    counter_clear = clear_request;
    clear_request = 1'b0;
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 2; s++) begin
        logic [8:0] symbol;
        logic [9:0] code;
        symbol = lane_queue[l].size() != 0 ? lane_queue[l].pop_front() : 9'h000;
        symbol = scramble(symbol, lane_lfsr[l]);
        if (inject_code[l][s]) begin
          code = 10'b0000000000;
          lane_rd[l] = 1'b0;
        end else if (inject_disparity[l][s]) begin
          bit wrong;
          wrong = !lane_rd[l];
          code = encode(9'h000, wrong);
          lane_rd[l] = wrong;
        end else begin
          code = encode(symbol, lane_rd[l]);
        end
        symbols[20 * l + 10 * s +: 10] = code;
      end
      inject_code[l] = 2'b00;
      inject_disparity[l] = 2'b00;
    end
    cycle_number++;
  endtask

  // Lanes differ in queue length by their skew, so the shortest sets the
  // end, and idle cycles append blanking data to every lane alike
  task automatic run_until_empty();
    int shortest;
    do begin
      shortest = lane_queue[0].size();
      for (int l = 1; l < 4; l++) begin
        shortest = lane_queue[l].size() < shortest ? lane_queue[l].size() : shortest;
      end
      if (shortest >= 2) begin
        cycle();
      end
    end while (shortest >= 2);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < 2 * cycles; i++) begin
      put_data(32'd0);
    end
    run_until_empty();
  endtask

  task automatic expect_value(input string what, input int value, input int wanted);
    if (value != wanted) begin
      $display("ERROR %s: %0d, expected %0d", what, value, wanted);
      errors++;
    end
  endtask

  // Pair checker
  always @(posedge clk) begin
    if (rst_n && pair_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR %t: unexpected pair %h", $realtime, pair_data);
        errors++;
      end else begin
        logic [49:0] want;
        want = expected.pop_front();
        if (pair_data !== want) begin
          $display("ERROR %t: pair %h, expected %h", $realtime, pair_data, want);
          errors++;
        end
        pairs_checked++;
      end
    end
  end

  initial begin
    #(2ms);
    $display("UNIT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    int lock_fall;
    int lock_rise;

    errors = 0;
    pairs_checked = 0;
    cycle_number = 0;
    for (int l = 0; l < 4; l++) begin
      lane_lfsr[l] = 16'hFFFF;
      lane_rd[l] = 1'b0;
      skew[l] = $urandom_range(2 * DESKEW_DEPTH - 4);
    end
    skew[$urandom_range(3)] = 2 * DESKEW_DEPTH - 4;
    skew[$urandom_range(3)] = 0;
    $display("lane skews %0d %0d %0d %0d", skew[0], skew[1], skew[2], skew[3]);

    // Skew the lanes by leading symbols
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < skew[l]; i++) begin
        lane_queue[l].push_back(9'h000);
      end
    end

    // Deskew and scrambler lock, MSA, two frames
    for (int i = 0; i < 3; i++) begin
      put_blanking_line(1'b0, 30);
    end
    put_blanking_line(1'b1, 30);
    put_msa_line(16'd1040, 16'd1235, 16'd1920, 16'd1200);
    put_frame(4, 64, 46);
    put_frame(3, 96, 62);
    put_blanking_line(1'b0, 60);

    repeat (2) @(negedge clk);
    repeat (30) cycle();
    expect_value("scrambler_sync before SR", scrambler_sync, 0);
    expect_value("video_present before SR", video_present, 0);
    run_until_empty();
    idle(40);

    expect_value("lane_symbol_lock", lane_symbol_lock, 4'hF);
    expect_value("deskew_lock", deskew_lock, 1);
    expect_value("scrambler_sync", scrambler_sync, 1);
    expect_value("video_present", video_present, 1);
    expect_value("frame_count", frame_count, model_frames);
    expect_value("msa_htotal", msa_htotal, 1040);
    expect_value("msa_vtotal", msa_vtotal, 1235);
    expect_value("msa_hwidth", msa_hwidth, 1920);
    expect_value("msa_vheight", msa_vheight, 1200);
    expect_value("pairs left", expected.size(), 0);
    expect_value("code errors", int'(|code_errors), 0);
    expect_value("disparity errors", int'(|disparity_errors), 0);

    // Faults go into blanking data, so the stream itself carries on
    put_blanking_line(1'b0, 80000);
    repeat (20) cycle();

    // Two code errors a cycle on lane 2
    for (int i = 0; i < 3; i++) begin
      inject_code[2] = 2'b11;
      cycle();
    end
    repeat (10) cycle();
    expect_value("lane 2 code errors", code_errors[47:32], 6);
    expect_value("lane 2 disparity errors", disparity_errors[47:32], 0);
    expect_value("lane 2 lock", lane_symbol_lock[2], 1);

    // Clear in the middle of a run of errors on lane 1 leaves one
    for (int i = 0; i < 10; i++) begin
      inject_code[1] = 2'b01;
      clear_request = i == 5;
      cycle();
      if (i == 6) begin
        expect_value("lane 1 after clear", code_errors[31:16], 1);
        expect_value("lane 2 after clear", code_errors[47:32], 0);
      end
    end
    repeat (10) cycle();
    if (code_errors[31:16] < 2 || code_errors[31:16] > 7) begin
      $display("ERROR lane 1 code errors after clear %0d", code_errors[31:16]);
      errors++;
    end

    // Disparity errors on lane 3, code errors none
    for (int i = 0; i < 3; i++) begin
      inject_disparity[3] = 2'b10;
      cycle();
      repeat (3) cycle();
    end
    repeat (10) cycle();
    expect_value("lane 3 disparity errors", disparity_errors[63:48], 3);
    expect_value("lane 3 code errors", code_errors[63:48], 0);
    expect_value("lane 0 disparity errors", disparity_errors[15:0], 0);

    // Three error cycles keep lock, four lose it, 32 clean cycles regain it
    for (int i = 0; i < 3; i++) begin
      inject_code[0] = 2'b01;
      cycle();
    end
    lock_fall = -1;
    lock_rise = -1;
    repeat (40) begin
      cycle();
      if (!lane_symbol_lock[0]) begin
        $display("ERROR lane 0 lock lost after three error cycles");
        errors++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      inject_code[0] = 2'b10;
      cycle();
    end
    repeat (50) begin
      cycle();
      if (!lane_symbol_lock[0] && lock_fall < 0) begin
        lock_fall = cycle_number;
      end
      if (lane_symbol_lock[0] && lock_fall >= 0 && lock_rise < 0) begin
        lock_rise = cycle_number;
      end
    end
    expect_value("lock regained after", lock_rise - lock_fall, 32);
    expect_value("lock of other lanes", lane_symbol_lock[3:1], 3'b111);

    // Saturation
    expect_value("lane 0 code errors", code_errors[15:0], 7);
    for (int i = 0; i < 32768; i++) begin
      inject_code[0] = 2'b11;
      cycle();
    end
    repeat (10) cycle();
    expect_value("lane 0 saturated", code_errors[15:0], 16'hFFFF);
    expect_value("lane 0 lock while saturating", lane_symbol_lock[0], 0);
    expect_value("deskew lock through faults", deskew_lock, 1);
    clear_request = 1'b1;
    cycle();
    cycle();
    cycle();
    expect_value("code errors cleared", int'(|code_errors), 0);
    expect_value("disparity errors cleared", int'(|disparity_errors), 0);
    while (lane_queue[0].size() > 400) begin
      cycle();
    end

    // Stream carries on after the faults
    put_blanking_line(1'b1, 30);
    put_frame(2, 32, 20);
    put_blanking_line(1'b0, 60);
    run_until_empty();
    idle(40);
    expect_value("lane_symbol_lock at end", lane_symbol_lock, 4'hF);
    expect_value("frame_count at end", frame_count, model_frames);
    expect_value("pairs left at end", expected.size(), 0);
    expect_value("code errors at end", int'(|code_errors), 0);

    $display("pairs checked %0d, frames %0d", pairs_checked, frame_count);
    if (errors == 0 && pairs_checked > 200) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $error("unit failed");
    end
    $finish;
  end

endmodule

`default_nettype wire
