# functional ECO: the netlist patch applied by name to the routed database

source flow/open.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set changed_nets {}
set new_cells {}
set new_nets [dict create]
set clock_pins {CLK CLK_N GATE GATE_N}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill {inst} {
    return [regexp {__fill_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
    global clock_pins
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $clock_pins} {
            return 1
        }
    }
    return [[$inst getMaster] isBlock]
}

proc is_leaf_net {net} {
    global clock_pins
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $clock_pins} {
            return 1
        }
    }
    return 0
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Nets that carry a signal (parity 0) or its inverse (parity 1): down from its source through
# buffers, delay cells and inverters, which repair, the tree builder and the static trees rebuild
# freely. Port nets are left out, so that a new load of a port goes behind its input buffer.
proc transparent {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_[0-9]+$} $master]} {
        return [list [$inst findITerm X] 0]
    }
    if {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
        return [list [$inst findITerm Y] 1]
    }
    return {}
}

proc signal_nets {source parity} {
    set found {}
    set seen [dict create [$source getName] 1]
    set queue [list $source 0]
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        if {$level == $parity && ![llength [$net getBTerms]]} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set stage [transparent [$iterm getInst]]
            if {![llength $stage]} {
                continue
            }
            set output [[lindex $stage 0] getNet]
            if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
                dict set seen [$output getName] 1
                lappend queue $output [expr {$level ^ [lindex $stage 1]}]
            }
        }
    }
    return $found
}

proc net_distance {net x y} {
    set best -1
    foreach iterm [$net getITerms] {
        lassign [cell_center [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# The nearest candidate. A clock takes the leaf net of a neighbour, and only where no
# neighbour is on the clock at all the nearest leaf.
proc nearest_net {candidates x y clock near {beside_only 0}} {
    if {$clock} {
        global block
        set leaves {}
        set beside {}
        set near_cells {}
        foreach name $near {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                lappend near_cells $inst
            }
        }
        foreach net $candidates {
            if {![is_leaf_net $net]} {
                continue
            }
            lappend leaves $net
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] in $near_cells} {
                    lappend beside $net
                }
            }
        }
        set candidates [expr {[llength $beside] || $beside_only ? [lsort -unique $beside] : $leaves}]
    }
    set best ""
    foreach net $candidates {
        set distance [net_distance $net $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Occupied stretches of each row, fill counted as free. The li1 and met1 wires of other nets
# count as occupied near the patch's cells too: the router, kept off those wires, finds no way
# into the pins of a cell under them.
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

set windows {}
set margin 80000
set anchors {}
foreach cell [dict get $eco_patch add] {
    foreach entry [dict get $cell near] {
        lappend anchors {*}[lindex $entry 0]
    }
}
foreach entry [dict get $eco_patch reconnect] {
    lappend anchors [dict get $entry cell]
}
# The loss flags' input buffers get a new cell beside them (below), so the wires near them count
# as well.
set flag_ports {link_a_lock_lost link_b_lock_lost}
proc input_buffer {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port in the database"
    }
    set loads [$bterm getNet]
    set buffers {}
    foreach iterm [$loads getITerms] {
        if {[$iterm isInputSignal] && [llength [transparent [$iterm getInst]]] && [lindex [transparent [$iterm getInst]] 1] == 0} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1 || [llength [$loads getITerms]] != 1} {
        error "port $port does not drive one input buffer alone"
    }
    return [lindex $buffers 0]
}
foreach port $flag_ports {
    lappend anchors [[input_buffer $port] getName]
}
foreach name [lsort -unique $anchors] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lassign [cell_center $inst] x y
        lappend windows [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
    }
}

set obstacles {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {li1 met1}} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ni {li1 met1}} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach window $windows {
            if {[overlaps $box $window]} {
                lappend obstacles $box
                break
            }
        }
    }
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_span [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
    foreach box $obstacles {
        if {[overlaps $box $row_span]} {
            dict lappend row_cells [$row_box yMin] [list [lindex $box 0] [lindex $box 2]]
        }
    }
}
puts "[llength $obstacles] li1 and met1 shapes of other nets near the patch"

