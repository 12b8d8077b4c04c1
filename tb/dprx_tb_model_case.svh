// Cases of the reference model: the bench's source must give the same link
// words, and the block must show the case's pixels

function automatic string read_text(string path);
  int file = $fopen(path, "r");
  string text = "";
  string line;
  if (file == 0)
    return "";
  while (!$feof(file)) begin
    if ($fgets(line, file) > 0)
      text = {text, line};
  end
  $fclose(file);
  return text;
endfunction

function automatic int value_position(string text, string key);
  string pattern = {"\"", key, "\":"};
  for (int i = 0; i + pattern.len() <= text.len(); i++)
    if (text.substr(i, i + pattern.len() - 1) == pattern)
      return i + pattern.len();
  return -1;
endfunction

function automatic real json_number(string text, string key);
  int position = value_position(text, key);
  real value;
  if (position < 0 || $sscanf(text.substr(position, text.len() - 1), "%f", value) != 1) begin
    fail($sformatf("case parameter %s missing", key));
    return 0.0;
  end
  return value;
endfunction

function automatic int json_int(string text, string key);
  return int'(json_number(text, key));
endfunction

function automatic bit json_bool(string text, string key);
  int position = value_position(text, key);
  if (position < 0) begin
    fail($sformatf("case parameter %s missing", key));
    return 1'b0;
  end
  while (text[position] == " ")
    position++;
  return text.substr(position, position + 3) == "true";
endfunction

function automatic void json_list(string text, string key, output int values [4]);
  int position = value_position(text, key);
  int count = 0;
  int value = -1;
  values = '{0, 0, 0, 0};
  if (position < 0) begin
    fail($sformatf("case parameter %s missing", key));
    return;
  end
  for (int i = position; i < text.len() && text[i] != "]" && count < 4; i++) begin
    if (text[i] >= "0" && text[i] <= "9")
      value = (value < 0 ? 0 : 10 * value) + int'(text[i] - "0");
    else if (value >= 0) begin
      values[count++] = value;
      value = -1;
    end
  end
  if (value >= 0 && count < 4)
    values[count++] = value;
  if (count != 4)
    fail($sformatf("case parameter %s holds %0d values", key, count));
endfunction

// A source set up as the case describes, at the start of its stream
function automatic dp_source case_source(string text);
  dp_source stream = new(1'b0);
  int skews [4];
  stream.configure(json_int(text, "h_active"), json_int(text, "line_symbols"), json_int(text, "v_active"),
                   json_int(text, "v_total"), json_int(text, "H_TOTAL"));
  stream.content_rule = 1;
  stream.tu_valid = json_int(text, "tu_valid");
  stream.last_tu_fill = json_bool(text, "close_last_tu");
  stream.sr_interval = json_int(text, "sr_interval");
  stream.scramble = json_bool(text, "scramble");
  stream.mvid = 24'(json_int(text, "mvid"));
  stream.nvid = 24'(json_int(text, "nvid"));
  stream.maud = 8'h00;
  stream.msa_htotal = 16'(json_int(text, "htotal"));
  stream.msa_hstart = 16'(json_int(text, "hstart"));
  stream.msa_hsync = {1'(json_int(text, "hsp")), 15'(json_int(text, "hsw"))};
  stream.msa_vtotal = 16'(json_int(text, "vtotal"));
  stream.msa_vstart = 16'(json_int(text, "vstart"));
  stream.msa_vsync = {1'(json_int(text, "vsp")), 15'(json_int(text, "vsw"))};
  stream.msa_hwidth = 16'(json_int(text, "hwidth"));
  stream.msa_vheight = 16'(json_int(text, "vheight"));
  stream.misc0 = 8'(json_int(text, "misc0"));
  stream.misc1 = 8'(json_int(text, "misc1"));
  stream.start_at(-1, stream.v_active, 0, 0);
  json_list(text, "lane_skew", skews);
  stream.set_skew(skews[0], skews[1], skews[2], skews[3]);
  return stream;
endfunction

function automatic raster case_raster(string text);
  raster r = new();
  r.h_active = json_int(text, "H_ACTIVE");
  r.h_sync_start = json_int(text, "H_SYNC_START");
  r.h_sync_end = json_int(text, "H_SYNC_END");
  r.h_total = json_int(text, "H_TOTAL");
  r.v_active = json_int(text, "V_ACTIVE");
  r.v_sync_start = json_int(text, "V_SYNC_START");
  r.v_sync_end = json_int(text, "V_SYNC_END");
  r.v_total = json_int(text, "V_TOTAL");
  return r;
endfunction

// The bench's words and pairs against the case files
task automatic compare_case(string name, string text);
  bit [79:0] words [16384];
  bit [49:0] pairs [16384];
  dp_source stream = case_source(text);
  int link_words = json_int(text, "link_words");
  int pair_count = json_int(text, "pairs");
  int width = json_int(text, "h_active");
  int height = json_int(text, "v_active");
  int wrong = 0;

  foreach (words[i])
    words[i] = '1;
  foreach (pairs[i])
    pairs[i] = '1;
  $readmemh({"tests/cases/", name, ".link.hex"}, words);
  $readmemh({"tests/cases/", name, ".pairs.hex"}, pairs);
  if (link_words > 16384 || pair_count > 16384 || link_words == 0 || pair_count == 0) begin
    fail($sformatf("case %s: %0d words and %0d pairs", name, link_words, pair_count));
    return;
  end

  for (int i = 0; i < link_words; i++) begin
    bit [79:0] word = stream.next_word();
    if (word !== words[i]) begin
      if (wrong < 4)
        fail($sformatf("case %s word %0d: bench %h, case %h", name, i, word, words[i]));
      wrong++;
    end
  end
  if (words[link_words - 1] === '1 || words[link_words] !== '1)
    fail($sformatf("case %s: link file does not hold %0d words", name, link_words));

  for (int i = 0; i < pair_count; i++) begin
    int frame = i / (height * width / 2);
    int line = (i / (width / 2)) % height;
    int pair = i % (width / 2);
    bit [49:0] expected = {line == 0 && pair == 0, pair == 0,
                           8'(frame), 8'(line), 8'(2 * pair + 1), 8'(frame), 8'(line), 8'(2 * pair)};
    if (pairs[i] !== expected) begin
      if (wrong < 4)
        fail($sformatf("case %s pair %0d: %h, expected %h", name, i, pairs[i], expected));
      wrong++;
    end
  end
  if (pairs[pair_count - 1] === '1 || pairs[pair_count] !== '1)
    fail($sformatf("case %s: pairs file does not hold %0d pairs", name, pair_count));
  $display("model_case %s: %0d words and %0d pairs compared, %0d differ", name, link_words, pair_count, wrong);
endtask

// The case's stream on link A, shown by the block on the case's raster
task automatic show_case(string name, string text, bit first);
  raster r;
  int symbols;
  real period;

  r = case_raster(text);
  symbols = json_int(text, "line_symbols");
  period = genlocked_period(r, symbols);
  if (period - json_number(text, "genlocked_pixel_period_ns") > 0.001 ||
      json_number(text, "genlocked_pixel_period_ns") - period > 0.001)
    fail($sformatf("case %s: genlocked period %0.4f ns, bench computes %0.4f", name,
                   json_number(text, "genlocked_pixel_period_ns"), period));
  u_video.content_rule = 1;
  u_video.allowed_stretches = 1;
  if (first) begin
    bring_up(r, symbols, period, 1'b1);
  end else begin
    wait_line(2);
    active_raster = r;
    line_symbols = symbols;
    pixel_period_ns = period;
    commit_raster(r);
    while (u_video.commit_pending)
      @(u_video.frame_started);
    u_pll.set_centre(period);
  end
  write_reg(LINK_A + LINK_CONTROL, json_bool(text, "scramble"));
  source_a = case_source(text);
  if (first) begin
    u_link_a.powered = 1'b1;
  end
  u_video.allow_fill_after[0] = 1'b0;
  u_video.allow_frame_jump[0] = 1'b1;
  restart_link(0);
  wait_for_input(0, 60, $sformatf("case %s", name));
  u_video.allow_frame_jump[0] = 1'b0;
  u_video.expect_source = 0;
  u_video.allow_fill_frames = 1'b0;
  wait_frames(3);
  settle();
  u_registers.expect_reg(LINK_A + LINK_MSA_H, {source_a.msa_htotal, source_a.msa_hwidth});
  u_registers.expect_reg(LINK_A + LINK_MSA_V, {source_a.msa_vtotal, source_a.msa_vheight});
  $display("model_case %s: shown from frame %0d, %0d frames of input A checked", name, u_video.last_field,
           u_video.source_frames[0]);
  u_video.expect_source = -1;
  u_video.allow_fill_frames = 1'b1;
  u_video.allow_fill_after[0] = 1'b1;
  stop_link(0);
  wait_frames(2);
endtask

task automatic test_model_case();
  string names [3] = '{"sr_every_4_lines", "unscrambled", "short_raster"};
  string texts [3];

  watchdog_ns = 4.4e6;
  foreach (names[i]) begin
    texts[i] = read_text({"tests/cases/", names[i], ".json"});
    if (texts[i].len() == 0)
      fail($sformatf("case %s: no parameters file", names[i]));
    else
      compare_case(names[i], texts[i]);
  end
  if (total_errors() != 0)
    return;
  foreach (names[i])
    show_case(names[i], texts[i], i == 0);
endtask
