# repair of slews and loads, detailed placement

source flow/open.tcl

# The scan inputs and scan_en are held in functional mode, which would leave their long wires and
# the scan_en tree unrepaired. The flow frees them here, as shift mode frees the scan inputs.
unset_case_analysis [get_ports {scan_in* scan_en}]

# a buffer at every input port, so that no port meets logic directly
buffer_ports -inputs

# scan_clk trunk
# scan_clk is no clock in functional mode, so repair would buffer it as data and later stages would
# size it down. It gets large clock buffers instead: the port buffer at the pin, one beside it
# driving the long trunk west, and one beside each clock mux, so that each mux sees a sharp edge.
# All of it stays as built.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]

proc place_buffer {block master name x y input} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect [odb::dbNet_create $block ${name}_out]
    return [[$inst findITerm X] getNet]
}

set root [[[$block findInst u_clock_mux_pix.u_mux] findITerm A1] getNet]
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set port_buffer [$iterm getInst]
    }
}
$port_buffer swapMaster $clock_buffer
$port_buffer setLocation [$pin_box xMin] [expr {[$core yMax] - 20000}]
set trunk [place_buffer $block $clock_buffer scan_clock_trunk [$pin_box xMin] [expr {[$core yMax] - 30000}] $root]
foreach domain {link_a link_b pix cfg} {
    set input [[$block findInst u_clock_mux_$domain.u_mux] findITerm A1]
    $input disconnect
    set mux_box [[$block findInst u_clock_mux_$domain.u_mux] getBBox]
    $input connect [place_buffer $block $clock_buffer scan_clock_$domain [$mux_box xMin] [$mux_box yMin] \
        [expr {$domain eq "pix" ? $root : $trunk}]]
}
global_connect
set_dont_touch [get_nets [list scan_clk scan_clock_* [$root getName]]]
set_dont_touch [get_cells [list scan_clock_* [$port_buffer getName]]]

# Tie cells that abut some cells break the kit's npc.2 spacing rule, so they keep a site free
# on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A fifth of each slew and load limit is kept in hand for the wires that detailed placement
# and routing lengthen. Ports under case analysis (test_mode) are buffered too.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -case_ports
detailed_placement

# second round on the legal places, for the nets that legalizing stretched
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -case_ports
detailed_placement
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports {scan_in* scan_en}]

# netlist for the equivalence check
write_verilog [file rootname $::env(STAGE_OUT)].v

set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl
