# detailed route, fill, supply connections

source flow/open.tcl

detailed_route -output_drc $::env(REPORTS)/detail_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl
