# timing per clock and corner, with derates and uncertainty: placed wires estimated, routed ones extracted

source flow/open.tcl

set corners {}
if {[info exists ::env(SPEF_FILES)] && $::env(SPEF_FILES) ne ""} {
    foreach {corner spef} $::env(SPEF_FILES) {
        read_spef -corner $corner $spef
        lappend corners $corner
    }
} else {
    estimate_parasitics -placement
    set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
}
if {![llength $corners]} {
    set corners {{}}
}

set prefix $::env(REPORTS)/$::env(TIMING_NAME)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > ${prefix}_hold.txt

# worst slack per clock and corner, then of the resets (recovery, removal) and the bounded crossings
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
set summary [open ${prefix}.txt w]
set header [format "%-14s" group]
foreach corner $corners {
    append header [format " %10s %10s" "setup $corner" "hold $corner"]
}
puts $summary $header
foreach name [concat $groups {asynchronous {path delay}}] {
    set line [format "%-14s" $name]
    foreach corner $corners {
        set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
        foreach delay {max min} {
            set paths [find_timing_paths -path_group [list $name] -path_delay $delay -group_path_count 1 {*}$scene]
            set slack none
            if {[llength $paths]} {
                set slack [format %.3f [get_property [lindex $paths 0] slack]]
            }
            append line [format " %10s" $slack]
        }
    }
    puts $summary $line
}
foreach corner $corners {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    puts $summary "total negative setup slack $corner [format %.3f [total_negative_slack -max {*}$scene]]"
    puts $summary "total negative hold slack $corner [format %.3f [total_negative_slack -min {*}$scene]]"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
