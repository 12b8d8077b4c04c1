# repair of slews and loads, detailed placement

source flow/open.tcl

# The scan inputs are held in functional mode, which would leave their long wires to the first
# flop of each chain unbuffered. The flow frees them, as shift mode does.
unset_case_analysis [get_ports scan_in*]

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
set_case_analysis 0 [get_ports scan_in*]

# netlist for the equivalence check
write_verilog [file rootname $::env(STAGE_OUT)].v

set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl
