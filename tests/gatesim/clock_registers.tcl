# Flops of the routed layout by clock, one line each: clock, instance, output pins, cell

foreach lib [split $::env(LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Macros are left out: the SRAM model drives its outputs unknown for part of every cycle.
set list [open $::env(REGISTER_LIST) w]
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        set cell [get_property $register ref_name]
        if {![string match sky130_fd_sc_hd__* $cell]} {
            continue
        }
        set outputs {}
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
            lappend outputs [get_property $pin lib_pin_name]
        }
        puts $list "[get_name $clock] [get_full_name $register] [join [lsort $outputs] ,] $cell"
    }
}
close $list

# Integrated clock gates by the clock at their clock pin, one line each: clock, instance, cell.
# The judges of the runs with delays take a gate's clock from here.
if {[info exists ::env(CLOCK_GATE_LIST)]} {
    set list [open $::env(CLOCK_GATE_LIST) w]
    foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"] {
        foreach clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] {
            puts $list "[get_name $clock] [get_full_name $gate] [get_property $gate ref_name]"
        }
    }
    close $list
}
