// Output raster and pixel checker, sampled on the falling pixel clock edge
module video_checker (
  input logic        clk,
  input logic        rst_n,
  input logic [47:0] data,
  input logic        hsync,
  input logic        vsync,
  input logic        de,
  input logic [23:0] trim
);
  localparam int FILL = 2;
  localparam int NONE = 3;

  int errors;
  string first_error;

  // settings from the bench; the raster in use is copied to plain integers
  // because the block below runs on every pixel clock
  raster current = new();
  int h_active = 960;
  int h_sync_start = 984;
  int h_sync_end = 1000;
  int h_total = 1040;
  int v_active = 1200;
  int v_sync_start = 1203;
  int v_sync_end = 1209;
  int v_total = 1235;
  bit hsync_high = 1'b1;
  bit vsync_high = 1'b0;
  raster pending;
  bit commit_pending;
  bit [23:0] fill_colour;
  bit [23:0] fill_previous;
  int fill_frames_left;
  bit allow_fill_frames = 1'b1;
  bit allow_fill_after [2];
  bit allow_return [2];
  bit allow_frame_jump [2];
  int expect_source = -1;
  int content_rule;
  bit debug;
  int allowed_stretches;
  bit measure_request;
  bit measuring;
  int alarm_line = -1;
  int alarm_pair;
  event alarm;
  event frame_started;

  // position of the current cycle
  bit checking;
  bit locked;
  bit check_reset_frame;
  bit after_reset;
  logic [23:0] trim_seen;
  int trim_frame = -1;
  int lock_timeout;
  int h;
  int v;
  int blank_run;

  // current frame
  int kind = NONE;
  int frame_field;
  int extra_lines;
  int return_field = -1;

  // frame history
  int frames;
  int last_kind = NONE;
  int last_field;
  int last_extra;
  realtime frame_time;
  int stretched_frames;
  int fill_frames;
  int source_frames [2];
  int fill_turns;
  int fill_turn_line;
  int fill_turn_column;
  int turn_columns = 2;
  bit pair_wrong;
  int sync_errors;
  bit sync_lost;

  // figures over measured frames
  longint de_clocks;
  longint good_pixels;
  realtime measure_start;
  realtime measure_end;
  int measured_frames;

  function automatic void note_error(string text);
    if (errors == 0)
      first_error = text;
    if (errors < 20)
      $display("ERROR %0.1f ns video: %s", $realtime, text);
    errors++;
  endfunction

  function automatic void use_raster(raster next);
    current = next;
    h_active = next.h_active;
    h_sync_start = next.h_sync_start;
    h_sync_end = next.h_sync_end;
    h_total = next.h_total;
    v_active = next.v_active;
    v_sync_start = next.v_sync_start;
    v_sync_end = next.v_sync_end;
    v_total = next.v_total;
    hsync_high = next.hsync_high;
    vsync_high = next.vsync_high;
  endfunction

  function automatic void commit(raster next);
    pending = next.copy();
    commit_pending = 1'b1;
  endfunction

  function automatic void unlock(int timeout_cycles);
    locked = 1'b0;
    blank_run = 0;
    lock_timeout = timeout_cycles;
  endfunction

  // Rule 0 names input, frame, line and column; rule 1 is the reference
  // model's frame, line and column bytes
  function automatic bit [23:0] expected(int source, int field, int line, int column);
    if (content_rule == 1)
      return {8'(field), 8'(line), 8'(column)};
    return {source[0], 4'(field), 10'(line), 9'(column)};
  endfunction

  function automatic int field_count();
    return content_rule == 1 ? 256 : 16;
  endfunction

  // A new fill colour shows within a few clocks of its write, so the old one
  // stays accepted until the second frame start after it
  function automatic void set_fill(bit [23:0] colour);
    fill_previous = fill_colour;
    fill_colour = colour;
    fill_frames_left = 2;
  endfunction

  function automatic bit is_fill(bit [23:0] pixel);
    return pixel == fill_colour || (fill_frames_left > 0 && pixel == fill_previous);
  endfunction

  // Closes the frame that ends here and opens the next
  function automatic void frame_boundary(bit apply_commit);
    if (debug)
      $display("DEBUG %0.0f ns frame %0d ended: kind %0d field %0d extra %0d", $realtime, frames, kind, frame_field,
               extra_lines);
    if (locked) begin
      last_kind = kind;
      last_field = frame_field;
      last_extra = extra_lines;
      if (extra_lines > 0)
        stretched_frames++;
      if (kind == FILL)
        fill_frames++;
      else if (kind < 2)
        source_frames[kind]++;
    end
    if (commit_pending && apply_commit) begin
      use_raster(pending);
      commit_pending = 1'b0;
    end
    if (measuring && !measure_request) begin
      measuring = 1'b0;
      measure_end = $realtime;
    end else if (measuring) begin
      measured_frames++;
    end else if (measure_request) begin
      measuring = 1'b1;
      measure_start = $realtime;
      de_clocks = 0;
      good_pixels = 0;
      measured_frames = 0;
    end
    kind = NONE;
    extra_lines = 0;
    return_field = -1;
    if (fill_frames_left > 0)
      fill_frames_left--;
    frames++;
    frame_time = $realtime;
    -> frame_started;
  endfunction

  function automatic void first_pair(bit [23:0] left, bit [23:0] right);
    if (is_fill(left)) begin
      kind = FILL;
      if (!is_fill(right))
        note_error($sformatf("pair %h %h starts a frame", left, right));
      if (!allow_fill_frames)
        note_error("frame shows the fill colour");
      if (expect_source == 0 || expect_source == 1)
        note_error($sformatf("frame shows the fill colour, expected input %s", expect_source ? "B" : "A"));
      return;
    end
    kind = content_rule == 1 ? 0 : int'(left[23]);
    frame_field = content_rule == 1 ? int'(left[23:16]) : int'(left[22:19]);
    if (expect_source == FILL)
      note_error($sformatf("frame shows input %s, expected the fill colour", kind ? "B" : "A"));
    if (left != expected(kind, frame_field, 0, 0) || right != expected(kind, frame_field, 0, 1))
      note_error($sformatf("frame starts with pair %h %h, not line 0 columns 0 and 1 of an input", left, right));
    else if (measuring)
      good_pixels += 2;
    if ((expect_source == 0 || expect_source == 1) && kind != expect_source)
      note_error($sformatf("frame shows input %s, expected input %s", kind ? "B" : "A", expect_source ? "B" : "A"));
    if (last_kind == kind && !allow_frame_jump[kind] && frame_field != ((last_field + 1) % field_count()))
      note_error($sformatf("input %s frame %0d follows frame %0d", kind ? "B" : "A", frame_field, last_field));
  endfunction

  // An input that is eligible again within the frame may show its own pairs
  // again, all from one frame, at their places
  function automatic bit returned_pair(bit [23:0] left, bit [23:0] right, int column);
    int source = int'(left[23]);
    int field = return_field < 0 ? int'(left[22:19]) : return_field;
    if (content_rule != 0 || !allow_return[source])
      return 1'b0;
    if (left != expected(source, field, v, column) || right != expected(source, field, v, column + 1))
      return 1'b0;
    return_field = field;
    return 1'b1;
  endfunction

  // A pair is two pixels of the frame's input at their place, or two pixels
  // of the fill colour once the test allows the input to turn to fill
  function automatic void check_pair(bit [23:0] left, bit [23:0] right, int column);
    bit [23:0] expected_left;
    bit [23:0] expected_right;
    if (kind == FILL) begin
      if ((is_fill(left) && is_fill(right)) || returned_pair(left, right, column))
        return;
      if (allow_return[left[23]])
        note_error($sformatf("pair %h %h at line %0d column %0d after input %s returned within the frame", left, right,
                             v, column, left[23] ? "B" : "A"));
      else
        note_error($sformatf("pair %h %h inside a fill frame, line %0d column %0d", left, right, v, column));
      return;
    end
    expected_left = expected(kind, frame_field, v, column);
    expected_right = expected(kind, frame_field, v, column + 1);
    if (left == expected_left && right == expected_right) begin
      if (measuring)
        good_pixels += 2;
      pair_wrong = 1'b0;
      return;
    end
    if (is_fill(left) && is_fill(right) && allow_fill_after[kind]) begin
      return_field = frame_field;
      kind = FILL;
      fill_turns++;
      fill_turn_line = v;
      fill_turn_column = column;
      if (column % turn_columns != 0 && !pair_wrong)
        note_error($sformatf("fill colour from line %0d column %0d, not a multiple of %0d", v, column, turn_columns));
      return;
    end
    note_error($sformatf("pair %h %h at line %0d column %0d, expected %h %h", left, right, v, column,
                         expected_left, expected_right));
    pair_wrong = 1'b1;
  endfunction

  // pll_trim changes once a frame at most, within 64 clocks of a frame start
  function automatic void check_trim();
    int window_frame;
    if (trim === trim_seen)
      return;
    trim_seen = trim;
    if (!locked)
      return;
    if (v * h_total + h < 64)
      window_frame = frames;
    else if ((v_total - v) * h_total - h <= 64 || extra_lines > 0)
      window_frame = frames + 1;
    else begin
      note_error($sformatf("pll_trim changed at line %0d pair %0d", v, h));
      return;
    end
    if (window_frame == trim_frame)
      note_error("pll_trim changed twice in one frame");
    trim_frame = window_frame;
  endfunction

  always @(negedge clk) begin
    bit hsync_active;
    bit vsync_active;
    bit expect_de;
    bit expect_hsync;
    bit expect_vsync;

    // A block reset brings back the reset raster, and the output starts with
    // a frame start when the pixel domain leaves reset
    if (!rst_n) begin
      if (!checking || locked || commit_pending) begin
        raster reset_values;
        reset_values = new();
        use_raster(reset_values);
        commit_pending = 1'b0;
      end
      checking = 1'b1;
      locked = 1'b0;
      after_reset = check_reset_frame;
      fill_colour = 24'h0;
      fill_frames_left = 0;
      blank_run = 0;
      kind = NONE;
      last_kind = NONE;
      trim_seen = trim;
      lock_timeout = 4 * h_total * v_total + 4096;
    end else if (checking) begin
      if ($isunknown({data, hsync, vsync, de}))
        note_error($sformatf("video output unknown: de %b hsync %b vsync %b data %h", de, hsync, vsync, data));
      if ($isunknown(trim))
        note_error("pll_trim unknown");
      if (de === 1'b0 && data !== 48'h0)
        note_error($sformatf("video_data %h while video_de is low", data));
      if (!locked) begin
        // Lock on the first active pixel after a whole line without DE, or
        // on the frame start that follows a reset when that frame is checked;
        // a commit waits for the frame start after the latter
        if (de === 1'b1 && (after_reset || blank_run > h_total)) begin
          locked = 1'b1;
          h = 0;
          v = 0;
          frame_boundary(!after_reset);
          after_reset = 1'b0;
        end else begin
          blank_run = de === 1'b1 ? 0 : blank_run + 1;
          lock_timeout--;
          if (lock_timeout == 0)
            note_error("no output frame start found");
        end
      end else begin
        h++;
        if (h >= h_total) begin
          h = 0;
          if (v >= v_total - 1) begin
            if (de === 1'b1 && v_active > 0) begin
              v = 0;
              frame_boundary(1'b1);
            end else begin
              extra_lines++;
              if (extra_lines == 1 && allowed_stretches <= 0)
                note_error("vertical blanking stretched");
              if (extra_lines == 1)
                allowed_stretches--;
              if (extra_lines > v_total) begin
                note_error("vertical blanking stretched past V_TOTAL lines");
                extra_lines = 0;
              end
            end
          end else begin
            v++;
          end
        end
      end

      check_trim();

      if (locked && v == alarm_line && h == alarm_pair) begin
        alarm_line = -1;
        -> alarm;
      end

      // The levels are read after the frame boundary above, because a committed
      // polarity belongs to the new set from its first clock
      if (locked) begin
        hsync_active = hsync === hsync_high;
        vsync_active = vsync === vsync_high;
        expect_de = h < h_active && v < v_active;
        expect_hsync = h >= h_sync_start && h < h_sync_end;
        expect_vsync = v >= v_sync_start && v < v_sync_end;
        if (de !== expect_de || hsync_active !== expect_hsync || vsync_active !== expect_vsync) begin
          sync_errors++;
          note_error($sformatf("sync at line %0d pair %0d: de %b hsync %b vsync %b, expected de %b hsync %b vsync %b active",
                               v, h, de, hsync_active, vsync_active, expect_de, expect_hsync, expect_vsync));
          if (sync_errors > 4) begin
            sync_lost = 1'b1;
            unlock(4 * h_total * v_total + 4096);
          end
        end
        if (de === 1'b1 && expect_de) begin
          if (measuring)
            de_clocks++;
          if (h == 0 && v == 0)
            first_pair(data[23:0], data[47:24]);
          else
            check_pair(data[23:0], data[47:24], 2 * h);
        end
      end
    end
  end
endmodule