# the free sites nearest to x y for a master, in the rows within 20 um
proc free_spot {master x y} {
    global block row_cells
    set width [$master getWidth]
    set best ""
    foreach row [$block getRows] {
        lassign [$row getOrigin] origin_x row_y
        if {abs($row_y - $y) > 20000} {
            continue
        }
        set site [[$row getSite] getWidth]
        set row_box [$row getBBox]
        set stretches [expr {[dict exists $row_cells $row_y] ? [dict get $row_cells $row_y] : {}}]
        set stretches [lsort -integer -index 0 $stretches]
        lappend stretches [list [$row_box xMax] [$row_box xMax]]
        set start [$row_box xMin]
        foreach stretch $stretches {
            lassign $stretch used_min used_max
            if {$used_min - $start >= $width} {
                set low [expr {max($start, min($x - $width / 2, $used_min - $width))}]
                set low [expr {$origin_x + (($low - $origin_x + $site - 1) / $site) * $site}]
                if {$low + $width <= $used_min} {
                    set cost [expr {abs($low + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $low $row_y [$row getOrient]]
                    }
                }
            }
            set start [expr {max($start, $used_max)}]
        }
    }
    if {$best eq ""} {
        error "no free sites for [$master getName] near $x $y"
    }
    lassign $best cost low row_y orient
    dict lappend row_cells $row_y [list $low [expr {$low + $width}]]
    return [list $low $row_y $orient]
}

proc place_cell {name master x y} {
    global block new_cells
    if {[$block findInst $name] ne "NULL"} {
        error "cell $name is already in the database"
    }
    lassign [free_spot $master $x $y] x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    puts "added $name ([$master getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    return $inst
}

# The net that a patch reference names: a new cell's output, or the net nearest to the load among
# those that carry a base driver's signal with the polarity asked for. A pin on a clock takes a
# leaf net. Where no net has the polarity, a new inverter beside the load takes it from the
# nearest net of the other.
proc resolve {reference x y clock near} {
    global block db new_nets new_cells changed_nets
    if {[dict exists $reference new]} {
        return [dict get $new_nets [dict get $reference net]]
    }
    set wanted {}
    set other {}
    foreach driver [dict get $reference drivers] {
        lassign $driver name pin parity
        set root NULL
        if {$name eq "port"} {
            set bterm [$block findBTerm $pin]
            if {$bterm ne "NULL"} {
                set root [$bterm getNet]
            }
        } else {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                set root [[$inst findITerm $pin] getNet]
            }
        }
        if {$root ne "NULL"} {
            set clock [expr {$clock || [$root getSigType] eq "CLOCK"}]
            lappend wanted {*}[signal_nets $root $parity]
            lappend other {*}[signal_nets $root [expr {!$parity}]]
        }
    }
    set net [nearest_net [lsort -unique $wanted] $x $y $clock $near $clock]
    if {$net ne ""} {
        return $net
    }
    set source [nearest_net [lsort -unique $other] $x $y $clock $near $clock]
    if {$source eq ""} {
        set net [nearest_net [lsort -unique $wanted] $x $y $clock $near]
        if {$net ne ""} {
            return $net
        }
        set source [nearest_net [lsort -unique $other] $x $y $clock $near]
    }
    if {$source eq ""} {
        error "no net carries [dict get $reference net] in the database"
    }
    set index [llength $new_cells]
    while {[$block findInst eco_inverter_$index] ne "NULL"} {
        incr index
    }
    set master [$db findMaster [expr {$clock ? "sky130_fd_sc_hd__clkinv_1" : "sky130_fd_sc_hd__inv_1"}]]
    set inst [place_cell eco_inverter_$index $master $x $y]
    set net [odb::dbNet_create $block eco_inverter_${index}_out]
    if {$clock} {
        $net setSigType CLOCK
    }
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    lappend changed_nets [$source getName] [$net getName]
    return $net
}

# output nets of the new cells
foreach cell [dict get $eco_patch add] {
    foreach {pin target} [dict get $cell pins] {
        if {[dict exists $target drivers] || [dict exists $target new]} {
            continue
        }
        set name [dict get $target net]
        if {[$block findNet $name] ne "NULL"} {
            error "net $name of the patch is already in the database"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
        lappend changed_nets $name
    }
}

# New cells go to free sites by their neighbours: the kept cells that they drive or that drive
# them on small nets, and the new cells placed before them, each by its weight in the patch.
# The cell with the most weight among its placed neighbours goes first.
proc neighbour_point {cell} {
    global block
    set sum_x 0.0
    set sum_y 0.0
    set total 0
    foreach entry [dict get $cell near] {
        lassign $entry alternatives weight
        foreach name $alternatives {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [$inst isPlaced]} {
                lassign [cell_center $inst] x y
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                incr total $weight
                break
            }
        }
    }
    foreach entry [dict get $cell partners] {
        lassign $entry name weight
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lassign [cell_center $inst] x y
            set sum_x [expr {$sum_x + $weight * $x}]
            set sum_y [expr {$sum_y + $weight * $y}]
            incr total $weight
        }
    }
    if {!$total} {
        return {}
    }
    return [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}] $total]
}

set waiting [dict get $eco_patch add]
while {[llength $waiting]} {
    set best -1
    set best_weight 0
    set index 0
    foreach cell $waiting {
        set point [neighbour_point $cell]
        if {[llength $point] && [lindex $point 2] > $best_weight} {
            set best $index
            set best_weight [lindex $point 2]
        }
        incr index
    }
    if {$best < 0} {
        error "[llength $waiting] new cells have no neighbour in the database"
    }
    set cell [lindex $waiting $best]
    set waiting [lreplace $waiting $best $best]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master]"
    }
    lassign [neighbour_point $cell] x y
    place_cell [dict get $cell name] $master $x $y
}

# pins of the new cells
foreach cell [dict get $eco_patch add] {
    set inst [$block findInst [dict get $cell name]]
    lassign [cell_center $inst] x y
    set neighbours {}
    foreach entry [dict get $cell near] {
        lappend neighbours {*}[lindex $entry 0]
    }
    foreach entry [dict get $cell partners] {
        foreach other [dict get $eco_patch add] {
            if {[dict get $other name] eq [lindex $entry 0]} {
                foreach near [dict get $other near] {
                    lappend neighbours {*}[lindex $near 0]
                }
            }
        }
    }
    foreach {pin target} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[dict get $cell name] has no pin $pin"
        }
        if {[dict exists $target drivers] || [dict exists $target new]} {
            set net [resolve $target $x $y [expr {$pin in $clock_pins}] $neighbours]
        } else {
            set net [dict get $new_nets [dict get $target net]]
        }
        $iterm connect $net
        lappend changed_nets [$net getName]
    }
}

# pins of kept cells that move to another net
foreach entry [dict get $eco_patch reconnect] {
    if {[dict exists $entry port]} {
        error "output port [dict get $entry port] changes driver, which this script does not handle"
    }
    set inst [$block findInst [dict get $entry cell]]
    if {$inst eq "NULL"} {
        error "cell [dict get $entry cell] is not in the database"
    }
    set iterm [$inst findITerm [dict get $entry pin]]
    lassign [cell_center $inst] x y
    set net [resolve [dict get $entry to] $x $y [expr {[dict get $entry pin] in $clock_pins}] [list [dict get $entry cell]]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend changed_nets [$old getName] [$net getName]
    puts "moved [dict get $entry cell]/[dict get $entry pin] from [$old getName] to [$net getName]"
}

# A new cell whose output net spans more than 150 um gets its function's strongest drive, since
# the new cells stand by the registers they feed and reach loads elsewhere by wire alone.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [cell_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

foreach inst $new_cells {
    set span 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set span [expr {max($span, [net_span [$iterm getNet]])}]
        }
    }
    if {$span <= 150000} {
        continue
    }
    set name [[$inst getMaster] getName]
    regexp {^(.*)_[0-9]+$} $name -> function
    set stronger ""
    foreach drive {4 2} {
        set master [$db findMaster ${function}_$drive]
        if {$master ne "NULL" && $master ne [$inst getMaster]} {
            set stronger $master
            break
        }
    }
    if {$stronger eq ""} {
        continue
    }
    set box [$inst getBBox]
    set stretches {}
    foreach stretch [dict get $row_cells [$box yMin]] {
        if {$stretch ne [list [$box xMin] [$box xMax]]} {
            lappend stretches $stretch
        }
    }
    dict set row_cells [$box yMin] $stretches
    lassign [cell_center $inst] x y
    lassign [free_spot $stronger $x $y] x y orient
    $inst swapMaster $stronger
    $inst setOrient $orient
    $inst setLocation $x $y
    puts "sized [$inst getName] from $name to [$stronger getName] for [expr {$span / 1000}] um of wire"
}

