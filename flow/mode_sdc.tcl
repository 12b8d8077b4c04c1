# constraints of one mode at one corner, resolved on the routed layout so that the port budgets name their reference registers

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# One corner alone: with several loaded, one reference register would serve them all, and the
# port budgets at the other corners would end up as much as 30 ps away from sign-off's.
foreach lib [split $::env(VIEW_LIB_FILES)] {
    read_liberty $lib
}
read_def $::env(STAGE_DEF)

# The parasitics come first: the register nearest the mean clock arrival is chosen while the SDC
# is read, and without them it is chosen on wires of no delay.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(SDC_OUT)
