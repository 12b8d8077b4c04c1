# Delays of a unit's synthesized netlist at one corner, without a layout: cell delays on the
# pins' own loads, and no wire delays
foreach lib [split $::env(SDF_LIB_FILES)] {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_TOP)
read_sdc $::env(SDC_FILE)

write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF_OUT)