# A loss flag must reach the set pins of the capture flops whole, down to the flops' minimum
# pulse width (specification, section Resets), and the set pins must see a fast edge, since
# their minimum pulse width grows with the edge's transition time. The base layout reaches the
# old loads of a flag through the repair chain of its input buffer, whose slowest stages took
# about 0.5 ns at ss and left the set gate a 0.34 ns edge. So each new gate that drives a set or
# reset pin of a new flop takes its flag from a new clkbuf_16 beside the port's input buffer, and
# has its function's strongest drive. A clock buffer's rise and fall delays are near equal, so the
# flag's pulse keeps its width: with a buf_8 and a nand2_4 a 0.68 ns flag on link A reached the set
# pins 0.15 ns narrower at ss, below their minimum pulse width. The repair cells that then drive
# nothing go below.
proc sized_master {master drives} {
    global db
    regexp {^(.*)_[0-9]+$} [$master getName] -> function
    foreach drive $drives {
        set stronger [$db findMaster ${function}_$drive]
        if {$stronger ne "NULL"} {
            return $stronger
        }
    }
    return $master
}
proc move_new_cell {inst master} {
    global row_cells
    set box [$inst getBBox]
    set stretches {}
    foreach stretch [dict get $row_cells [$box yMin]] {
        if {$stretch ne [list [$box xMin] [$box xMax]]} {
            lappend stretches $stretch
        }
    }
    dict set row_cells [$box yMin] $stretches
    lassign [cell_center $inst] x y
    lassign [free_spot $master $x $y] x y orient
    set old [[$inst getMaster] getName]
    $inst swapMaster $master
    $inst setOrient $orient
    $inst setLocation $x $y
    puts "sized [$inst getName] from $old to [$master getName]"
}
set set_pins {SET_B RESET_B}
foreach port $flag_ports {
    set buffer [input_buffer $port]
    set flag_net [[lindex [transparent $buffer] 0] getNet]
    set carriers [signal_nets $flag_net 0]
    set gates {}
    foreach flop $new_cells {
        foreach iterm [$flop getITerms] {
            if {[[$iterm getMTerm] getName] ni $set_pins || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [$driver getInst] in $new_cells && [$driver getInst] ni $gates} {
                    lappend gates [$driver getInst]
                }
            }
        }
    }
    set fast ""
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] ni $carriers} {
                continue
            }
            if {$fast eq ""} {
                lassign [cell_center $buffer] x y
                set fast [place_cell eco_${port}_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16] $x $y]
                set fast_net [odb::dbNet_create $block eco_${port}_fast]
                [$fast findITerm A] connect $flag_net
                [$fast findITerm X] connect $fast_net
                lappend changed_nets [$flag_net getName] [$fast_net getName]
            }
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $fast_net
            lappend changed_nets [$old getName]
            puts "moved [$gate getName]/[[$iterm getMTerm] getName] from [$old getName] to [$fast_net getName]"
            set stronger [sized_master [$gate getMaster] {8 4 2}]
            if {$stronger ne [$gate getMaster]} {
                move_new_cell $gate $stronger
            }
        }
    }
    if {$fast eq ""} {
        error "no new set gate takes the flag of $port"
    }
}

# fill under the new cells
set boxes {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach other $boxes {
        if {[overlaps $box $other]} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "removed $fill_removed fill cells under the new cells"

# removed cells, then every cell left driving nothing
set sweep {}
set removed {}
foreach name [dict get $eco_patch remove] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "removed cell $name is not in the database"
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend changed_nets [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    lappend removed $name
}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend sweep $net
    }
}
while {[llength $sweep]} {
    set sweep [lassign $sweep net]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads || $driver eq "NULL" || [is_sequential $driver]} {
        continue
    }
    set used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend sweep $input
            lappend changed_nets [$input getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
}
set removed_nets {}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        lappend removed_nets $name
    }
}
puts "removed [llength $removed] cells: [lsort $removed]"

# every changed net that has loads has a driver
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
        incr drivers [$iterm isOutputSignal]
    }
    if {$loads && $drivers != 1} {
        error "net $name has $drivers drivers"
    }
}

# The new cells stand on free sites already; the legalizer only confirms it, with every other
# cell locked.
source $::env(NPC_PADDING)
set status [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $new_cells} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
check_placement -verbose
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect

# the changed nets lose their wires, to be routed again
set changed {}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend changed $name
}
set handle [open $::env(ECO_NETS) w]
puts $handle [join $changed "\n"]
close $handle
puts "[llength $changed] nets to route: $changed"

# what the edit changed, for the footprint check
set handle [open $::env(ECO_CHANGES) w]
foreach inst $new_cells {
    puts $handle "added cell [$inst getName]"
}
foreach name $removed {
    puts $handle "removed cell $name"
}
foreach name $changed {
    puts $handle "routed net $name"
}
foreach name $removed_nets {
    puts $handle "removed net $name"
}
close $handle

source flow/save.tcl
