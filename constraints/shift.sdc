# dprx scan shift: scan_clk through every clock mux, scan_en and test_mode high

source /opt/signoff/sdc.tcl

# clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]
# Duty cycle: the tester's scan_clk is high for 45% to 55% of its period (as the integration notes
# state), so a path from one edge to the other, into or out of a falling-edge flop or a lock-up
# latch or from an SRAM read, has 45% of the period at worst: the 5% that the waveform's half
# period does not show is added to its setup uncertainty.
set_clock_uncertainty -rise_from [get_clocks scan_clk] -fall_to [get_clocks scan_clk] -setup 3.200
set_clock_uncertainty -fall_from [get_clocks scan_clk] -rise_to [get_clocks scan_clk] -setup 3.200
set_clock_uncertainty -rise_from [get_clocks scan_clk] -fall_to [get_clocks scan_clk] -hold 0.050
set_clock_uncertainty -fall_from [get_clocks scan_clk] -rise_to [get_clocks scan_clk] -hold 0.050
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Shift mode: every clock mux selects scan_clk, and every reset synchronizer holds its reset off.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads its scan data input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional inputs still while it shifts. Of the flops that load them, the
# scan flops load their scan inputs instead, test_mode holds the reset synchronizers inactive,
# and the first stages of the loss synchronizers, which stand in no chain, feed only scan flops.
set_case_analysis 0 [get_ports {link_a_symbols* link_b_symbols* link_a_lock_lost link_b_lock_lost reg_req reg_write reg_addr* reg_wdata*}]

source [file join [file dirname [info script]] common.sdc]

# data pins of the scan flops
# With scan_en held at 1 every scan flop loads its scan input (SCD), so no flop loads its D pin in
# this mode. The kit's Liberty gives the D pin's setup and hold checks no condition on SCE, and
# the timer would time paths that nothing captures. The scan shift simulation shifts every chain
# with scan_en held high and checks each bit at scan_out. Flops outside the chains keep their checks.
set scan_data_pins {}
foreach flop [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*"] {
    lappend scan_data_pins [get_pins -of_objects $flop -filter "direction == input && lib_pin_name == D"]
}
set_false_path -to $scan_data_pins

# scan ports: half the shift period outside the block, the other half for the port paths inside
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# functional outputs
# They move with the shifted data and nobody samples them in this mode, so they are bounded
# to half the shift period rather than given a port budget.
set_max_delay -ignore_clock_latency 20.0 -to [get_ports {video_* pll_trim* reg_ack reg_rdata*}]
