// Both crossing FIFOs watched at their ports (unit interfaces), inside a harness whose bench is named bench
fifo_monitor #(.NAME("A")) fifo_a ();
fifo_monitor #(.NAME("B")) fifo_b ();

`define FIFO_PROBES(monitor, fifo, flag) \
  always @(posedge bench.dut.fifo.write_clk) \
    if (bench.dut.fifo.write_rst_n === 1'b1 && bench.dut.fifo.write_valid === 1'b1 && bench.dut.fifo.full === 1'b0) \
      monitor.write(bench.dut.fifo.write_data); \
  always @(negedge bench.dut.fifo.write_rst_n) \
    monitor.write_reset(); \
  always @(negedge bench.dut.fifo.read_clk) \
    if (bench.dut.fifo.read_valid === 1'b1) \
      monitor.read(bench.dut.fifo.read_data); \
  always @(posedge bench.flag) \
    monitor.loss(); \
  always @(posedge bench.pix_clk) \
    monitor.pixel_clock(); \
  always @(negedge bench.rst_n) \
    monitor.block_reset(); \
  always @(monitor.failed) \
    bench.fail({"fifo ", monitor.NAME, ": ", monitor.last_error});

`FIFO_PROBES(fifo_a, u_fifo_a, link_a_lock_lost)
`FIFO_PROBES(fifo_b, u_fifo_b, link_b_lock_lost)

`undef FIFO_PROBES
