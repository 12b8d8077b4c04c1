# repair of slews and loads, detailed placement

source flow/open.tcl

# The scan inputs and scan_en are held in functional mode, which would leave their long wires and
# the scan_en tree unrepaired. The flow frees them here, as shift mode frees the scan inputs.
unset_case_analysis [get_ports {scan_in* scan_en}]

# The region hints have done their work in global placement. Cells that repair, the trees and
# the scan_en tree add join no region, and the legalizer would keep them out of every region, so
# the leaves of the link trees ended up to 430 um from their registers. The regions are taken off
# here and the detailed placer keeps each cell near where global placement put it.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# a buffer at every input port, so that no port meets logic directly
buffer_ports -inputs

# the loss flags' fast path to the capture flops' set pins
source flow/loss_flags.tcl

# The clock roots stand first, so that the test_mode tree reaches the muxes and gates where they
# stay. Built before them, its buffers drove wires of up to 2.7 mm to them.
source flow/clock_roots.tcl
source flow/static_trees.tcl

# The roots stay as built. The trees of scan_en and test_mode are left to repair, which sizes
# and rebuffers them where a slew misses; held as built, nine of their upper buffers missed the
# slew limit less the stage's margin.
set_dont_touch [get_nets [lmap net $::clock_trunk_nets {$net getName}]]
set_dont_touch [get_cells {scan_clock_* pixel_clock_free_pad u_clock_mux_*.u_mux u_clock_gate_a.u_gate u_clock_gate_b.u_gate}]
set_dont_touch [get_cells $::loss_flag_cells]
set_dont_touch [get_nets $::loss_flag_nets]

# Cells whose NPC shapes meet across an abutment keep a site free on either side (npc.2).
source $::env(NPC_PADDING)

source $::env(LAYOUT_OPTIONS)

# A fifth of each slew and load limit is kept in hand for the wires that detailed placement
# and routing lengthen. Ports under case analysis (test_mode) are buffered too.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 {*}$::case_port_repair
detailed_placement

# second round on the legal places, for the nets that legalizing stretched
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 {*}$::case_port_repair
detailed_placement
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports {scan_in* scan_en}]

# netlist for the equivalence check
write_verilog [file rootname $::env(STAGE_OUT)].v

set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl
