# Liberty view of the routed block at one corner, in a session that loads that corner alone

# With several corners loaded, every view would get the slow corner's clock-to-output.
foreach lib [split $::env(VIEW_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
write_timing_model -library_name dprx_$::env(VIEW_CORNER) -cell_name dprx $::env(VIEW_OUT)
