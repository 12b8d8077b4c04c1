// 8b/10b encoder for one lane, code bits {j,h,g,f,i,e,d,c,b,a}
class encoder_8b10b;
  bit running_positive;

  // 5b/6b for negative running disparity, written abcdei
  static function bit [5:0] six_negative(input bit [4:0] x);
    bit [5:0] table_abcdei [32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return table_abcdei[x];
  endfunction

  // 3b/4b for negative running disparity, written fghj; index 8 is the alternate x.7
  static function bit [3:0] four_negative(input int y);
    bit [3:0] table_fghj [9] = '{
      4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110, 4'b0111};
    return table_fghj[y];
  endfunction

  static function int ones(input bit [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++)
      count += value[i];
    return count;
  endfunction

  // abcdei and fghj written left to right put a in bit 0
  static function bit [9:0] pack(input bit [5:0] abcdei, input bit [3:0] fghj);
    bit [9:0] code;
    for (int i = 0; i < 6; i++)
      code[i] = abcdei[5 - i];
    for (int i = 0; i < 4; i++)
      code[6 + i] = fghj[3 - i];
    return code;
  endfunction

  static function bit [5:0] six_for(input bit [4:0] x, input bit positive);
    bit [5:0] code = six_negative(x);
    if (positive && (ones({4'b0, code}) != 3 || x == 7))
      code = ~code;
    return code;
  endfunction

  static function bit [3:0] four_for(input int y, input bit positive);
    bit [3:0] code = four_negative(y);
    if (positive && (ones({6'b0, code}) != 2 || y == 3))
      code = ~code;
    return code;
  endfunction

  // Code of one symbol at a given running disparity, without changing state
  static function bit [9:0] code_at(input bit control, input bit [7:0] value, input bit positive);
    bit [4:0] x = value[4:0];
    int y = value[7:5];
    bit [5:0] six;
    bit [3:0] four;
    bit middle;

    if (control) begin
      six = (x == 28) ? 6'b001111 : six_negative(x);
      four = (y == 7) ? ~four_negative(8) : four_for(y, 1'b1);
      return positive ? ~pack(six, four) : pack(six, four);
    end

    six = six_for(x, positive);
    middle = positive ^ (ones({4'b0, six}) != 3);
    if (y == 7) begin
      if ((!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14)))
        four = middle ? ~four_negative(8) : four_negative(8);
      else
        four = middle ? ~four_negative(7) : four_negative(7);
    end else begin
      four = four_for(y, middle);
    end
    return pack(six, four);
  endfunction

  static function bit valid_control(input bit [7:0] value);
    return value[4:0] == 28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  function bit [9:0] encode(input bit control, input bit [7:0] value);
    bit [9:0] code = code_at(control, value, running_positive);
    if (ones(code) != 5)
      running_positive = !running_positive;
    return code;
  endfunction

  // Invalid code whose sub-blocks leave the running disparity where it was
  function bit [9:0] code_error();
    return running_positive ? pack(6'b111111, 4'b1011) : pack(6'b000000, 4'b0100);
  endfunction

  // D1.1 in the other column: a valid code of the wrong disparity, after
  // which the running disparity is again the current one
  function bit [9:0] disparity_error();
    return code_at(1'b0, 8'h21, !running_positive);
  endfunction
endclass
