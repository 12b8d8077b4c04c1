# functional ECO: slew, load and timing repair on what the patch changed, every other cell and net held

source flow/open.tcl
set block [ord::get_db_block]

proc lines_of {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

set changed [dict create]
foreach name [lines_of $::env(ECO_NETS)] {
    dict set changed $name 1
}
set added [dict create]
foreach line [lines_of $::env(ECO_CHANGES)] {
    if {[regexp {^added cell (.*)$} $line -> name]} {
        dict set added $name 1
    }
}

# Only the patch's cells and nets may change: the resizer leaves cells and nets marked so alone,
# and the kept cells are locked in place from here to the end.
set names_before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
    if {![dict exists $added [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

# Fill within 40 um of the patch's cells makes room for the repair's buffers. What the buffers
# do not cover goes back under its own name after legalization.
set margin 40000
set boxes {}
dict for {name present} $added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set fill_removed {}
foreach inst [$block getInsts] {
    if {![regexp {__fill_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach window $boxes {
        if {[overlaps $box $window]} {
            dict unset names_before [$inst getName]
            lassign [$inst getLocation] x y
            lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                [dict get $status [$inst getName]] $box]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "removed [llength $fill_removed] fill cells round the patch"

source $::env(NPC_PADDING)
estimate_parasitics -placement

# The scan ports and test_mode are free while limits are judged, as in the flow's own rounds.
set held [get_ports -quiet {scan_in* scan_en test_mode}]
foreach port $held {
    unset_case_analysis $port
}
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC_FILE)
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach port $held {
    unset_case_analysis $port
}
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# new cells legalized with every other cell locked
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [dict exists $names_before [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
check_placement -verbose

set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]] || [dict exists $added [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
foreach fill $fill_removed {
    lassign $fill name master x y orient placement box
    set covered 0
    foreach other $new_boxes {
        if {[overlaps $box $other]} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $placement
        dict set names_before $name 1
        incr restored
    }
}
puts "$restored fill cells put back"
filler_placement -prefix $::env(ECO_FILL_PREFIX)REPAIR_ $::env(FILL_CELLS)
global_connect

# The repair's cells, with their nets among the changed ones
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]] && ![regexp {__fill_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend repair_cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
}
puts "the repair added [llength $repair_cells] cells"

# A kept net whose li1 or met1 wiring crosses a new cell, or passes within 1.5 um of one, would
# shut its pins or a neighbour's in: it is routed again. A clock net is routed again only where
# its wiring crosses the cell itself, since its trunks carry the tree's balance.
set halo 1500
set cell_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || $inst in $repair_cells} {
        set box [$inst getBBox]
        lappend cell_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set crossed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
        continue
    }
    set reach [expr {[$net getSigType] eq "CLOCK" ? $halo : 0}]
    $shape_iterator begin $wire
    set hit 0
    while {!$hit && [$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {li1 met1}} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ni {li1 met1}} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $box x0 y0 x1 y1
        set box [list [expr {$x0 + $reach}] [expr {$y0 + $reach}] [expr {$x1 - $reach}] [expr {$y1 - $reach}]]
        foreach cell $cell_boxes {
            if {[overlaps $box $cell]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        odb::dbWire_destroy $wire
        dict set changed [$net getName] 1
        incr crossed
    }
}
puts "$crossed kept nets cross the new cells and are routed again"

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# changed nets without wires, and the record with the repair's cells
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set kept_changed {}
foreach name [lsort [dict keys $changed]] {
    if {[$block findNet $name] ne "NULL"} {
        lappend kept_changed $name
    }
}
set handle [open $::env(ECO_NETS_OUT) w]
puts $handle [join $kept_changed "\n"]
close $handle
# A cell that the edit added and the repair took out again is recorded as dropped.
set handle [open $::env(ECO_CHANGES_OUT) w]
foreach line [lines_of $::env(ECO_CHANGES)] {
    if {[regexp {^added cell (.*)$} $line -> name] && [$block findInst $name] eq "NULL"} {
        puts $handle "dropped cell $name"
    } else {
        puts $handle $line
    }
}
foreach inst $repair_cells {
    puts $handle "added cell [$inst getName]"
}
foreach name $kept_changed {
    puts $handle "routed net $name"
}
close $handle

source flow/save.tcl
