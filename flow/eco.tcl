# ECO on the routed layout: repair of what misses with extracted wires, then the router on what changed

source flow/open.tcl
foreach {corner spef} $::env(SPEF_FILES) {
    read_spef -corner $corner $spef
}

set setup [worst_slack -max]
set hold [worst_slack -min]

# Limits are judged with the scan ports and test_mode free, since their trees switch when the
# tester changes mode; sign-off judges the scan_en tree in every mode, and held constant the
# test_mode tree's edges are not timed at all.
set held [get_ports -quiet {scan_in* scan_en test_mode}]
foreach port $held {
    unset_case_analysis $port
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set broken [regexp -all {VIOLATED} $limits]
puts "before the ECO: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $broken limits broken"

if {$setup < 0 || $hold < $::env(HOLD_MARGIN) || $broken} {
    source $::env(NPC_PADDING)
    remove_fillers
    global_route -start_incremental
    if {$broken} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    read_sdc $::env(SDC_FILE)
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold < $::env(HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }

    # Hold repair can leave a delay cell driving a whole net, so slews and loads are repaired
    # once more with the scan ports free.
    foreach port $held {
        unset_case_analysis $port
    }
    repair_design -slew_margin 10 -cap_margin 10
    read_sdc $::env(SDC_FILE)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    # Rerouted long nets can break the antenna rules again.
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
} else {
    puts "nothing to repair"
    read_sdc $::env(SDC_FILE)
}

set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl
