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
  logic        sync_lost = 1'b1;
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
    .sync_lost        (sync_lost),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .video_present    (video_present),
    .msa_htotal       (msa_htotal),
    .msa_vtotal       (msa_vtotal),
    .msa_hwidth       (msa_hwidth),
    .msa_vheight      (msa_vheight),
    .frame_count      (frame_count)
  );

  // Line starts damaged on some lanes
  typedef enum int {
    START_SR_SEVERAL,
    START_SR_LONE
  } damage_t;

  // Source queues, one {k, byte} symbol an entry. A gap runs from a word
  // boundary to the word that holds the next line start on all lanes, and
  // may end at an alignment that moved.
  logic [8:0]  lane_queue[4][$];
  int          gap_position[$];
  bit          gap_moved[$];
  int          drop_position[$];
  int          sent;
  bit          in_sync;
  int          gaps_fed;
  int          drops_fed;
  logic [49:0] expected[$];
  int          errors;
  int          pairs_checked;

  // Bench view of the stream state
  bit          model_synced;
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
    return model_synced || !descramble_enable;
  endfunction

  function automatic int next_word();
    return sent + lane_queue[0].size();
  endfunction

  // Lanes not valid from the next word boundary on. The line state is lost,
  // and scrambler sync as well if the alignment moves.
  task automatic put_gap(input bit moved);
    gap_position.push_back((next_word() + 1) & ~1);
    gap_moved.push_back(moved);
    model_vblank = 1'b0;
    if (moved) model_synced = 1'b0;
  endtask

  // Line start, VB-ID, Mvid and Maud
  task automatic put_header(input bit use_sr, input bit vblank, input bit no_video);
    if (use_sr) begin
      put_control(CODE_SR);
      model_synced = 1'b1;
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
  // group >= 0 starts a gap right after that many pixel groups.
  task automatic put_active_line(input bit use_sr, input int width, input int data_symbols,
                                 input int dummy, input bit tail_fill, input int cut_group,
                                 input bit headless = 1'b0, input bit cut_moved = 1'b0);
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
      if (cut_group >= 0 && i % 3 == 2 && i / 3 + 1 >= cut_group && next_word() % 2 == 0
          && expected_groups == width / 4) begin
        gap_position.push_back(next_word());
        gap_moved.push_back(cut_moved);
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
      model_vblank = 1'b0;
      if (cut_moved) model_synced = 1'b0;
    end
  endtask

  // Blanking line whose start shows SR on lanes 0 and 1 and BS on the others,
  // which drops sync, or SR on lane 0 alone, which keeps it. Either is a
  // line error, so a gap follows to the next line.
  task automatic put_damaged_line(input damage_t damage, input int dummy);
    if (damage == START_SR_SEVERAL) begin
      drop_position.push_back(next_word() & ~1);
      model_synced = 1'b0;
    end
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].push_back({1'b1, (l == 0 || (l == 1 && damage == START_SR_SEVERAL)) ? CODE_SR : CODE_BS});
    end
    put_gap(1'b0);
    put_data(same_bytes(8'h01));
    put_data(same_bytes(8'($urandom)));
    put_data(same_bytes(8'($urandom)));
    for (int i = 0; i < dummy; i++) begin
      put_data(32'd0);
    end
  endtask

  // Line start on every lane, or SR on every lane
  function automatic bit all_lanes(input logic [8:0] word[4][2], input int slot, input bit reset_only);
    all_lanes = 1'b1;
    for (int l = 0; l < 4; l++) begin
      all_lanes &= word[l][slot] == {1'b1, CODE_SR} || (!reset_only && word[l][slot] == {1'b1, CODE_BS});
    end
  endfunction

  // Feed one word a cycle, with scrambler sync as the descramblers give it
  // with each word: lost from a word that drops it, set from an SR on all
  // four lanes. Idle blanking data follow once the queues run dry.
  task automatic feed_all();
    bit in_gap;
    bit moved;
    in_gap = 1'b0;
    moved = 1'b0;
    while (lane_queue[0].size() != 0) begin
      logic [8:0] word[4][2];
      bit         drop;
      @(negedge clk);
      drop = 1'b0;
      if (gap_position.size() != 0 && gap_position[0] == sent) begin
        void'(gap_position.pop_front());
        moved = gap_moved.pop_front();
        in_gap = 1'b1;
        gaps_fed++;
      end
      if (drop_position.size() != 0 && drop_position[0] == sent) begin
        void'(drop_position.pop_front());
        drop = 1'b1;
      end
      for (int l = 0; l < 4; l++) begin
        word[l][0] = lane_queue[l].pop_front();
        word[l][1] = lane_queue[l].size() != 0 ? lane_queue[l].pop_front() : 9'h000;
      end
      sent += 2;

      // The aligning word is valid, the others in a gap carry junk on lane 2
      if (in_gap) begin
        if (all_lanes(word, 0, 1'b0) || all_lanes(word, 1, 1'b0)) begin
          in_gap = 1'b0;
          drop |= moved;
        end else begin
          word[2][0] = 9'($urandom);
          word[2][1] = 9'($urandom);
        end
      end

      if (drop) begin
        in_sync = 1'b0;
        drops_fed++;
      end
      if (all_lanes(word, 0, 1'b1) || all_lanes(word, 1, 1'b1)) begin
        in_sync = 1'b1;
      end
      lanes_valid = !in_gap;
      sync_lost = !in_sync;
      for (int l = 0; l < 4; l++) begin
        lanes[18 * l +: 18] = {word[l][1], word[l][0]};
      end
    end
    @(negedge clk);
    lanes_valid = 1'b1;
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
    in_sync = 1'b0;
    gaps_fed = 0;
    drops_fed = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Scrambled stream joined before its SR gives nothing, nor does an SR on
    // some lanes only
    descramble_enable = 1'b1;
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 16, 46, 7, 1'b0, -1);
    put_damaged_line(START_SR_LONE, 21);
    put_active_line(1'b0, 16, 46, 7, 1'b0, -1);
    put_damaged_line(START_SR_SEVERAL, 30);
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

    // A line cut with the alignment kept leaves sync, so the next line is
    // parsed without an SR. Its frame start is found, since the blanking line
    // before it was whole.
    put_active_line(1'b0, 96, 46, 5, 1'b0, 7);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 96, 46, 5, 1'b0, -1);
    put_active_line(1'b0, 48, 46, 5, 1'b0, 3);
    put_active_line(1'b0, 48, 46, 6, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 21);
    feed_all();
    check_status("cut, sync kept");

    // A lone SR on lane 0 keeps sync, but its blanking line is cut, so the
    // next frame start is not found
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_damaged_line(START_SR_LONE, 22);
    put_active_line(1'b0, 48, 46, 5, 1'b0, -1);
    put_active_line(1'b0, 48, 40, 5, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 21);
    feed_all();
    check_status("lone SR");

    // SR on two lanes drops sync until the next SR on all four
    put_damaged_line(START_SR_SEVERAL, 22);
    put_active_line(1'b0, 48, 46, 5, 1'b0, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 21);
    put_active_line(1'b0, 48, 46, 5, 1'b0, -1);
    put_blanking_line(1'b1, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 48, 46, 5, 1'b0, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 21);
    feed_all();
    check_status("SR on two lanes");

    // A cut that ends at a moved alignment drops sync as well
    put_active_line(1'b0, 96, 46, 5, 1'b0, 9, 1'b0, 1'b1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 96, 46, 5, 1'b0, -1);
    put_blanking_line(1'b1, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 64, 46, 5, 1'b0, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 21);
    feed_all();
    check_status("moved alignment");

    // Loss from one blanking line into the next line; the cut blanking line
    // must not make a frame start of the line after the gap
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_header(1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 6; i++) begin
      put_data(32'd0);
    end
    put_gap(1'b0);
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

    // Unscrambled, a loss mid-line costs the rest of the line and the frame
    // start, and lost sync stops nothing
    descramble_enable = 1'b0;
    put_active_line(1'b0, 96, 40, 5, 1'b0, 9, 1'b0, 1'b1);
    put_active_line(1'b0, 96, 40, 6, 1'b0, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 64, 40, 5, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 64, 40, 5, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    feed_all();
    check_status("loss, unscrambled");

    // Descrambling on again while out of sync waits for an SR
    descramble_enable = 1'b1;
    put_active_line(1'b0, 64, 40, 5, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 64, 40, 5, 1'b1, -1);
    put_blanking_line(1'b1, 1'b0, 1'b0, 20);
    put_active_line(1'b0, 64, 40, 5, 1'b1, -1);
    put_blanking_line(1'b0, 1'b0, 1'b0, 20);
    feed_all();
    check_status("descrambling on again");

    $display("pairs checked %0d, frames %0d, gaps %0d, sync drops %0d", pairs_checked, frame_count, gaps_fed,
             drops_fed);
    if (errors == 0 && pairs_checked > 600 && gaps_fed == 9 && drops_fed == 4
        && gap_position.size() == 0 && drop_position.size() == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $error("unit failed");
    end
    $finish;
  end

endmodule

`default_nettype wire
