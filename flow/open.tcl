# libraries, the database of the stage before, constraints, wire values and routing layers
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib [split $::env([string toupper $corner]_LIB_FILES)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [split $::env(LIB_FILES)] {
        read_liberty $lib
    }
}
read_db $::env(STAGE_IN)

# Behind the tree the port budgets count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
