# clock trees, port budgets against the trees, setup and hold repair, detailed placement

source flow/open.tcl

# Tie cells that abut some cells break the kit's npc.2 spacing rule, so they keep a site free
# on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# one tree per functional clock, from its port through its clock mux and the clock gates
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones
report_cts -out_file $::env(REPORTS)/cts.txt

# The clock ports, muxes, gates and tree cells stay as built: repair would otherwise size gates and
# tree cells down and put inverter pairs between a port and its mux.
foreach port {link_a_clk link_b_clk pix_clk cfg_clk} {
    set_dont_touch [get_nets -of_objects [get_ports $port]]
}
foreach inst [get_cells {u_clock_mux_*.u_mux u_clock_gate_*.u_gate *u_capture_gate*.u_gate clkbuf_*}] {
    set_dont_touch $inst
}

# The port budgets count from the registers' mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# setup, at the slow corner, then hold, at the fast corner
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl
