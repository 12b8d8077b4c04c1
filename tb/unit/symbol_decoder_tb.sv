`default_nettype none

// Unit bench for symbol_decoder

module symbol_decoder_tb;

  logic        clk;
  logic        rst_n;
  logic [19:0] symbols;
  logic [17:0] decoded;
  logic [1:0]  code_error;
  logic [1:0]  disparity_error;

  symbol_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .symbols(symbols),
    .decoded(decoded),
    .code_error(code_error),
    .disparity_error(disparity_error)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Encoder, abcdei and fghj written with a and f on the left, RD- column
  function automatic logic [5:0] six_minus(input int x);
    logic [5:0] codes [32];
    codes = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
              6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
              6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
              6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return codes[x];
  endfunction

  function automatic logic [3:0] four_minus(input int y, input logic alternate);
    logic [3:0] codes [8];
    codes = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    return (y == 7 && alternate) ? 4'b0111 : codes[y];
  endfunction

  function automatic int ones(input logic [9:0] bits, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) count += int'(bits[i]);
    return count;
  endfunction

  // A block of RD- form is sent complemented from RD+ when unbalanced or one of 111000, 1100
  function automatic logic [5:0] six_code(input logic [5:0] minus, input logic rd);
    if (rd && (ones(10'(minus), 6) != 3 || minus == 6'b111000)) return ~minus;
    return minus;
  endfunction

  function automatic logic [3:0] four_code(input logic [3:0] minus, input logic rd);
    if (rd && (ones(10'(minus), 4) != 2 || minus == 4'b1100)) return ~minus;
    return minus;
  endfunction

  // Sub-block rule for the running disparity
  function automatic logic block_rd(input logic [5:0] block, input int width, input logic rd);
    int count;
    count = ones(10'(block), width);
    if (2 * count > width) return 1'b1;
    if (2 * count < width) return 1'b0;
    if (width == 6 && block == 6'b000111) return 1'b1;
    if (width == 6 && block == 6'b111000) return 1'b0;
    if (width == 4 && block[3:0] == 4'b0011) return 1'b1;
    if (width == 4 && block[3:0] == 4'b1100) return 1'b0;
    return rd;
  endfunction

  function automatic logic [9:0] pack(input logic [5:0] six, input logic [3:0] four);
    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // Running disparity after a received symbol
  function automatic logic next_rd(input logic [9:0] code, input logic rd);
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    six = {code[0], code[1], code[2], code[3], code[4], code[5]};
    four = {code[6], code[7], code[8], code[9]};
    middle = block_rd(six, 6, rd);
    return block_rd({2'b00, four}, 4, middle);
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] value, input logic control, input logic rd);
    int         x;
    int         y;
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic       alternate;
    x = int'(value[4:0]);
    y = int'(value[7:5]);
    six = (control && x == 28) ? six_code(6'b001111, rd) : six_code(six_minus(x), rd);
    middle = block_rd(six, 6, rd);
    alternate = control || (!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14));
    four = four_code(four_minus(y, alternate), middle);
    if (control && x == 28 && !middle) four = ~four_code(four_minus(y, alternate), 1'b1);
    return pack(six, four);
  endfunction

  // Code sets for each entry disparity, built from the encoder
  logic       valid_at [2][1024];
  logic [8:0] meaning [2][1024];
  logic [7:0] control_values [12];

  initial begin
    control_values = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 1024; c++) valid_at[rd][c] = 1'b0;
      for (int v = 0; v < 256; v++) begin
        valid_at[rd][encode(8'(v), 1'b0, rd[0])] = 1'b1;
        meaning[rd][encode(8'(v), 1'b0, rd[0])] = {1'b0, 8'(v)};
      end
      for (int i = 0; i < 12; i++) begin
        valid_at[rd][encode(control_values[i], 1'b1, rd[0])] = 1'b1;
        meaning[rd][encode(control_values[i], 1'b1, rd[0])] = {1'b1, control_values[i]};
      end
    end
  end

  // Stimulus queue with expected results
  typedef struct {
    logic [9:0] code;
    logic       code_error;
    logic       disparity_error;
    logic [8:0] meaning;
  } expect_t;

  expect_t stream [$];
  logic    model_rd;

  task automatic send(input logic [9:0] code);
    expect_t entry;
    entry.code = code;
    entry.code_error = !(valid_at[0][code] || valid_at[1][code]);
    entry.disparity_error = !entry.code_error && !valid_at[model_rd][code];
    entry.meaning = valid_at[model_rd][code] ? meaning[model_rd][code] : meaning[!model_rd][code];
    stream.push_back(entry);
    model_rd = next_rd(code, model_rd);
  endtask

  task automatic send_value(input logic [7:0] value, input logic control);
    send(encode(value, control, model_rd));
  endtask

  // K28.5 always flips the running disparity, D.21.5 never does
  task automatic set_rd(input logic rd);
    if (model_rd != rd) send_value(8'hBC, 1'b1);
  endtask

  task automatic set_slot(input int slot);
    if (stream.size() % 2 != slot) send_value(8'hB5, 1'b0);
  endtask

  int errors;
  int checked_codes;
  int checked_errors;

  task automatic check(input expect_t entry, input int slot);
    logic [8:0] got;
    got = decoded[9*slot +: 9];
    if (code_error[slot] !== entry.code_error || disparity_error[slot] !== entry.disparity_error) begin
      if (errors < 10) $display("flags: code %b slot %0d got code %b disparity %b, expected %b %b", entry.code, slot,
                                code_error[slot], disparity_error[slot], entry.code_error, entry.disparity_error);
      errors++;
    end else if (entry.code_error) begin
      checked_errors++;
      if (got !== 9'h000) begin
        if (errors < 10) $display("code error %b slot %0d decoded as %h, not data 0x00", entry.code, slot, got);
        errors++;
      end
    end else begin
      checked_codes++;
      if (got !== entry.meaning) begin
        if (errors < 10) $display("value: code %b slot %0d got %h expected %h", entry.code, slot, got, entry.meaning);
        errors++;
      end
    end
  endtask

  initial begin
    expect_t pipe [$];
    expect_t first;
    expect_t second;
    int      cycles;

    errors = 0;
    checked_codes = 0;
    checked_errors = 0;
    model_rd = 1'b0;
    #1;

    // Reference points: K28.5 is 0x17C from RD- and 0x283 from RD+
    if (encode(8'hBC, 1'b1, 1'b0) !== 10'h17C || encode(8'hBC, 1'b1, 1'b1) !== 10'h283) begin
      $display("bench encoder disagrees with K28.5");
      errors++;
    end

    // Every data byte and control code from both disparities, in both slots
    for (int slot = 0; slot < 2; slot++) begin
      for (int rd = 0; rd < 2; rd++) begin
        for (int v = 0; v < 256 + 12; v++) begin
          set_rd(rd[0]);
          set_slot(slot);
          if (v < 256) send_value(8'(v), 1'b0);
          else send_value(control_values[v - 256], 1'b1);
        end
      end
    end

    // A legal stream of random symbols
    for (int i = 0; i < 4000; i++) begin
      if ($urandom_range(15) == 0) send_value(control_values[$urandom_range(11)], 1'b1);
      else send_value(8'($urandom), 1'b0);
    end

    // Every 10-bit value from both disparities in both slots, which covers
    // each code error and each valid code of the wrong disparity
    for (int slot = 0; slot < 2; slot++) begin
      for (int rd = 0; rd < 2; rd++) begin
        for (int c = 0; c < 1024; c++) begin
          set_rd(rd[0]);
          set_slot(slot);
          send(10'(c));
        end
      end
    end

    // Random errors inside a legal stream
    for (int i = 0; i < 4000; i++) begin
      if ($urandom_range(7) == 0) send(10'($urandom));
      else send_value(8'($urandom), 1'b0);
    end
    set_slot(0);

    // Drive two symbols a cycle, check two cycles later
    rst_n = 1'b0;
    symbols = 20'h55555;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (stream.size() > 0 || pipe.size() > 0) begin
      @(negedge clk);
      if (cycles >= 2) begin
        first = pipe.pop_front();
        second = pipe.pop_front();
        check(first, 0);
        check(second, 1);
      end else if (code_error !== 2'b00 || disparity_error !== 2'b00) begin
        $display("error flag %b %b in cycle %0d after reset", code_error, disparity_error, cycles);
        errors++;
      end
      if (stream.size() > 0) begin
        first = stream.pop_front();
        second = stream.pop_front();
        symbols = {second.code, first.code};
        pipe.push_back(first);
        pipe.push_back(second);
      end else begin
        symbols = 20'h55555;
      end
      cycles++;
    end

    $display("%0d codes and %0d code errors checked in %0d cycles", checked_codes, checked_errors, cycles);
    if (errors == 0 && checked_codes > 10000 && checked_errors > 1000) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d mismatches)", errors);
      $error("symbol_decoder bench failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL (watchdog)");
    $error("symbol_decoder bench timed out");
    $finish;
  end

endmodule

`default_nettype wire
