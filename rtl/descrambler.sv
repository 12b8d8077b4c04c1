`default_nettype none

// Descrambles the two symbols of one aligned lane word per link cycle. The
// LFSR moves sixteen steps in every cycle through a precomputed matrix, so its
// loop is one level of XOR trees and a mux for SR. The key bits of both
// bytes come from the same cycle's state through a second matrix. The SR
// flags come from all four lanes, and the LFSR moves in cycles without valid
// data as well, because the deskew passes one word a cycle in any case.

module descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [17:0] lane_in,
  input  logic        in_valid,
  input  logic        reset_first,
  input  logic        reset_second,
  input  logic        sync_drop,
  output logic [17:0] lane_out,
  output logic        out_valid,
  output logic        synced
);

  localparam logic [15:0] SEED = 16'hFFFF;

  // x^16+x^5+x^4+x^3+1, Galois form, shifting toward bit 15
  function automatic logic [15:0] step(input logic [15:0] state);
    step = {state[14:0], 1'b0} ^ (state[15] ? 16'h0039 : 16'h0000);
  endfunction

  function automatic logic [15:0] advance(input logic [15:0] state, input int steps);
    advance = state;
    for (int n = 0; n < steps; n++) begin
      advance = step(advance);
    end
  endfunction

  // Row i holds the state bits that XOR into bit i after sixteen steps
  function automatic logic [15:0][15:0] advance_matrix();
    logic [15:0] column;
    advance_matrix = '0;
    for (int j = 0; j < 16; j++) begin
      column = advance(16'(1) << j, 16);
      for (int i = 0; i < 16; i++) begin
        advance_matrix[i][j] = column[i];
      end
    end
  endfunction

  // Row n holds the state bits that XOR into the n-th key bit
  function automatic logic [15:0][15:0] key_matrix();
    logic [15:0] column;
    key_matrix = '0;
    for (int j = 0; j < 16; j++) begin
      column = 16'(1) << j;
      for (int n = 0; n < 16; n++) begin
        key_matrix[n][j] = column[15];
        column = step(column);
      end
    end
  endfunction

  function automatic logic [15:0] multiply(input logic [15:0][15:0] matrix, input logic [15:0] state);
    for (int i = 0; i < 16; i++) begin
      multiply[i] = ^(matrix[i] & state);
    end
  endfunction

  function automatic logic [7:0] seed_key();
    logic [15:0] state;
    state = SEED;
    for (int n = 0; n < 8; n++) begin
      seed_key[n] = state[15];
      state = step(state);
    end
  endfunction

  localparam logic [15:0][15:0] ADVANCE = advance_matrix();
  localparam logic [15:0][15:0] KEY = key_matrix();
  localparam logic [15:0]       SEED_ADVANCED = advance(SEED, 8);
  localparam logic [7:0]        SEED_KEY = seed_key();

  logic [15:0] lfsr;
  logic [15:0] key;
  logic [7:0]  key_second;
  logic [7:0]  mask_first;
  logic [7:0]  mask_second;
  logic [15:0] lfsr_next;

  // Key bits
  assign key = multiply(KEY, lfsr);
  assign key_second = reset_first ? SEED_KEY : key[15:8];
  assign mask_first = key[7:0] & {8{enable && !lane_in[8]}};
  assign mask_second = key_second & {8{enable && !lane_in[17]}};

  // State after both symbols
  assign lfsr_next = reset_second ? SEED : (reset_first ? SEED_ADVANCED : multiply(ADVANCE, lfsr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= SEED;
      synced <= 1'b0;
      lane_out <= '0;
      out_valid <= 1'b0;
    end else begin
      lfsr <= lfsr_next;
      synced <= reset_first || reset_second || (synced && !sync_drop);
      lane_out <= {lane_in[17], lane_in[16:9] ^ mask_second, lane_in[8], lane_in[7:0] ^ mask_first};
      out_valid <= in_valid;
    end
  end

endmodule

`default_nettype wire
