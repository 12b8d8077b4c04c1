`timescale 1ns / 1ps
`default_nettype none

module stream_unpacker_msa_tb;

  localparam realtime PERIOD = 12.345ns;

  localparam logic [7:0] CODE_BS = 8'hBC;
  localparam logic [7:0] CODE_SR = 8'h1C;
  localparam logic [7:0] CODE_SS = 8'h5C;
  localparam logic [7:0] CODE_SE = 8'hFD;

  // Two modes whose fields differ in both bytes, {Htotal, Vtotal, Hwidth, Vheight}
  localparam logic [63:0] MODE_X = {16'd2080, 16'd1235, 16'd1920, 16'd1200};
  localparam logic [63:0] MODE_Y = {16'd1600, 16'd926, 16'd1440, 16'd900};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        descramble_enable = 1'b1;
  logic [71:0] lanes = '0;
  logic        lanes_valid = 1'b1;
  logic        pair_valid;
  logic [49:0] pair_data;
  logic        video_present;
  logic [15:0] msa_htotal;
  logic [15:0] msa_vtotal;
  logic [15:0] msa_hwidth;
  logic [15:0] msa_vheight;
  logic [15:0] frame_count;

  always #(PERIOD / 2) clk = ~clk;

  stream_unpacker dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .descramble_enable(descramble_enable),
    .lanes            (lanes),
    .lanes_valid      (lanes_valid),
