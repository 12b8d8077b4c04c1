// Top-level bench with every word through the crossing FIFOs checked
module fifo_monitor_tb;
  dprx_tb bench ();

  `include "rtl_probes.svh"
endmodule
