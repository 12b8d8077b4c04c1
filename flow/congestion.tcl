# trial global route of the placed design, for the congestion of the gaps and channels

source flow/open.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS)/placed_congestion.rpt -allow_congestion -verbose
