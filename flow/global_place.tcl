# global placement

source flow/open.tcl

set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options -density $::env(PLACE_DENSITY)

set ::env(SCAN_STITCHED) 0
source flow/checks.tcl

source flow/save.tcl
