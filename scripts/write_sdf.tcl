# Delays of the routed layout at one corner, for simulation with timing

# One corner a session, so that every value of the file is that corner's.
foreach lib [split $::env(SDF_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Hierarchy divider '/': the netlist's flat instance names keep their dots as part of the name.
# Arcs that timing leaves out (asynchronous set and reset, pins held by case analysis) would
# otherwise be written as 0 ns.
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF_OUT)