`ifndef UNPACKER_1_1_1
    .sync_lost        (1'b0),
`endif
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .video_present    (video_present),
    .msa_htotal       (msa_htotal),
    .msa_vtotal       (msa_vtotal),
    .msa_hwidth       (msa_hwidth),
    .msa_vheight      (msa_vheight),
    .frame_count      (frame_count)
  );

  function automatic logic [63:0] fields();
    return {msa_htotal, msa_vtotal, msa_hwidth, msa_vheight};
  endfunction

  function automatic string field_name(input int field);
    case (field)
      3: return "msa_htotal";
      2: return "msa_vtotal";
      1: return "msa_hwidth";
      default: return "msa_vheight";
    endcase
  endfunction

  // Source queue, one {k, byte} symbol an entry
  logic [8:0]  lane_queue[4][$];
  int          sent;

  // MSAs queued, with the symbol index of each one's first SS
  logic [63:0] msa_queue[$];
  int          msa_start[$];

  // MSA on the link: its values, the fields before it and the fields changed
  bit          msa_open;
  logic [63:0] msa_target;
  logic [63:0] msa_before;
  bit   [3:0]  msa_changed;
  logic [63:0] last_fields;

  int          torn;
  int          repeated;
  int          apart;
  int          stray;
  int          missing;
  int          msa_count;

  function automatic int violations();
    return torn + repeated + apart + stray + missing;
  endfunction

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

  function automatic int next_index();
    return sent + lane_queue[0].size();
  endfunction

  // Blanking line with an MSA, its line start (and so its first SS) in the
  // given slot. The previous line's blanking gets one more dummy to get there.
  task automatic put_msa_line(input bit use_sr, input int slot, input logic [63:0] values);
    logic [7:0] symbol[4][9];

    if (next_index() % 2 != slot) begin
      put_data(32'd0);
    end
    put_control(use_sr ? CODE_SR : CODE_BS);
    put_data({4{8'h01}});
    put_data({4{8'h5A}});
    put_data({4{8'h00}});

    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 9; i++) begin
        symbol[l][i] = 8'($urandom);
      end
    end
    symbol[0][3] = values[63:56];
    symbol[0][4] = values[55:48];
    symbol[1][3] = values[47:40];
    symbol[1][4] = values[39:32];
    symbol[2][3] = values[31:24];
    symbol[2][4] = values[23:16];
    symbol[2][5] = values[15:8];
    symbol[2][6] = values[7:0];
    msa_queue.push_back(values);
    msa_start.push_back(next_index());
    put_control(CODE_SS);
    put_control(CODE_SS);
    for (int i = 0; i < 9; i++) begin
      put_data({symbol[3][i], symbol[2][i], symbol[1][i], symbol[0][i]});
    end
    put_control(CODE_SE);
    for (int i = 0; i < 24; i++) begin
      put_data(32'd0);
    end
  endtask

  // Closes the MSA on the link: every field it changes must hold its new value
  function automatic void close_msa();
    if (!msa_open) begin
      return;
    end
    for (int f = 0; f < 4; f++) begin
      if (msa_target[16 * f +: 16] != msa_before[16 * f +: 16]
          && (!msa_changed[f] || fields()[16 * f +: 16] != msa_target[16 * f +: 16])) begin
        $display("ERROR %t: %s %h after the MSA, expected %h", $realtime, field_name(f),
                 fields()[16 * f +: 16], msa_target[16 * f +: 16]);
        missing++;
      end
    end
    msa_open = 1'b0;
  endfunction

  function automatic void open_msa();
    close_msa();
    msa_target = msa_queue.pop_front();
    void'(msa_start.pop_front());
    msa_before = fields();
    msa_changed = 4'b0000;
    msa_open = 1'b1;
    msa_count++;
  endfunction

  // Two symbols a cycle, idle blanking data once the queues run dry
  task automatic feed_all();
    while (lane_queue[0].size() != 0) begin
      @(negedge clk);
      for (int l = 0; l < 4; l++) begin
        logic [8:0] first;
        logic [8:0] second;
        first = lane_queue[l].pop_front();
        second = lane_queue[l].size() != 0 ? lane_queue[l].pop_front() : 9'h000;
        lanes[18 * l +: 18] = {second, first};
      end
      if (msa_start.size() != 0 && msa_start[0] < sent + 2) begin
        open_msa();
      end
      sent += 2;
    end
    @(negedge clk);
    lanes = '0;
    repeat (24) @(negedge clk);
    close_msa();
  endtask

  task automatic restart();
    close_msa();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // Field monitor, just after every edge
  always @(posedge clk) begin
    logic [63:0] now;
    bit   [3:0]  changes;
    bit   [3:0]  expected;

    #1ns;
    now = fields();
    for (int f = 0; f < 4; f++) begin
      changes[f] = now[16 * f +: 16] != last_fields[16 * f +: 16];
      expected[f] = msa_target[16 * f +: 16] != msa_before[16 * f +: 16];
    end
    if (rst_n && changes != 4'b0000) begin
      if (!msa_open) begin
        $display("ERROR %t: MSA fields change outside an MSA, %h to %h", $realtime, last_fields, now);
        stray++;
      end else begin
        for (int f = 0; f < 4; f++) begin
          if (!changes[f]) begin
            continue;
          end
          if (msa_changed[f]) begin
            $display("ERROR %t: %s changes a second time in one MSA, %h to %h", $realtime, field_name(f),
                     last_fields[16 * f +: 16], now[16 * f +: 16]);
            repeated++;
          end
          if (now[16 * f +: 16] != msa_target[16 * f +: 16]) begin
            $display("ERROR %t: %s %h, neither the old %h nor the new %h", $realtime, field_name(f),
                     now[16 * f +: 16], msa_before[16 * f +: 16], msa_target[16 * f +: 16]);
            torn++;
          end
        end
        if (changes != expected) begin
          $display("ERROR %t: fields changed %b in this link cycle, the MSA changes %b", $realtime, changes,
                   expected);
          apart++;
        end
        msa_changed |= changes;
      end
    end
    last_fields = now;
  end

  initial begin
    #(200us);
    $display("UNIT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  task automatic run_case(input string what, input bit after_reset, input int slot, input logic [63:0] values);
    int earlier = violations();
    string slots = slot != 0 ? "1 and 0 (split)" : "0 and 1";
    if (after_reset) begin
      restart();
    end
    put_msa_line(after_reset, slot, values);
    feed_all();
    $display("%-34s SS SS in slots %s: %0d violations", what, slots, violations() - earlier);
  endtask

  initial begin
    sent = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_case("restart, fields from 0 to mode X", 1'b1, 0, MODE_X);
    run_case("same MSA again", 1'b0, 1, MODE_X);
    run_case("mode change X to Y", 1'b0, 0, MODE_Y);
    run_case("mode change Y to X", 1'b0, 1, MODE_X);
    run_case("mode change X to Y", 1'b0, 1, MODE_Y);
    run_case("mode change Y to X", 1'b0, 0, MODE_X);
    run_case("same MSA again", 1'b0, 0, MODE_X);
    run_case("restart, fields from 0 to mode Y", 1'b1, 1, MODE_Y);
    run_case("restart, fields from 0 to mode Y", 1'b1, 0, MODE_Y);
    run_case("restart, fields from 0 to mode X", 1'b1, 1, MODE_X);

    $display("MSAs %0d: %0d torn field values, %0d second changes, %0d cycles with only some fields changed, %0d stray changes, %0d fields not loaded",
             msa_count, torn, repeated, apart, stray, missing);
    if (violations() == 0 && msa_count == 10) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d violations", violations());
      $error("unit failed");
    end
    $finish;
  end

endmodule

`default_nettype wire
