`timescale 1ns / 1ps
`default_nettype none

module stream_unpacker_tb;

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
  logic        descramble_enable = 1'b1;
  logic [71:0] lanes = '0;
  logic        lanes_valid = 1'b0;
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
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .video_present    (video_present),
    .msa_htotal       (msa_htotal),
    .msa_vtotal       (msa_vtotal),
    .msa_hwidth       (msa_hwidth),
    .msa_vheight      (msa_vheight),
    .frame_count      (frame_count)
  );

  // Source queues, one {k, byte} symbol an entry
  logic [8:0]  lane_queue[4][$];
  int          gap_position[$];
  int          gap_drop[$];
  int          sent;
  logic [49:0] expected[$];
  int          errors;
  int          pairs_checked;

  // Bench view of the stream state
  bit          model_locked;
  bit          model_vblank;
  int          model_frames;
  bit          model_frame_seen;
  bit          model_no_video;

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

  function automatic logic [31:0] same_bytes(input logic [7:0] value);
    return {4{value}};
  endfunction

  function automatic bit parsed();
    return model_locked || !descramble_enable;
  endfunction

  // Line start, VB-ID, Mvid and Maud
  task automatic put_header(input bit use_sr, input bit vblank, input bit no_video);
    if (use_sr) begin
      put_control(CODE_SR);
      model_locked = 1'b1;
    end else begin
      put_control(CODE_BS);
    end
    put_data(same_bytes({4'b0000, no_video, 2'b00, vblank}));
    put_data(same_bytes(8'($urandom)));
    put_data(same_bytes(8'($urandom)));
  endtask

  task automatic put_msa(input logic [15:0] htotal, input logic [15:0] vtotal,
                         input logic [15:0] hwidth, input logic [15:0] vheight);
    logic [7:0] symbol[4][9];
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 9; i++) begin
        symbol[l][i] = 8'($urandom);
      end
    end
    symbol[0][3] = htotal[15:8];
    symbol[0][4] = htotal[7:0];
    symbol[1][3] = vtotal[15:8];
    symbol[1][4] = vtotal[7:0];
    symbol[2][3] = hwidth[15:8];
    symbol[2][4] = hwidth[7:0];
    symbol[2][5] = vheight[15:8];
    symbol[2][6] = vheight[7:0];
    put_control(CODE_SS);
    put_control(CODE_SS);
    for (int i = 0; i < 9; i++) begin
      put_data({symbol[3][i], symbol[2][i], symbol[1][i], symbol[0][i]});
    end
    put_control(CODE_SE);
  endtask

  task automatic put_blanking_line(input bit use_sr, input bit no_video, input bit with_msa,
                                   input int dummy);
    put_header(use_sr, 1'b1, no_video);
    if (parsed()) begin
      model_vblank = 1'b1;
      model_no_video = no_video;
    end
    if (with_msa) begin
      put_msa(16'($urandom), 16'($urandom), 16'($urandom), 16'($urandom));
    end
    for (int i = 0; i < dummy; i++) begin
      put_data(32'd0);
    end
  endtask

  // Active line of width pixels in transfer units of data_symbols. A cut
  // group >= 0 drops the valid input right after that many pixel groups.
  task automatic put_active_line(input bit use_sr, input int width, input int data_symbols,
                                 input int dummy, input bit tail_fill, input int cut_group,
                                 input bit headless = 1'b0);
    logic [23:0] pixel[];
    int          symbols;
    int          unit;
    bit          take;
    bit          frame_start;
    int          expected_groups;

    if (!headless) begin
      put_header(use_sr, 1'b0, 1'b0);
    end
    take = parsed();
    frame_start = take && model_vblank;
    if (take) begin
      model_vblank = 1'b0;
      model_no_video = 1'b0;
    end
    if (frame_start) begin
      model_frames++;
      model_frame_seen = 1'b1;
    end
    for (int i = 0; i < dummy; i++) begin
      put_data(32'd0);
    end
    put_control(CODE_BE);

    pixel = new[width];
    foreach (pixel[n]) begin
      pixel[n] = 24'($urandom);
    end
    symbols = 3 * width / 4;
    unit = 0;
    expected_groups = width / 4;
    for (int i = 0; i < symbols; i++) begin
      logic [31:0] bytes;
      int          color;
      color = 2 - i % 3;
      for (int l = 0; l < 4; l++) begin
        bytes[8 * l +: 8] = pixel[4 * (i / 3) + l][8 * color +: 8];
      end
      put_data(bytes);
      unit++;
      if (cut_group >= 0 && i % 3 == 2 && i / 3 + 1 >= cut_group && lane_queue[0].size() % 2 == 0
          && expected_groups == width / 4) begin
        gap_position.push_back(sent + lane_queue[0].size());
        gap_drop.push_back(0);
        expected_groups = i / 3 + 1;
      end
      if (unit == data_symbols && i != symbols - 1) begin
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

    if (take) begin
      for (int g = 0; g < expected_groups; g++) begin
        expected.push_back({frame_start && g == 0, g == 0, pixel[4 * g + 1], pixel[4 * g]});
        expected.push_back({2'b00, pixel[4 * g + 3], pixel[4 * g + 2]});
      end
    end
    if (expected_groups != width / 4) begin
      model_locked = 1'b0;
      model_vblank = 1'b0;
    end
  endtask

  // Input lost here for a few cycles, with drop symbols a lane never seen
  task automatic put_gap(input int drop);
    gap_position.push_back(sent + lane_queue[0].size());
    gap_drop.push_back(drop);
    model_locked = 1'b0;
    model_vblank = 1'b0;
  endtask

  // Feed two symbols a cycle, idle blanking data once the queues run dry
  task automatic feed_all();
    while (lane_queue[0].size() != 0) begin
      @(negedge clk);
      if (gap_position.size() != 0 && gap_position[0] == sent) begin
        void'(gap_position.pop_front());
        for (int d = gap_drop.pop_front(); d > 0; d--) begin
          for (int l = 0; l < 4; l++) begin
            void'(lane_queue[l].pop_front());
          end
          sent++;
        end
        lanes_valid = 1'b0;
        repeat (5) @(negedge clk);
      end
      lanes_valid = 1'b1;
      for (int l = 0; l < 4; l++) begin
        logic [8:0] first;
        logic [8:0] second;
        first = lane_queue[l].pop_front();
        second = lane_queue[l].size() != 0 ? lane_queue[l].pop_front() : 9'h000;
        lanes[18 * l +: 18] = {second, first};
      end
      sent += 2;
    end
    @(negedge clk);
    lanes = '0;
    repeat (40) @(negedge clk);
  endtask

  task automatic check_status(input string where);
    if (frame_count != 16'(model_frames)) begin
      $display("ERROR %s: frame_count %0d, expected %0d", where, frame_count, model_frames);
      errors++;
    end
    if (video_present != (model_frame_seen && !model_no_video)) begin
      $display("ERROR %s: video_present %0b", where, video_present);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("ERROR %s: %0d pairs missing", where, expected.size());
      errors++;
      expected.delete();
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
    #(500us);
    $display("UNIT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    errors = 0;
    pairs_checked = 0;
    sent = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Scrambled stream joined before its SR gives nothing
    descramble_enable = 1'b1;
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 16, 46, 7, 1'b0, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 30);
    put_active_line(1'b0, 16, 46, 7, 1'b0, -1);

    // First frame from the SR on, with MSA and every transfer-unit shape
    put_blanking_line(1'b1, 1'b0, 1'b0, 10);
    put_header(1'b0, 1'b1, 1'b0);
    model_vblank = 1'b1;
    put_msa(16'd1040, 16'd1235, 16'd1920, 16'd1200);
    for (int i = 0; i < 13; i++) begin
      put_data(32'd0);
    end
    put_blanking_line(1'b0, 1'b0, 1'b0, 31);
    put_active_line(1'b0, 120, 62, 9, 1'b0, -1);
    put_active_line(1'b0, 116, 62, 40, 1'b1, -1);
    put_active_line(1'b0, 96, 46, 40, 1'b1, -1);
    put_active_line(1'b1, 64, 7, 12, 1'b0, -1);
    put_active_line(1'b0, 400, 48, 7, 1'b1, -1);
    put_active_line(1'b0, 4, 1, 8, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 25);
    put_blanking_line(1'b0, 1'b0, 1'b0, 26);
    feed_all();
    check_status("first frame");
    if (msa_htotal != 16'd1040 || msa_vtotal != 16'd1235 || msa_hwidth != 16'd1920
        || msa_vheight != 16'd1200) begin
      $display("ERROR MSA %0d %0d %0d %0d", msa_htotal, msa_vtotal, msa_hwidth, msa_vheight);
      errors++;
    end

    // Second frame with new MSA, no-video blanking line, then video again
    put_blanking_line(1'b0, 1'b1, 1'b0, 20);
    feed_all();
    check_status("no video");
    put_header(1'b1, 1'b1, 1'b0);
    model_vblank = 1'b1;
    model_no_video = 1'b0;
    put_msa(16'd100, 16'd43, 16'd96, 16'd40);
    put_data(32'd0);
    put_active_line(1'b0, 96, 45, 3, 1'b0, -1);
    put_active_line(1'b0, 96, 30, 4, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 27);
    feed_all();
    check_status("second frame");
    if (msa_htotal != 16'd100 || msa_vtotal != 16'd43 || msa_hwidth != 16'd96
        || msa_vheight != 16'd40) begin
      $display("ERROR MSA %0d %0d %0d %0d", msa_htotal, msa_vtotal, msa_hwidth, msa_vheight);
      errors++;
    end

    // Input loss in an active line waits for the next SR
    put_active_line(1'b0, 96, 46, 5, 1'b0, 7);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 96, 46, 5, 1'b0, -1);
    put_blanking_line(1'b1, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 48, 46, 5, 1'b0, -1);
    put_active_line(1'b0, 48, 46, 5, 1'b0, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 21);
    put_active_line(1'b0, 48, 46, 6, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 21);
    feed_all();
    check_status("loss, scrambled");

    // Unscrambled, a loss mid-line costs the rest of the line and the frame start
    descramble_enable = 1'b0;
    put_active_line(1'b0, 96, 40, 5, 1'b0, 9);
    put_active_line(1'b0, 96, 40, 6, 1'b0, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 64, 40, 5, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    feed_all();
    check_status("loss, unscrambled");

    // Loss from one blanking line into the next line's blanking; the stale
    // blanking state must not make a frame start of either following line
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_header(1'b0, 1'b1, 1'b0);
    if (lane_queue[0].size() % 2 != 0) begin
      put_data(32'd0);
    end
    put_gap(20);
    for (int i = 0; i < 12; i++) begin
      put_data(32'd0);
    end
    put_header(1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 10; i++) begin
      put_data(32'd0);
    end
    put_active_line(1'b0, 32, 40, 0, 1'b0, -1, 1'b1);
    put_active_line(1'b0, 32, 40, 5, 1'b0, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    feed_all();
    check_status("loss in blanking");

    $display("pairs checked %0d, frames %0d", pairs_checked, frame_count);
    if (errors == 0 && pairs_checked > 600) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $error("unit failed");
    end
    $finish;
  end

endmodule

`default_nettype wire
