# shift mode on the trees: the scan paths and the crossings that scan_clk makes timed

source flow/open.tcl

source $::env(NPC_PADDING)

# In shift every domain runs from scan_clk, so the paths between domains meet trees of different
# delay. Hold is repaired here, setup only where it misses.
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl
