# stage checks: every endpoint timed, macros legal, every supply pin joined

set problems {}

# endpoints that no clock and no delay bound reaches; scan pins wait for the stitching
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
foreach line [split $unconstrained "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        if {!$::env(SCAN_STITCHED) && [regexp {/SC[DE]$} $pin]} {
            continue
        }
        # an input port that drives nothing is no endpoint, though the timer lists it once clocks propagate
        set port [get_ports -quiet $pin]
        if {[llength $port] && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            continue
        }
        if {[catch {find_timing_paths -to [get_pins $pin] -path_delay max} paths] || ![llength $paths]} {
            lappend problems "unconstrained endpoint $pin"
        }
    }
}

# macros: fixed, inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend problems "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macro [$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supply pins of every cell and macro on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 5} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not joined"
            }
        }
    }
}
if {$loose > 5} {
    lappend problems "and [expr {$loose - 5}] more supply pins not joined"
}

# the grid itself, once the cells stand in their rows after stitching: every strap, via and rail joined
foreach net [expr {$::env(SCAN_STITCHED) ? {VDD VSS} : {}}] {
    if {[catch {check_power_grid -net $net} result]} {
        lappend problems "supply net $net: $result"
    }
}

# behind the clock tree stage: every register and macro clock pin on a leaf of a built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source flow/check_trees.tcl
    lappend problems {*}[check_trees]
}

if {[llength $problems]} {
    puts [join $problems "\n"]
    error "[llength $problems] stage checks failed"
}
puts "stage checks pass: endpoints timed, [llength $macros] macros legal, supply pins joined"
