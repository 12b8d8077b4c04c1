# constraints of one mode as read behind the tree, so that the port budgets name their reference registers

foreach lib [split $::env(LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
write_sdc -digits 4 $::env(SDC_OUT)
