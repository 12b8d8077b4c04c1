# one hand-off SDC at one corner, in a session that holds only the hand-off netlist and
# parasitics and the kit's Liberty

set sdc $::env(VIEW_SDC)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# The integrator has neither the project's files nor sign-off's helpers, so the file must stand alone.
set file [open $sdc]
set text [read $file]
close $file
set outside {}
foreach line [split $text \n] {
    foreach pattern {{^\s*source\M} {/opt/signoff} {\mat_mean_arrival\M} {\mmean_clock_arrival\M} {::env\(} {clock_tree_built}} {
        if {[regexp -- $pattern $line]} {
            lappend outside [string trim $line]
            break
        }
    }
}
if {[llength $outside]} {
    puts "FAIL  $sdc reaches outside itself: [join $outside {, }]"
    exit 1
}

foreach lib [split $::env(VIEW_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design dprx
read_spef $::env(VIEW_SPEF)

# The Makefile fails the check on any warning between these two lines.
puts "constraints: reading $sdc"
read_sdc $sdc
puts "constraints: read"

# worst slack of each side, of paths to outputs, and of reset recovery and removal
set figures [open $::env(CHECK_OUT) w]
foreach {figure delay selection} {
    setup max {}
    hold min {}
    output_setup max {-to [all_outputs]}
    output_hold min {-to [all_outputs]}
    recovery max {-path_group asynchronous}
    removal min {-path_group asynchronous}
} {
    # No asynchronous group in a mode without resets is no path.
    if {[catch {eval find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack $selection} paths]} {
        set paths {}
    }
    set path [lindex $paths 0]
    if {$path eq ""} {
        set slack none
        set from ""
        set to ""
    } else {
        set slack [format %.4f [get_property $path slack]]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
    }
    puts $figures [join [list $mode $corner $figure $slack $from $to] \t]
    puts [format "%-5s %-7s %-12s %9s ns  %s to %s" $mode $corner $figure $slack $from $to]
}
close $figures
