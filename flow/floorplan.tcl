# floorplan: die, rows, macros, keep-outs, tracks and pins

foreach lib [split $::env(LIB_FILES)] {
    read_liberty $lib
}
foreach lef [split $::env(LEF_FILES)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design dprx
read_sdc $::env(SDC_FILE)

source $::env(FLOORPLAN_TCL)

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks

source flow/save.tcl
