`timescale 1ns / 1ps
`default_nettype none

// Compares the raster against a cycle model written from the specification:
// sync positions and totals of several rasters, commits mid-frame, at the
// frame-start boundary and with a total below the current line, acquisition
// holds of the last blanking line and rasters with out-of-range values.
module timing_generator_tb;

  localparam int READ_LATENCY = 3;

  typedef struct {
    int h_active;
    int h_sync_start;
    int h_sync_end;
    int h_total;
    int v_active;
    int v_sync_start;
    int v_sync_end;
    int v_total;
    bit hsync_high;
    bit vsync_high;
  } raster_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  raster_t     inputs;
  logic        raster_commit = 1'b0;
  logic        raster_loaded;
  logic [11:0] loaded_h_active;
  logic [11:0] loaded_h_total;
  logic [11:0] loaded_v_total;
  logic        hold_blanking = 1'b0;
  logic        frame_start;
  logic        line_start;
  logic        decision;
  logic        vblank;
  logic        read_row;
  logic        read_half;
  logic        de;
  logic        hsync;
  logic        vsync;

  timing_generator dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .h_active     (12'(inputs.h_active)),
    .h_sync_start (12'(inputs.h_sync_start)),
    .h_sync_end   (12'(inputs.h_sync_end)),
    .h_total      (12'(inputs.h_total)),
    .v_active     (12'(inputs.v_active)),
    .v_sync_start (12'(inputs.v_sync_start)),
    .v_sync_end   (12'(inputs.v_sync_end)),
    .v_total      (12'(inputs.v_total)),
    .hsync_high   (inputs.hsync_high),
    .vsync_high   (inputs.vsync_high),
    .raster_commit(raster_commit),
    .raster_loaded(raster_loaded),
    .loaded_h_active(loaded_h_active),
    .loaded_h_total(loaded_h_total),
    .loaded_v_total(loaded_v_total),
    .hold_blanking(hold_blanking),
    .frame_start  (frame_start),
    .line_start   (line_start),
    .decision     (decision),
    .vblank       (vblank),
    .read_row     (read_row),
    .read_half    (read_half),
    .de           (de),
    .hsync        (hsync),
    .vsync        (vsync)
  );

  always #6.4935 clk = ~clk;

  // model state: position, raster in use, pending commit
  bit      model_on = 1'b0;
  int      mh;
  int      mv;
  bit      m_repeat;
  raster_t m_set;
  bit      m_pending;
  bit      m_loaded;
  bit      m_first_loaded;
  bit      raw_read [$];
  bit      raw_half [$];
  bit      raw_de [$];
  bit      raw_hsync [$];
  bit      raw_vsync [$];
  bit      raw_decision [$];

  int      errors = 0;
  int      frames = 0;
  int      decisions = 0;
  int      repeats = 0;
  int      loads = 0;

  function automatic bit model_line_end();
    return mh + 1 >= m_set.h_total;
  endfunction

  function automatic bit model_last_line();
    return mv + 1 >= m_set.v_total;
  endfunction

  function automatic bit model_wraps();
    return model_line_end() && model_last_line() && !hold_blanking;
  endfunction

  task automatic expect_bit(string name, logic seen, bit wanted);
    if (seen !== wanted) begin
      errors++;
      if (errors < 20) $error("%s is %b, expected %b at line %0d pair %0d, %0t", name, seen, wanted, mv, mh, $time);
    end
  endtask

  // every cycle: compare, then advance the model
  always @(posedge clk) begin
    if (model_on) begin
      expect_bit("frame_start", frame_start, mh == 0 && mv == 0 && !m_repeat);
      expect_bit("line_start", line_start, mh == 0);
      expect_bit("vblank", vblank, mv >= m_set.v_active);
      expect_bit("raster_loaded", raster_loaded, m_loaded);
      if (loaded_h_active != 12'(m_set.h_active) || loaded_h_total != 12'(m_set.h_total) ||
          loaded_v_total != 12'(m_set.v_total)) begin
        errors++;
        if (errors < 20) $error("loaded raster %0d %0d %0d at line %0d pair %0d", loaded_h_active,
                                loaded_h_total, loaded_v_total, mv, mh);
      end
      if (raw_read.size() >= 1) begin
        expect_bit("read_row", read_row, raw_read[$]);
        expect_bit("read_half", read_half, raw_half[$]);
      end
      if (raw_de.size() > READ_LATENCY) begin
        expect_bit("de", de, raw_de[READ_LATENCY]);
        expect_bit("hsync", hsync, raw_hsync[READ_LATENCY]);
        expect_bit("vsync", vsync, raw_vsync[READ_LATENCY]);
        expect_bit("decision", decision, raw_decision[READ_LATENCY]);
      end
      if (frame_start) frames++;
      if (decision) decisions++;

      raw_read.push_back(mh < m_set.h_active && mv < m_set.v_active && mh % 2 == 0);
      raw_half.push_back(mh % 2 == 1);
      raw_de.push_front(mh < m_set.h_active && mv < m_set.v_active);
      raw_hsync.push_front((mh >= m_set.h_sync_start && mh < m_set.h_sync_end) == m_set.hsync_high);
      raw_vsync.push_front((mv >= m_set.v_sync_start && mv < m_set.v_sync_end) == m_set.vsync_high);
      raw_decision.push_front(mh == 0 && model_last_line());
      if (raw_read.size() > 1) begin
        void'(raw_read.pop_front());
        void'(raw_half.pop_front());
      end
      if (raw_de.size() > READ_LATENCY + 1) begin
        void'(raw_de.pop_back());
        void'(raw_hsync.pop_back());
        void'(raw_vsync.pop_back());
        void'(raw_decision.pop_back());
      end

      m_loaded = 1'b0;
      if (model_line_end()) begin
        if (model_last_line() && hold_blanking) begin
          mh = 0;
          m_repeat = 1'b1;
          repeats++;
        end else if (model_last_line()) begin
          mh = 0;
          mv = 0;
          m_repeat = 1'b0;
          if (m_pending || raster_commit) begin
            m_set = inputs;
            m_loaded = 1'b1;
            m_pending = 1'b0;
            loads++;
          end
        end else begin
          mh = 0;
          mv++;
          m_repeat = 1'b0;
        end
      end else begin
        mh++;
      end
      if (raster_commit && !m_loaded) m_pending = 1'b1;
    end else if (rst_n && frame_start) begin
      model_on = 1'b1;
      m_set = inputs;
      mh = 1;
      mv = 0;
      m_repeat = 1'b0;
      m_pending = 1'b0;
      m_loaded = 1'b0;
      raw_read.push_back(m_set.h_active > 0 && m_set.v_active > 0);
      raw_half.push_back(1'b0);
      raw_de.push_front(m_set.h_active > 0 && m_set.v_active > 0);
      raw_hsync.push_front((0 >= m_set.h_sync_start && 0 < m_set.h_sync_end) == m_set.hsync_high);
      raw_vsync.push_front((0 >= m_set.v_sync_start && 0 < m_set.v_sync_end) == m_set.vsync_high);
      raw_decision.push_front(m_set.v_total < 2);
    end
  end

  task automatic commit(raster_t value);
    @(posedge clk);
    #1;
    inputs = value;
    raster_commit = 1'b1;
    @(posedge clk);
    #1;
    raster_commit = 1'b0;
  endtask

  task automatic wait_line(int line);
    do @(posedge clk); while (!(mh == 0 && mv == line));
  endtask

  task automatic wait_frames(int count);
    repeat (count) begin
      do @(posedge clk); while (!(mh == 0 && mv == 0 && !m_repeat));
    end
  endtask

  // the model's position after an edge is the DUT's in the next cycle
  task automatic wait_wrap_cycle();
    do begin
      @(posedge clk);
      #1;
    end while (!model_wraps());
  endtask

  localparam raster_t RASTER_A = '{8, 10, 13, 16, 6, 7, 9, 10, 1'b1, 1'b0};
  localparam raster_t RASTER_B = '{12, 14, 15, 20, 4, 5, 6, 8, 1'b0, 1'b1};
  localparam raster_t RASTER_C = '{6, 7, 9, 12, 3, 3, 4, 5, 1'b1, 1'b1};
  localparam raster_t RASTER_ODD = '{4000, 3, 1, 0, 4000, 9, 2, 1, 1'b0, 1'b0};
  localparam raster_t RASTER_ZERO = '{0, 0, 0, 0, 0, 0, 0, 0, 1'b1, 1'b1};

  int      frames_before;
  int      decisions_before;
  int      loads_before;

  initial begin
    inputs = RASTER_A;
    #30;
    @(negedge clk);
    rst_n = 1'b1;

    // first set loaded at reset release
    repeat (3) @(posedge clk);
    if (!model_on) begin
      $error("no frame start after reset");
      errors++;
    end
    wait_frames(2);

    // commit mid-frame, applied at the next frame start
    wait_line(3);
    commit(RASTER_B);
    wait_frames(3);

    // total below the current line
    wait_line(6);
    commit(RASTER_C);
    if (m_set.v_total != RASTER_B.v_total) begin
      $error("raster changed inside a frame");
      errors++;
    end
    wait_frames(3);

    // commit in the cycle before the frame start: applies at it
    loads_before = loads;
    wait_wrap_cycle();
    inputs = RASTER_A;
    raster_commit = 1'b1;
    @(posedge clk);
    #1;
    raster_commit = 1'b0;
    if (loads != loads_before + 1) begin
      $error("commit before the frame start was not applied at it");
      errors++;
    end

    // commit in the frame-start cycle: applies at the following one
    wait_frames(1);
    loads_before = loads;
    wait_wrap_cycle();
    @(posedge clk);
    #1;
    inputs = RASTER_B;
    raster_commit = 1'b1;
    @(posedge clk);
    #1;
    raster_commit = 1'b0;
    if (loads != loads_before) begin
      $error("commit in the frame-start cycle applied at once");
      errors++;
    end
    wait_frames(1);
    if (loads != loads_before + 1) begin
      $error("commit in the frame-start cycle not applied at the next frame start");
      errors++;
    end
    wait_frames(1);

    // acquisition: hold the last blanking line for five extra lines
    decisions_before = decisions;
    wait_line(RASTER_B.v_total - 1);
    repeat (5) begin
      hold_blanking = 1'b1;
      do @(posedge clk); while (!(mh == 0));
      #1;
    end
    hold_blanking = 1'b0;
    wait_frames(2);
    if (repeats != 5 || decisions - decisions_before != 7) begin
      $error("hold: %0d repeats, %0d decisions", repeats, decisions - decisions_before);
      errors++;
    end

    // out-of-range values keep sync running
    commit(RASTER_ODD);
    wait_frames(3);
    frames_before = frames;
    repeat (200) @(posedge clk);
    if (frames - frames_before < 100) begin
      $error("out-of-range raster stopped sync: %0d frames", frames - frames_before);
      errors++;
    end
    commit(RASTER_ZERO);
    wait_frames(3);
    frames_before = frames;
    repeat (200) @(posedge clk);
    if (frames - frames_before < 100) begin
      $error("zero raster stopped sync: %0d frames", frames - frames_before);
      errors++;
    end
    commit(RASTER_A);
    wait_frames(3);

    $display("frames %0d, loads %0d, decisions %0d, repeats %0d", frames, loads, decisions, repeats);
    if (errors == 0 && model_on) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $fatal(1);
  end

endmodule

`default_nettype wire
