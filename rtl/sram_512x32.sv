`default_nettype none

module sram_512x32 (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        test_mode
);

  logic write_select_n;
  logic read_select_n;

  assign write_select_n = ~write_enable | test_mode;
  assign read_select_n = ~read_enable | test_mode;

  // port 0 only writes, port 1 only reads
  // verilator lint_off PINCONNECTEMPTY
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk_write),
    .csb0  (write_select_n),
    .web0  (1'b0),
    .wmask0(write_mask),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .clk1  (clk_read),
    .csb1  (read_select_n),
    .addr1 (read_address),
    .dout1 (read_data)
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule

`default_nettype wire
