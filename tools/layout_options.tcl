# Options of laypnr's own that the layout stages add to OpenROAD's commands. A tool that takes
# OpenROAD's Tcl alone gets empty lists here.

# clock trees: a bound on skew, a slew aim at the registers, and no copies of the clock gates
set ::tree_options [list -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_SINK_SLEW) -no_gate_clones]

# repair buffers the nets of ports under case analysis too (test_mode)
set ::case_port_repair [list -case_ports]

# the functional ECO's scratch route: antennas on the changed nets cured with metal bridges alone,
# since the router's default cure may add a load gate with an open output (seen on the 760 um
# reset net of release 2.1's ECO), which the ECO does not take over
set ::eco_route_options [list -bridge_antennas]
