# timing of a placed stage at the slow corner, with derates and uncertainty, per clock

source flow/open.tcl
estimate_parasitics -placement

set reports $::env(REPORTS)
set mode $::env(MODE)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $reports/placed_${mode}_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $reports/placed_${mode}_hold.txt

# worst slack per clock, then of the resets (recovery, removal) and the bounded crossings
set summary [open $reports/placed_${mode}.txt w]
puts $summary [format "%-14s %10s %10s" group setup hold]
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
foreach name [concat $groups {asynchronous {path delay}}] {
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -path_group [list $name] -path_delay $delay -group_path_count 1]
        set slack none
        if {[llength $paths]} {
            set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        lappend slacks $slack
    }
    puts $summary [format "%-14s %10s %10s" $name {*}$slacks]
}
puts $summary "total negative setup slack [format %.3f [total_negative_slack -max]]"
puts $summary "total negative hold slack [format %.3f [total_negative_slack -min]]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_${mode}_electrical.txt
