`default_nettype none

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_gated_n;
  logic rst_synced_n;

  assign rst_gated_n = rst_in_n | test_mode;

  sync_cell #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_gated_n),
    .d    (1'b1),
    .q    (rst_synced_n)
  );

  assign rst_out_n = rst_synced_n | test_mode;

endmodule

`default_nettype wire
