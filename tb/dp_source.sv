// Main-link source of one input: four lanes, two symbols a lane per word
class dp_source;
  localparam bit [7:0] BS = 8'hBC;
  localparam bit [7:0] BE = 8'hFB;
  localparam bit [7:0] SR = 8'h1C;
  localparam bit [7:0] FS = 8'hFE;
  localparam bit [7:0] FE = 8'hF7;
  localparam bit [7:0] SS = 8'h5C;
  localparam bit [7:0] SE = 8'hFD;

  // stream settings
  bit source_b;
  int width = 96;
  int line_symbols = 118;
  int v_active = 16;
  int v_total = 20;
  int tu_valid = 45;
  int tu_pattern [$];
  bit last_tu_fill;
  bit scramble = 1;
  bit no_video;
  int sr_interval = 512;
  int skew [4];
  bit [23:0] mvid = 24'h012345;
  bit [23:0] nvid = 24'h008000;
  bit [7:0] maud;
  bit [15:0] msa_htotal;
  bit [15:0] msa_hstart;
  bit [15:0] msa_hsync;
  bit [15:0] msa_vtotal;
  bit [15:0] msa_vstart;
  bit [15:0] msa_vsync;
  bit [15:0] msa_hwidth;
  bit [15:0] msa_vheight;
  bit [7:0] misc0 = 8'h21;
  bit [7:0] misc1;

  // Pixel content: 0 names source, frame, line and column; 1 is the
  // reference model's frame, line and column bytes
  int content_rule;

  // position in the stream
  int frame;
  int line;
  int position;
  int line_length;
  int bs_count;
  int adjust;
  longint symbols;
  bit [15:0] lfsr = 16'hFFFF;
  encoder_8b10b encoders [4];
  bit [10:0] delay [4][$];

  // error injection
  int isolated_code [4];
  int isolated_disparity [4];
  int spacing [4];
  int pattern_lane;
  int pattern_bad;
  int pattern_good;
  int pattern_words;
  int pattern_phase;
  int corrupt_sr_lane = -1;
  int replace_lane = -1;
  int replace_line;
  int replace_position;
  bit [7:0] replace_code;
  int replacements;

  // The last data symbols of each active line go on the link as the bytes of
  // BS and SR, whatever the scrambler key, so the pixels there are not the
  // content rule's and the input must not be shown
  int marker_tail;

  // Data bytes sent, by lane, slot, running disparity and value
  bit data_sent [4][2][2][256];

  function new(bit source_b);
    this.source_b = source_b;
    for (int l = 0; l < 4; l++) begin
      encoders[l] = new();
      skew[l] = 0;
    end
    line_length = line_symbols;
  endfunction

  function void configure(int width, int line_symbols, int v_active, int v_total, int h_total_pairs);
    this.width = width;
    this.line_symbols = line_symbols;
    this.v_active = v_active;
    this.v_total = v_total;
    msa_htotal = 16'(2 * h_total_pairs);
    msa_hstart = 16'(2 * h_total_pairs - width);
    msa_hsync = 16'h8000 | 16'(width / 4);
    msa_vtotal = 16'(v_total);
    msa_vstart = 16'(v_total - v_active);
    msa_vsync = 16'h0003;
    msa_hwidth = 16'(width);
    msa_vheight = 16'(v_active);
    line_length = line_symbols;
  endfunction

  // Lane l is delayed by skew[l] symbols; only while the link clock is stopped
  function void set_skew(int s0, int s1, int s2, int s3);
    skew = '{s0, s1, s2, s3};
    for (int l = 0; l < 4; l++) begin
      delay[l].delete();
      for (int i = 0; i < skew[l]; i++)
        delay[l].push_back(11'h000);
    end
  endfunction

  function void start_at(int frame, int line, int position, int bs_count);
    this.frame = frame;
    this.line = line;
    this.position = position;
    this.bs_count = bs_count;
    line_length = line_symbols;
  endfunction

  // Skips the stream ahead at once, frame and line counts following; only
  // while the link clock is stopped
  function void jump(int symbols);
    int frame_symbols = v_total * line_symbols;
    int index = line * line_symbols + position + symbols;
    while (index >= frame_symbols) begin
      index -= frame_symbols;
      frame++;
    end
    line = index / line_symbols;
    position = index % line_symbols;
    line_length = line_symbols;
  endfunction

  // Positive delays the stream, negative advances it, spread over blanking lines
  function void move(int symbols);
    adjust += symbols;
  endfunction

  function int data_symbols();
    return 3 * width / 4;
  endfunction

  // Data symbols of one transfer unit of the line, tu_pattern repeated when set
  function int unit_valid(int unit);
    if (tu_pattern.size() == 0)
      return tu_valid;
    return tu_pattern[unit % tu_pattern.size()];
  endfunction

  function int data_before(int unit);
    int total = 0;
    if (tu_pattern.size() == 0)
      return unit * tu_valid;
    for (int i = 0; i < unit; i++)
      total += unit_valid(i);
    return total;
  endfunction

  function int data_length();
    int n = data_symbols();
    int unit = 0;
    if (tu_pattern.size() == 0) begin
      if (last_tu_fill)
        return ((n + tu_valid - 1) / tu_valid) * 64;
      return ((n - 1) / tu_valid) * 64 + (n - 1) % tu_valid + 1;
    end
    while (n > unit_valid(unit)) begin
      n -= unit_valid(unit);
      unit++;
    end
    return unit * 64 + (last_tu_fill ? 64 : n);
  endfunction

  function bit [23:0] pixel(int column);
    if (content_rule == 1)
      return {8'(frame), 8'(line), 8'(column)};
    return {source_b, 4'(frame), 10'(line), 9'(column)};
  endfunction

  function bit [7:0] msa_byte(int lane, int index);
    bit [7:0] bytes [9];
    case (lane)
      0: bytes = '{mvid[23:16], mvid[15:8], mvid[7:0], msa_htotal[15:8], msa_htotal[7:0],
                   msa_hstart[15:8], msa_hstart[7:0], msa_hsync[15:8], msa_hsync[7:0]};
      1: bytes = '{mvid[23:16], mvid[15:8], mvid[7:0], msa_vtotal[15:8], msa_vtotal[7:0],
                   msa_vstart[15:8], msa_vstart[7:0], msa_vsync[15:8], msa_vsync[7:0]};
      2: bytes = '{mvid[23:16], mvid[15:8], mvid[7:0], msa_hwidth[15:8], msa_hwidth[7:0],
                   msa_vheight[15:8], msa_vheight[7:0], 8'h00, 8'h00};
      default: bytes = '{nvid[23:16], nvid[15:8], nvid[7:0], misc0, misc1,
                         8'h00, 8'h00, 8'h00, 8'h00};
    endcase
    return bytes[index];
  endfunction

  // A blanking line grows or shrinks by less than a line, so every frame
  // keeps its frame start while the stream moves
  function void begin_line();
    int step;
    line_length = line_symbols;
    if (line < v_active || adjust == 0)
      return;
    step = adjust;
    if (step > line_symbols - 24)
      step = line_symbols - 24;
    if (step < 24 - line_symbols)
      step = 24 - line_symbols;
    line_length += step;
    adjust -= step;
  endfunction

  function bit moving();
    return adjust != 0;
  endfunction

  // Slot of the word that carries the BS or SR of a line, before skew, for
  // the next line of that number, while the lines keep their length
  function bit marker_slot(int target);
    longint index = position == 0 ? symbols : symbols + line_length - position;
    int next_line = position == 0 ? line : (line + 1) % v_total;
    int lines_ahead = (target - next_line + v_total) % v_total;
    index += longint'(lines_ahead) * line_symbols;
    return index[0];
  endfunction

  // One symbol time on all lanes before skew: {replaced, injectable, k, byte}
  function void symbol_time(output bit [10:0] lanes [4]);
    bit active = line < v_active;
    bit control;
    bit injectable;
    bit lookalike;
    bit replaced;
    bit reset_lfsr;
    bit [7:0] key;
    bit [7:0] value [4];

    if (position == 0)
      begin_line();
    replaced = replace_lane >= 0 && line == replace_line && position == replace_position;

    control = 1'b0;
    injectable = 1'b0;
    lookalike = 1'b0;
    reset_lfsr = 1'b0;
    for (int l = 0; l < 4; l++)
      value[l] = 8'h00;

    // line header
    if (position == 0) begin
      control = 1'b1;
      reset_lfsr = bs_count % sr_interval == 0;
      for (int l = 0; l < 4; l++)
        value[l] = reset_lfsr ? SR : BS;
      bs_count++;
    end else if (position == 1) begin
      for (int l = 0; l < 4; l++)
        value[l] = {4'b0000, no_video, 2'b00, !active};
    end else if (position == 2) begin
      for (int l = 0; l < 4; l++)
        value[l] = mvid[7:0];
    end else if (position == 3) begin
      for (int l = 0; l < 4; l++)
        value[l] = maud;

    // vertical blanking, MSA in the first blanking line
    end else if (!active) begin
      if (line == v_active && position <= 15) begin
        control = position == 4 || position == 5 || position == 15;
        for (int l = 0; l < 4; l++)
          value[l] = control ? (position == 15 ? SE : SS) : msa_byte(l, position - 6);
      end else begin
        injectable = position >= 18 && position < line_length - 2;
      end

    // active line: dummies, BE, transfer units
    end else begin
      int be_position = line_length - data_length() - 1;
      if (position == be_position) begin
        control = 1'b1;
        for (int l = 0; l < 4; l++)
          value[l] = BE;
      end else if (position > be_position) begin
        int offset = position - be_position - 1;
        int slot = offset % 64;
        int valid = unit_valid(offset / 64);
        int index = data_before(offset / 64) + slot;
        if (slot < valid && index < data_symbols()) begin
          lookalike = position >= line_length - marker_tail;
          for (int l = 0; l < 4; l++) begin
            bit [23:0] colour = pixel(4 * (index / 3) + l);
            value[l] = colour[8 * (2 - index % 3) +: 8];
          end
        end else if (slot == valid) begin
          control = 1'b1;
          for (int l = 0; l < 4; l++)
            value[l] = FS;
        end else if (slot == 63) begin
          control = 1'b1;
          for (int l = 0; l < 4; l++)
            value[l] = FE;
        end else begin
          for (int l = 0; l < 4; l++)
            value[l] = 8'h00;
        end
      end
    end

    // scrambler, shared by the lanes
    if (reset_lfsr) begin
      lfsr = 16'hFFFF;
      key = 8'h00;
    end else begin
      for (int i = 0; i < 8; i++) begin
        bit out_bit = lfsr[15];
        key[i] = out_bit;
        lfsr = lfsr << 1;
        if (out_bit)
          lfsr ^= 16'h0039;
      end
    end
    for (int l = 0; l < 4; l++) begin
      bit [7:0] sent = value[l];
      if (!control && scramble)
        sent ^= key;
      if (lookalike)
        sent = position % 2 ? SR : BS;
      lanes[l] = {replaced && l == replace_lane, injectable, control, sent};
    end
    if (replaced)
      replace_lane = -1;

    symbols++;
    position++;
    if (position >= line_length) begin
      position = 0;
      line++;
      if (line >= v_total) begin
        line = 0;
        frame++;
      end
    end
  endfunction

  function bit [9:0] encode_lane(int l, bit [10:0] symbol, bit slot);
    bit [9:0] code;
    bit pattern_error = pattern_words > 0 && l == pattern_lane && slot == 0 &&
                        pattern_phase % (pattern_bad + pattern_good) < pattern_bad;
    if (spacing[l] > 0)
      spacing[l]--;
    if (pattern_error)
      return encoders[l].code_error();
    if (symbol[8] && symbol[7:0] == SR && l == corrupt_sr_lane) begin
      corrupt_sr_lane = -1;
      return encoders[l].code_error();
    end
    if (symbol[9] && spacing[l] == 0 && isolated_code[l] > 0) begin
      isolated_code[l]--;
      spacing[l] = 16;
      return encoders[l].code_error();
    end
    if (symbol[9] && spacing[l] == 0 && isolated_disparity[l] > 0) begin
      isolated_disparity[l]--;
      spacing[l] = 16;
      return encoders[l].disparity_error();
    end
    // A replaced symbol leaves the source's own disparity as the symbol it stands for would
    if (symbol[10]) begin
      code = encoder_8b10b::code_at(1'b1, replace_code, encoders[l].running_positive);
      void'(encoders[l].encode(symbol[8], symbol[7:0]));
      replacements++;
      return code;
    end
    if (!symbol[8])
      data_sent[l][slot][encoders[l].running_positive][symbol[7:0]] = 1'b1;
    return encoders[l].encode(symbol[8], symbol[7:0]);
  endfunction

  function bit [79:0] next_word();
    bit [79:0] word;
    bit [10:0] lanes [4];
    for (int slot = 0; slot < 2; slot++) begin
      symbol_time(lanes);
      for (int l = 0; l < 4; l++) begin
        bit [10:0] sent;
        delay[l].push_back(lanes[l]);
        sent = delay[l].pop_front();
        word[20 * l + 10 * slot +: 10] = encode_lane(l, sent, slot[0]);
      end
    end
    if (pattern_words > 0) begin
      pattern_words--;
      pattern_phase++;
    end
    return word;
  endfunction

  // Isolated errors go into vertical-blanking dummies, one a word at most
  function void add_code_errors(int lane, int count);
    isolated_code[lane] += count;
  endfunction

  function void add_disparity_errors(int lane, int count);
    isolated_disparity[lane] += count;
  endfunction

  function bit errors_pending();
    int total = pattern_words;
    for (int l = 0; l < 4; l++)
      total += isolated_code[l] + isolated_disparity[l];
    return total != 0;
  endfunction

  // Bins of data_sent not reached since the last clear
  function int data_missing();
    int missing = 0;
    foreach (data_sent[l, slot, rd, value])
      missing += !data_sent[l][slot][rd][value];
    return missing;
  endfunction

  function void clear_data_sent();
    foreach (data_sent[l, slot, rd, value])
      data_sent[l][slot][rd][value] = 1'b0;
  endfunction

  // One symbol of one lane at a line and position replaced by a control
  // code in the form that lane's running disparity expects, for example BS
  // or SR on that lane alone. The scrambler and the encoder carry on as for
  // the symbol it replaces.
  function void replace_symbol(int lane, int line, int position, bit [7:0] code);
    replace_lane = lane;
    replace_line = line;
    replace_position = position;
    replace_code = code;
  endfunction

  // One lane's symbols go one symbol late from the next one on, behind a
  // 0x00 data symbol, until resume_lane drops that lane's latest symbol. In
  // between the other lanes are unchanged, so the lane's symbols are simply
  // wrong for a stretch and its skew is the same before and after.
  function void delay_lane(int lane);
    delay[lane].push_back(11'h000);
  endfunction

  function void resume_lane(int lane);
    void'(delay[lane].pop_back());
  endfunction

  // Code errors in slot 0 of one lane: bad words, then good words, repeated
  function void error_pattern(int lane, int bad, int good, int words);
    pattern_lane = lane;
    pattern_bad = bad;
    pattern_good = good;
    pattern_words = words;
    pattern_phase = 0;
  endfunction
endclass
