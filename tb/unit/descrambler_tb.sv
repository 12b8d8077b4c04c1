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
  logic        reset_first;
  logic        reset_second;
  logic        sync_drop;
  logic [17:0] lane_out;
  logic        out_valid;
  logic        synced;

  descrambler dut (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .lane_in(lane_in),
    .in_valid(in_valid),
    .reset_first(reset_first),
    .reset_second(reset_second),
    .sync_drop(sync_drop),
    .lane_out(lane_out),
    .out_valid(out_valid),
    .synced(synced)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Eight steps of the specification's model, returning the key byte
  function automatic logic [7:0] key_byte(inout logic [15:0] lfsr);
    logic top;
    for (int i = 0; i < 8; i++) begin
      top = lfsr[15];
      key_byte[i] = top;
      lfsr = {lfsr[14:0], 1'b0};
      if (top) lfsr ^= 16'h0039;
    end
  endfunction

  // Line starts on the four lanes, as this lane and the flags see them
  typedef enum int {
    START_BS,
    START_SR,
    START_SR_SEVERAL,
    START_SR_SEVERAL_NOT_HERE,
    START_SR_LONE
  } start_t;

  typedef struct {
    logic [8:0] sent;
    logic [8:0] plain;
    logic       reset_all;
    logic       reset_several;
  } symbol_t;

  // Source of one lane: lines of BS (SR every third line), BE and data. The
  // odd line length puts SR in slot 0 and slot 1 in turn. Every sixth line
  // starts with SR on two or three lanes, this one or others, or with SR on
  // this lane alone in place of BS.
  logic [15:0] scrambler;
  int          symbol_time;
  int          line_number;
  start_t      start_kind;

  function automatic symbol_t next_symbol();
    symbol_t symbol;
    int      position;
    position = symbol_time % LINE;
    symbol.reset_all = 1'b0;
    symbol.reset_several = 1'b0;
    if (position == 0) begin
      line_number = symbol_time / LINE;
      if (line_number % 3 == 2) start_kind = START_SR;
      else if (line_number % 6 == 1) start_kind = start_t'($urandom_range(START_SR_LONE, START_SR_SEVERAL));
      else start_kind = START_BS;
      case (start_kind)
        START_SR: begin
          symbol.sent = 9'h11C;
          symbol.reset_all = 1'b1;
          scrambler = 16'hFFFF;
        end
        START_SR_SEVERAL: begin
          symbol.sent = 9'h11C;
          symbol.reset_several = 1'b1;
          scrambler = 16'hFFFF;
        end
        START_SR_SEVERAL_NOT_HERE: begin
          symbol.sent = 9'h1BC;
          symbol.reset_several = 1'b1;
          scrambler = 16'hFFFF;
        end
        START_SR_LONE: begin
          symbol.sent = 9'h11C;
          void'(key_byte(scrambler));
        end
        default: begin
          symbol.sent = 9'h1BC;
          void'(key_byte(scrambler));
        end
      endcase
      symbol.plain = symbol.sent;
    end else if (position == 4) begin
      symbol.plain = 9'h1FB;
      symbol.sent = symbol.plain;
      void'(key_byte(scrambler));
    end else begin
      symbol.plain = {1'b0, 8'($urandom)};
      symbol.sent = {1'b0, symbol.plain[7:0] ^ key_byte(scrambler)};
    end
    symbol_time++;
    return symbol;
  endfunction

  // Receiver model: the LFSR as the specification sets and advances it, and
  // scrambler sync
  logic [15:0] receiver;
  logic        receiver_known;
  logic        model_synced;

  typedef struct {
    logic       valid;
    logic       enable;
    logic       drop;
    symbol_t    symbol [2];
  } word_t;

  word_t pending;
  int    errors;
  int    checked_data;
  int    checked_plain;
  int    checked_after_gap;
  int    checked_unsynced;
  int    checked_bypass;
  int    reset_seen [2];
  int    several_seen;
  int    lone_seen;
  int    slips;
  bit    after_gap;

  task automatic fault(input string text);
    if (errors < 20) $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // Output check, one cycle after the input. A drop acts on the whole word
  // and an SR on four lanes from its own slot on, so a word that has both
  // leaves the descrambler in sync.
  task automatic check();
    logic [8:0] got;
    logic [7:0] key;
    logic [8:0] want;
    bit         gap_word;
    gap_word = after_gap;
    if (pending.drop) model_synced = 1'b0;
    if (out_valid !== pending.valid) fault("out_valid");
    for (int s = 0; s < 2; s++) begin
      got = lane_out[9*s +: 9];
      if (pending.symbol[s].reset_all) begin
        receiver = 16'hFFFF;
        receiver_known = 1'b1;
        model_synced = 1'b1;
        reset_seen[s]++;
        key = 8'h00;
      end else begin
        key = key_byte(receiver);
      end
      if (!pending.valid) continue;
      if (pending.symbol[s].sent[8]) begin
        if (got !== pending.symbol[s].sent) fault($sformatf("control symbol changed to %h", got));
      end else if (!pending.enable) begin
        checked_bypass++;
        if (got !== pending.symbol[s].sent) fault("bypass changed data");
      end else if (receiver_known) begin
        want = {1'b0, pending.symbol[s].sent[7:0] ^ key};
        checked_data++;
        if (!model_synced) checked_unsynced++;
        if (gap_word) checked_after_gap++;
        if (got !== want) fault($sformatf("data %h, expected %h", got, want));
        if (model_synced) begin
          checked_plain++;
          if (got !== pending.symbol[s].plain) fault($sformatf("data %h in sync, sent %h", got, pending.symbol[s].plain));
        end
      end
    end
    if (pending.valid) after_gap = 1'b0;
    if (synced !== model_synced) fault($sformatf("synced %b, expected %b", synced, model_synced));
  endtask

  initial begin
    int gap;
    bit slip;
    bit in_gap;
    errors = 0;
    checked_data = 0;
    checked_plain = 0;
    checked_after_gap = 0;
    checked_unsynced = 0;
    checked_bypass = 0;
    reset_seen = '{0, 0};
    several_seen = 0;
    lone_seen = 0;
    slips = 0;
    after_gap = 1'b0;
    in_gap = 1'b0;
    symbol_time = 0;
    scrambler = 16'h1234;
    receiver = 16'h0000;
    receiver_known = 1'b0;
    model_synced = 1'b0;
    pending.valid = 1'b0;
    pending.enable = 1'b1;
    pending.drop = 1'b0;
    pending.symbol[0] = '{sent: 9'h000, plain: 9'h000, reset_all: 1'b0, reset_several: 1'b0};
    pending.symbol[1] = pending.symbol[0];
    enable = 1'b1;
    in_valid = 1'b0;
    lane_in = '0;
    reset_first = 1'b0;
    reset_second = 1'b0;
    sync_drop = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      if (rst_n) check();

      // A link reset in mid-stream leaves the descrambler out of sync
      if (c == CYCLES / 2) begin
        rst_n = 1'b0;
        #1;
        if (synced !== 1'b0 || out_valid !== 1'b0) fault("reset");
        model_synced = 1'b0;
        receiver_known = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        pending.valid = 1'b0;
        pending.drop = 1'b0;
        pending.symbol[0].reset_all = 1'b0;
        pending.symbol[1].reset_all = 1'b0;
      end

      // Bypass phases
      if (c % 500 == 300) enable = 1'b0;
      if (c % 500 == 400) enable = 1'b1;

      // One word a cycle. Words in a gap are not valid, and some carry junk,
      // SR included, in place of the lane's symbols. A gap may end at a new
      // alignment that reads the lane a symbol later, which drops sync.
      gap = $urandom_range(7);
      slip = 1'b0;
      if (gap == 0) begin
        in_gap = 1'b1;
      end else if (in_gap) begin
        in_gap = 1'b0;
        after_gap = 1'b1;
        slip = ($urandom_range(3) == 0);
      end
      if (slip) begin
        void'(next_symbol());
        slips++;
      end
      pending.enable = enable;
      pending.valid = !in_gap;
      pending.drop = slip;
      pending.symbol[0] = next_symbol();
      pending.symbol[1] = next_symbol();
      for (int s = 0; s < 2; s++) begin
        if (pending.symbol[s].reset_several) several_seen++;
        if (pending.symbol[s].sent == 9'h11C && !pending.symbol[s].reset_all && !pending.symbol[s].reset_several) lone_seen++;
        if (pending.symbol[s].reset_several) pending.drop = 1'b1;
      end
      reset_first = pending.symbol[0].reset_all;
      reset_second = pending.symbol[1].reset_all;
      sync_drop = pending.drop;
      in_valid = pending.valid;
      lane_in = {pending.symbol[1].sent, pending.symbol[0].sent};
      if (in_gap && !reset_first && !reset_second && $urandom_range(1) == 0) begin
        lane_in = {($urandom_range(3) == 0) ? 9'h11C : 9'($urandom), 9'($urandom)};
      end
    end

    $display("%0d data bytes descrambled (%0d in sync, %0d out of sync, %0d first after a gap), %0d passed in bypass",
             checked_data, checked_plain, checked_unsynced, checked_after_gap, checked_bypass);
    $display("SR on four lanes in slot 0 %0d and slot 1 %0d times, on several lanes %0d, on this lane alone %0d, slips %0d",
             reset_seen[0], reset_seen[1], several_seen, lone_seen, slips);
    if (errors == 0 && checked_plain > 4000 && checked_unsynced > 300 && checked_after_gap > 300 && checked_bypass > 500
        && reset_seen[0] > 10 && reset_seen[1] > 10 && several_seen > 10 && lone_seen > 10 && slips > 10) begin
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
