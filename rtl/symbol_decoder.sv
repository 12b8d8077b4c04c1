`default_nettype none

// Decodes the two 8b/10b symbols of one lane word per link cycle. The input
// word is registered first. Every symbol's validity and exit disparity for
// either entry disparity come from its own ten bits in parallel, so the
// running disparity passes from slot 0 to slot 1 and on to the next cycle
// through two muxes only.

module symbol_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] symbols,
  output logic [17:0] decoded,
  output logic [1:0]  code_error,
  output logic [1:0]  disparity_error
);

  typedef struct packed {
    logic       valid_from_negative;
    logic       valid_from_positive;
    logic       positive_from_negative;
    logic       positive_from_positive;
    logic       control;
    logic [7:0] value;
  } symbol_class_t;

  // 5b/6b table, abcdei with a on the left: {EDCBA, valid from RD-, valid from RD+}
  function automatic logic [6:0] six_table(input logic [5:0] six);
    case (six)
      6'b100111: six_table = {5'd0, 2'b10};
      6'b011000: six_table = {5'd0, 2'b01};
      6'b011101: six_table = {5'd1, 2'b10};
      6'b100010: six_table = {5'd1, 2'b01};
      6'b101101: six_table = {5'd2, 2'b10};
      6'b010010: six_table = {5'd2, 2'b01};
      6'b110001: six_table = {5'd3, 2'b11};
      6'b110101: six_table = {5'd4, 2'b10};
      6'b001010: six_table = {5'd4, 2'b01};
      6'b101001: six_table = {5'd5, 2'b11};
      6'b011001: six_table = {5'd6, 2'b11};
      6'b111000: six_table = {5'd7, 2'b10};
      6'b000111: six_table = {5'd7, 2'b01};
      6'b111001: six_table = {5'd8, 2'b10};
      6'b000110: six_table = {5'd8, 2'b01};
      6'b100101: six_table = {5'd9, 2'b11};
      6'b010101: six_table = {5'd10, 2'b11};
      6'b110100: six_table = {5'd11, 2'b11};
      6'b001101: six_table = {5'd12, 2'b11};
      6'b101100: six_table = {5'd13, 2'b11};
      6'b011100: six_table = {5'd14, 2'b11};
      6'b010111: six_table = {5'd15, 2'b10};
      6'b101000: six_table = {5'd15, 2'b01};
      6'b011011: six_table = {5'd16, 2'b10};
      6'b100100: six_table = {5'd16, 2'b01};
      6'b100011: six_table = {5'd17, 2'b11};
      6'b010011: six_table = {5'd18, 2'b11};
      6'b110010: six_table = {5'd19, 2'b11};
      6'b001011: six_table = {5'd20, 2'b11};
      6'b101010: six_table = {5'd21, 2'b11};
      6'b011010: six_table = {5'd22, 2'b11};
      6'b111010: six_table = {5'd23, 2'b10};
      6'b000101: six_table = {5'd23, 2'b01};
      6'b110011: six_table = {5'd24, 2'b10};
      6'b001100: six_table = {5'd24, 2'b01};
      6'b100110: six_table = {5'd25, 2'b11};
      6'b010110: six_table = {5'd26, 2'b11};
      6'b110110: six_table = {5'd27, 2'b10};
      6'b001001: six_table = {5'd27, 2'b01};
      6'b001110: six_table = {5'd28, 2'b11};
      6'b001111: six_table = {5'd28, 2'b10};
      6'b110000: six_table = {5'd28, 2'b01};
      6'b101110: six_table = {5'd29, 2'b10};
      6'b010001: six_table = {5'd29, 2'b01};
      6'b011110: six_table = {5'd30, 2'b10};
      6'b100001: six_table = {5'd30, 2'b01};
      6'b101011: six_table = {5'd31, 2'b10};
      6'b010100: six_table = {5'd31, 2'b01};
      default:   six_table = {5'd0, 2'b00};
    endcase
  endfunction

  // 3b/4b table, fghj with f on the left: {HGF, valid from RD-, valid from RD+}
  function automatic logic [4:0] four_table(input logic [3:0] four);
    case (four)
      4'b1011: four_table = {3'd0, 2'b10};
      4'b0100: four_table = {3'd0, 2'b01};
      4'b1001: four_table = {3'd1, 2'b11};
      4'b0101: four_table = {3'd2, 2'b11};
      4'b1100: four_table = {3'd3, 2'b10};
      4'b0011: four_table = {3'd3, 2'b01};
      4'b1101: four_table = {3'd4, 2'b10};
      4'b0010: four_table = {3'd4, 2'b01};
      4'b1010: four_table = {3'd5, 2'b11};
      4'b0110: four_table = {3'd6, 2'b11};
      4'b1110: four_table = {3'd7, 2'b10};
      4'b0001: four_table = {3'd7, 2'b01};
      4'b0111: four_table = {3'd7, 2'b10};
      4'b1000: four_table = {3'd7, 2'b01};
      default: four_table = {3'd0, 2'b00};
    endcase
  endfunction

  function automatic logic [2:0] six_ones(input logic [5:0] six);
    six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  endfunction

  function automatic logic [2:0] four_ones(input logic [3:0] four);
    four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);
  endfunction

  function automatic symbol_class_t classify(input logic [9:0] symbol);
    logic [5:0]    six;
    logic [3:0]    four;
    logic [6:0]    six_entry;
    logic [4:0]    four_entry;
    logic [4:0]    five_bits;
    logic          six_up;
    logic          six_down;
    logic          four_up;
    logic          four_down;
    logic          k28;
    logic          k28_positive_form;
    logic          control_seven;
    logic          primary_seven;
    logic          alternate_seven;
    logic          alternate_after_negative;
    logic          alternate_after_positive;
    logic          four_after_negative;
    logic          four_after_positive;
    logic          middle_from_negative;
    logic          middle_from_positive;
    logic          valid;
    symbol_class_t result;

    // Sub-blocks in table order
    six = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
    four = {symbol[6], symbol[7], symbol[8], symbol[9]};

    six_entry = six_table(six);
    five_bits = six_entry[6:2];
    k28 = (six == 6'b001111) || (six == 6'b110000);
    k28_positive_form = (six == 6'b110000);

    // K28 sent from RD+ carries the complement of its 4-bit block
    four_entry = four_table(k28_positive_form ? ~four : four);

    // Sub-block disparity classes, including 000111/111000 and 0011/1100
    six_up = (six_ones(six) > 3'd3) || (six == 6'b000111);
    six_down = (six_ones(six) < 3'd3) || (six == 6'b111000);
    four_up = (four_ones(four) > 3'd2) || (four == 4'b0011);
    four_down = (four_ones(four) < 3'd2) || (four == 4'b1100);

    middle_from_negative = six_up;
    middle_from_positive = !six_down;

    // x.7 rules
    primary_seven = (four == 4'b1110) || (four == 4'b0001);
    alternate_seven = (four == 4'b0111) || (four == 4'b1000);
    control_seven = k28 || (five_bits == 5'd23) || (five_bits == 5'd27) || (five_bits == 5'd29) || (five_bits == 5'd30);
    alternate_after_negative = (five_bits == 5'd17) || (five_bits == 5'd18) || (five_bits == 5'd20);
    alternate_after_positive = (five_bits == 5'd11) || (five_bits == 5'd13) || (five_bits == 5'd14);

    // 4-bit block valid after the 6-bit block leaves RD- or RD+
    four_after_negative = four_entry[1];
    four_after_positive = four_entry[0];
    if (k28_positive_form) begin
      four_after_negative = four_entry[0];
      four_after_positive = four_entry[1];
    end
    if (primary_seven) begin
      four_after_negative = four_after_negative && !k28 && !alternate_after_negative;
      four_after_positive = four_after_positive && !k28 && !alternate_after_positive;
    end
    if (alternate_seven) begin
      four_after_negative = four_after_negative && (control_seven || alternate_after_negative);
      four_after_positive = four_after_positive && (control_seven || alternate_after_positive);
    end

    result.valid_from_negative = six_entry[1] && (middle_from_negative ? four_after_positive : four_after_negative);
    result.valid_from_positive = six_entry[0] && (middle_from_positive ? four_after_positive : four_after_negative);
    result.positive_from_negative = four_up || (middle_from_negative && !four_down);
    result.positive_from_positive = four_up || (middle_from_positive && !four_down);
    // A code error decodes as data 0x00
    valid = result.valid_from_negative || result.valid_from_positive;
    result.control = valid && (k28 || (alternate_seven && control_seven));
    result.value = valid ? {four_entry[4:2], five_bits} : 8'h00;
    return result;
  endfunction

  logic [19:0]   word;
  logic          running_positive;
  symbol_class_t first;
  symbol_class_t second;
  logic          middle_positive;
  logic          next_positive;
  logic [1:0]    code_error_next;
  logic [1:0]    disparity_error_next;

  // Per-symbol classes
  assign first = classify(word[9:0]);
  assign second = classify(word[19:10]);

  // Running disparity chain
  assign middle_positive = running_positive ? first.positive_from_positive : first.positive_from_negative;
  assign next_positive = middle_positive ? second.positive_from_positive : second.positive_from_negative;

  // Error flags
  assign code_error_next[0] = !(first.valid_from_negative || first.valid_from_positive);
  assign code_error_next[1] = !(second.valid_from_negative || second.valid_from_positive);
  assign disparity_error_next[0] = running_positive ? (first.valid_from_negative && !first.valid_from_positive) : (first.valid_from_positive && !first.valid_from_negative);
  assign disparity_error_next[1] = middle_positive ? (second.valid_from_negative && !second.valid_from_positive) : (second.valid_from_positive && !second.valid_from_negative);

  // The input register resets to D.21.5 in both slots, a balanced data code,
  // so that the first decode after reset flags no error and keeps RD-.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 20'h55555;
      running_positive <= 1'b0;
      decoded <= '0;
      code_error <= '0;
      disparity_error <= '0;
    end else begin
      word <= symbols;
      running_positive <= next_positive;
      decoded <= {second.control, second.value, first.control, first.value};
      code_error <= code_error_next;
      disparity_error <= disparity_error_next;
    end
  end

endmodule

`default_nettype wire
