# global route, repair on routed wires, antenna repair

source flow/open.tcl

source $::env(NPC_PADDING)

# capacity held back on each layer, the lower layers most, for detailed routing
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file [file rootname $::env(STAGE_OUT)].guide \
    -congestion_report_file $::env(REPORTS)/global_route_congestion.rpt -verbose

# setup and hold on the routes' wire lengths, with the routes kept up to date
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/global_route_congestion.rpt

# The SRAM view gives each input pin a gate area, so nets into the macros are judged too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS)/global_route_antennas.txt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl
