# Options of laypnr's own that the layout stages add to OpenROAD's commands. A tool that takes
# OpenROAD's Tcl alone gets empty lists here.

# clock trees: a bound on skew, a slew aim at the registers, and no copies of the clock gates
set ::tree_options [list -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_SINK_SLEW) -no_gate_clones]

# repair buffers the nets of ports under case analysis too (test_mode)
set ::case_port_repair [list -case_ports]
