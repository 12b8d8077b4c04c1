# power grid: met1 rails, met4 straps over the cells, met5 straps across the die

source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -power VDD -ground VSS

# The met5 straps are the block's supply pins. The chip grid feeds them at the east and west edges.
set width $::env(PDN_STRAP_WIDTH)
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $width -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $width -pitch $::env(PDN_MET5_PITCH) -offset [expr {$::env(PDN_MET5_PITCH) / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 supply pins meet the met5 straps that cross them
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

source flow/save.tcl
