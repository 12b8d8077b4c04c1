`default_nettype none

// Unit bench for descrambler

module descrambler_tb;

  localparam int LINE = 23;
  localparam int CYCLES = 6000;

  logic        clk;
  logic        rst_n;
  logic        enable;
  logic [17:0] lane_in;
  logic        in_valid;
  logic [17:0] lane_out;
  logic        out_valid;
  logic        synced;

  descrambler dut (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .lane_in(lane_in),
    .in_valid(in_valid),
    .lane_out(lane_out),
    .out_valid(out_valid),
    .synced(synced)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Reference scrambler in the form of the specification's model
  logic [15:0] scrambler;

  function automatic logic [7:0] scramble_byte(input logic [7:0] value);
    logic [7:0] result;
    logic       top;
    result = 8'h00;
    for (int i = 0; i < 8; i++) begin
      top = scrambler[15];
      result[i] = value[i] ^ top;
      scrambler = {scrambler[14:0], 1'b0};
      if (top) scrambler ^= 16'h0039;
    end
    return result;
  endfunction

  // Symbol stream: lines of BS or SR (every third line), BE, data. An odd
  // line length puts SR in slot 0 and slot 1 in turn.
  typedef struct {
    logic [8:0] sent;
    logic [8:0] plain;
  } symbol_t;

  int symbol_time;

  function automatic symbol_t next_symbol();
    symbol_t symbol;
    int      position;
    position = symbol_time % LINE;
    if (position == 0 && (symbol_time / LINE) % 3 == 2) begin
      symbol.plain = 9'h11C;
      symbol.sent = 9'h11C;
      scrambler = 16'hFFFF;
    end else if (position == 0 || position == 4) begin
      symbol.plain = (position == 0) ? 9'h1BC : 9'h1FB;
      symbol.sent = symbol.plain;
      void'(scramble_byte(8'h00));
    end else begin
      symbol.plain = {1'b0, 8'($urandom)};
      symbol.sent = {1'b0, scramble_byte(symbol.plain[7:0])};
    end
    symbol_time++;
    return symbol;
  endfunction

  typedef struct {
    logic       valid;
    logic       enable;
    symbol_t    symbol [2];
  } word_t;

  word_t pending;
  logic  model_synced;
  int    errors;
  int    checked_data;
  int    checked_bypass;
  int    reset_first_seen;
  int    reset_second_seen;

  task automatic fault(input string text);
    if (errors < 20) $display("cycle %0t: %s", $time, text);
    errors++;
  endtask

  // Output check, one cycle after the input
  task automatic check();
    logic [8:0] got;
    if (out_valid !== pending.valid) fault("out_valid");
    if (!pending.valid) return;
    for (int s = 0; s < 2; s++) begin
      got = lane_out[9*s +: 9];
      if (pending.symbol[s].sent == 9'h11C) begin
        model_synced = 1'b1;
        if (s == 0) reset_first_seen++;
        else reset_second_seen++;
      end
      if (pending.symbol[s].sent[8]) begin
        if (got !== pending.symbol[s].sent) fault($sformatf("control symbol changed to %h", got));
      end else if (!pending.enable) begin
        checked_bypass++;
        if (got !== pending.symbol[s].sent) fault("bypass changed data");
      end else if (model_synced) begin
        checked_data++;
        if (got !== pending.symbol[s].plain) fault($sformatf("data %h, expected %h", got, pending.symbol[s].plain));
      end
    end
    if (synced !== model_synced) fault("synced");
  endtask

  initial begin
    int gap;
    errors = 0;
    checked_data = 0;
    checked_bypass = 0;
    reset_first_seen = 0;
    reset_second_seen = 0;
    symbol_time = 0;
    scrambler = 16'h1234;
    model_synced = 1'b0;
    pending.valid = 1'b0;
    enable = 1'b1;
    in_valid = 1'b0;
    lane_in = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      check();

      // A link reset in mid-stream leaves the descrambler out of sync
      if (c == CYCLES / 2) begin
        rst_n = 1'b0;
        #1;
        if (synced !== 1'b0 || out_valid !== 1'b0) fault("reset");
        model_synced = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end

      // Bypass phases
      if (c % 500 == 300) enable = 1'b0;
      if (c % 500 == 400) enable = 1'b1;

      // Gaps carry junk, SR included, that must be ignored
      gap = $urandom_range(7);
      pending.enable = enable;
      if (gap == 0) begin
        in_valid = 1'b0;
        lane_in = {($urandom_range(3) == 0) ? 9'h11C : 9'($urandom), 9'($urandom)};
        pending.valid = 1'b0;
      end else begin
        in_valid = 1'b1;
        pending.valid = 1'b1;
        pending.symbol[0] = next_symbol();
        pending.symbol[1] = next_symbol();
        lane_in = {pending.symbol[1].sent, pending.symbol[0].sent};
      end
    end

    $display("%0d data bytes descrambled, %0d passed in bypass, SR in slot 0 %0d and slot 1 %0d times",
             checked_data, checked_bypass, reset_first_seen, reset_second_seen);
    if (errors == 0 && checked_data > 5000 && checked_bypass > 500 && reset_first_seen > 10 && reset_second_seen > 10) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $error("descrambler bench failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL (watchdog)");
    $error("descrambler bench timed out");
    $finish;
  end

endmodule

`default_nettype wire
