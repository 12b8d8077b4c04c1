# libraries, the database of the stage before, constraints, wire values and routing layers
foreach lib [split $::env(LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
