// Quiet simulation model of the 512x32 1RW+1R macro. It keeps the kit
// model's timing (inputs registered on the rising edge, output unknown 1 ns
// later, memory access on the falling edge, read data 3 ns after it) without
// its message on every access, which would flood the bench log.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;
  logic [31:0] memory [512];

  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #1 dout0 = 'x;
  end

  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    #1 dout1 = 'x;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int i = 0; i < 4; i++)
        if (wmask0_reg[i])
          memory[addr0_reg][8 * i +: 8] = din0_reg[8 * i +: 8];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= #3 memory[addr0_reg];
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #3 memory[addr1_reg];
  end
endmodule
