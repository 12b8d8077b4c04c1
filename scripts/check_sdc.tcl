# one hand-off SDC at one corner, or for reference the project's constraints, in a session that
# holds only the hand-off netlist and parasitics and the kit's Liberty

set sdc $::env(VIEW_SDC)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set project [expr {[info exists ::env(CHECK_PROJECT)] && $::env(CHECK_PROJECT)}]

# The integrator has neither the project's files nor sign-off's helpers, so the file must stand alone.
if {!$project} {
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
}

foreach lib [split $::env(VIEW_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design dprx
read_spef $::env(VIEW_SPEF)

# The Makefile fails the check on any warning between these two lines. The project's own
# constraints are read as sign-off reads them: sourced, with sign-off's helper, after the clock tree.
puts "constraints: reading $sdc"
if {$project} {
    set ::clock_tree_built 1
    source $sdc
} else {
    read_sdc $sdc
}
puts "constraints: read"

# A path's slack, start and end, or "none" for no path. The timer frees a search's paths at the next
# search, so they are read at once.
proc described {path} {
    if {$path eq ""} {
        return {none {} {}}
    }
    list [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set figures [open $::env(CHECK_OUT) w]
proc record {figure described} {
    lassign $described slack from to
    puts $::figures [join [list $::mode $::corner $figure $slack $from $to] \t]
    puts [format "%-5s %-7s %-12s %9s ns  %s to %s" $::mode $::corner $figure $slack $from $to]
}

# worst slack of each side, of paths to outputs, and of reset recovery and removal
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
    record $figure [described [lindex $paths 0]]
}

# Half-cycle paths, launched on one edge of a clock and captured on the other: SRAM reads, whose
# data leaves the macro after the falling edge, and paths into and out of the falling-edge flops.
# They take the duty-cycle allowance, which the worst slacks above do not show.
set macros {}
set falling_flops {}
foreach cell [all_registers -fall_clock [all_clocks] -edge_triggered -cells] {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
        lappend macros $cell
    } else {
        lappend falling_flops $cell
    }
}
if {![llength $macros] || ![llength $falling_flops]} {
    puts "FAIL  $mode at $corner: no SRAM macro or no falling-edge flop on a clock"
    exit 1
}

# The timer's edge filters (-fall_from CLOCK and the like) lose paths after a search from a clock
# that does not reach the pins, so the paths are found by their pins and sorted by edge here.
set launch_edge {}
foreach clock [all_clocks] {
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -output_pins] {
            dict set launch_edge [get_name $clock],[get_full_name $pin] $edge
        }
    }
}
# the worst over one search for each selection
proc worst_half_cycle {args} {
    set worst {none {} {}}
    set least ""
    foreach selection $args {
        foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 10 {*}$selection] {
            set clock [get_property $end startpoint_clock]
            if {$clock in {"" NULL} || [$end target_clk] in {"" NULL}} continue
            set key [get_name $clock],[get_full_name [get_property $end startpoint]]
            set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
            if {[get_name $clock] ne [get_name [$end target_clk]] || ![dict exists $::launch_edge $key]
                || [dict get $::launch_edge $key] eq $capture} continue
            set slack [get_property $end slack]
            if {$least eq "" || $slack < $least} {
                set least $slack
                set worst [described $end]
            }
        }
    }
    return $worst
}
record sram_read [worst_half_cycle [list -from $macros]]
record falling_edge [worst_half_cycle [list -to $falling_flops] [list -from $falling_flops]]
close $figures
