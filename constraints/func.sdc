# dprx functional mode: four asynchronous clocks, test logic idle

source /opt/signoff/sdc.tcl

# clocks at their ports
create_clock -name link_a_clk -period 12.345 [get_ports link_a_clk]
create_clock -name link_b_clk -period 12.345 [get_ports link_b_clk]
# pix_clk at its fastest: full positive trim asks the PLL for 0.78% above the 77.0 MHz centre
# (12.987 ns), which is 12.886 ns.
create_clock -name pix_clk -period 12.886 [get_ports pix_clk]
create_clock -name cfg_clk -period 37.037 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.371 [get_clocks {link_a_clk link_b_clk}]
set_clock_uncertainty -setup 0.390 [get_clocks pix_clk]
set_clock_uncertainty -setup 1.112 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]
# Duty cycle: each clock's high phase may last 45% to 55% of its period (the assumption stated in
# the integration notes for each clock's owner to confirm). A path from one edge to the other,
# such as an SRAM read or a falling-edge flop's, then has 45% of the period at worst: the 5% that
# the waveform's half period does not show is added to its setup uncertainty.
foreach {clock base period} {link_a_clk 0.371 12.345 link_b_clk 0.371 12.345 pix_clk 0.390 12.886 cfg_clk 1.112 37.037} {
    set half_cycle [format %.3f [expr {$base + 0.05 * $period}]]
    set_clock_uncertainty -rise_from [get_clocks $clock] -fall_to [get_clocks $clock] -setup $half_cycle
    set_clock_uncertainty -fall_from [get_clocks $clock] -rise_to [get_clocks $clock] -setup $half_cycle
    set_clock_uncertainty -rise_from [get_clocks $clock] -fall_to [get_clocks $clock] -hold 0.050
    set_clock_uncertainty -fall_from [get_clocks $clock] -rise_to [get_clocks $clock] -hold 0.050
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Functional mode: the clock muxes select the functional clocks and scan shifting is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan shifting off, so every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are idle in functional mode, and their scan data pins load nothing while scan_en is 0.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.sdc]

# link A and link B symbols, from each PHY on its own clock
set link_a_outside [at_mean_arrival link_a_clk]
set_input_delay {*}$link_a_outside -max 5.0 [get_ports link_a_symbols*]
set_input_delay {*}$link_a_outside -min 0.0 [get_ports link_a_symbols*]
set link_b_outside [at_mean_arrival link_b_clk]
set_input_delay {*}$link_b_outside -max 5.0 [get_ports link_b_symbols*]
set_input_delay {*}$link_b_outside -min 0.0 [get_ports link_b_symbols*]

# video and PLL trim on the pixel clock
set pix_outside [at_mean_arrival pix_clk]
set_output_delay {*}$pix_outside -max 6.5 [get_ports {video_data* video_hsync video_vsync video_de}]
set_output_delay {*}$pix_outside -min 0.0 [get_ports {video_data* video_hsync video_vsync video_de}]
set_output_delay {*}$pix_outside -max 5.8 [get_ports pll_trim*]
set_output_delay {*}$pix_outside -min 0.0 [get_ports pll_trim*]

# register port on the config clock
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 13.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_outside -max 13.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# asynchronous inputs
# rst_n and the loss flags assert resets asynchronously and are synchronized at every
# receiving domain. The bound is one link period, the shortest in the block.
# The loss flags also set the loss capture flops on the pixel clock. A flag's release may
# fall inside those flops' recovery or removal window, and the loss synchronizer behind them
# resolves a capture that goes metastable.
set_max_delay -ignore_clock_latency 12.345 -from [get_ports {rst_n link_a_lock_lost link_b_lock_lost}]
# The same inputs have no hold relation with any clock.
set_false_path -hold -from [get_ports {rst_n link_a_lock_lost link_b_lock_lost}]

# scan output
# In functional mode scan_out only shows the last flop of its chain and is read by nobody,
# so it is bounded to one link period rather than given a port budget.
set_max_delay -ignore_clock_latency 12.345 -to [get_ports scan_out*]

# crossings between the asynchronous clocks
# Every crossing goes through a synchronizer, a Gray-coded pointer or a toggle handshake with
# held data. Each is bounded to one period of the faster clock of the pair, so a synchronizer
# sees each change within one of its cycles and the bits of a Gray pointer arrive in order.
# Hold has no meaning between these clocks.
foreach {from to bound} {
    link_a_clk pix_clk    12.345
    pix_clk    link_a_clk 12.345
    link_b_clk pix_clk    12.345
    pix_clk    link_b_clk 12.345
    link_a_clk cfg_clk    12.345
    cfg_clk    link_a_clk 12.345
    link_b_clk cfg_clk    12.345
    cfg_clk    link_b_clk 12.345
    pix_clk    cfg_clk    12.886
    cfg_clk    pix_clk    12.886
} {
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
