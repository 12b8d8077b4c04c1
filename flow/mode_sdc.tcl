# constraints of one mode as read behind the tree, so that the port budgets name their reference registers

# The parasitics come first: the register nearest the mean clock arrival is chosen while the SDC
# is read, and without them it is chosen on wires of no delay.
foreach lib [split $::env(LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(SDC_OUT)
