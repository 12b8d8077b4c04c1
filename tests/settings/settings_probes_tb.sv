// Top-level bench with the settings transfers to both links watched inside the design
module settings_probes_tb;
  dprx_tb bench ();

  initial
    bench.settings_probed = 1'b1;

`define SETTINGS_PROBES(source, transfer, link_clk) \
  always @(bench.dut.u_register_file.transfer.request or bench.dut.u_register_file.transfer.held_data or \
           bench.dut.u_register_file.transfer.held_event) \
    bench.held_copy_changed(source); \
  always @(posedge bench.dut.u_register_file.transfer.loaded) \
    bench.first_load(source); \
  always @(negedge bench.link_clk) \
    if (bench.dut.u_register_file.transfer.destination_event === 1'b1) \
      bench.counter_clear_seen(source); \
  always @(bench.dut.u_register_file.transfer.destination_data) \
    bench.link_descramble[source] = bench.dut.u_register_file.transfer.destination_data;

  `SETTINGS_PROBES(0, u_link_a_settings, link_a_clk)
  `SETTINGS_PROBES(1, u_link_b_settings, link_b_clk)

`undef SETTINGS_PROBES
endmodule
