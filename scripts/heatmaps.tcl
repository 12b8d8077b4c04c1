# global-route congestion of a layout from its DEF, in the open tool, for the density and
# congestion pictures

foreach lef [split $::env(LEF_FILES)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed layout is routed again globally, from its placement
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The router gets the flow's routing layers and capacity adjustments, so that its map shows what
# the flow's global route saw.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its report only when some edge is over capacity.
close [open $::env(PICTURE_REPORT) w]
global_route -allow_congestion -verbose -congestion_report_file $::env(PICTURE_REPORT)
