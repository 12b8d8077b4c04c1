// Pixel PLL: period = centre / (1 + trim * 2^-30), trim two's complement
module pll_model (
  input  logic [23:0] trim,
  output logic        clk
);
  real centre_ns = 12.987;
  real period_ns = 12.987;
  real shortest_ns = 1.0e9;
  real half_ns = 6.4935;

  function automatic real period_for(logic [23:0] value);
    real ratio;
    if ($isunknown(value))
      return centre_ns;
    ratio = 1.0 + real'($signed(value)) / 1073741824.0;
    return centre_ns / ratio;
  endfunction

  // The period follows the trim word, which moves once a frame. Each half
  // period rounds to the 1 ps time precision, an offset of 80 ppm at most
  // that the phase loop sees as a slightly detuned PLL.
  function automatic void retune();
    period_ns = period_for(trim);
    half_ns = period_ns / 2.0;
    if (period_ns < shortest_ns)
      shortest_ns = period_ns;
  endfunction

  function automatic void set_centre(real value);
    centre_ns = value;
    retune();
  endfunction

  always @(trim)
    retune();

  initial begin
    clk = 1'b0;
    retune();
    forever begin
      #(half_ns);
      clk = !clk;
    end
  end
endmodule
