# functional ECO: the netlist patch applied by name to the routed database

source flow/open.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set changed_nets {}
set new_cells {}
set new_nets [dict create]
set clock_pins {CLK CLK_N GATE GATE_N}
set scan_cells {}
set leaf_loads [dict create]
set patch_removes [dict create]
foreach name [dict get $eco_patch remove] {
    dict set patch_removes $name 1
}

# The database keeps the brackets of bus bits in names escaped, as it read them from the
# netlist; the patch names them plain. New cells and nets take the database's form.
proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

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

# A leaf of a clock tree: a net that clocks registers and feeds no tree cell or clock gate
proc is_leaf_net {net} {
    global clock_pins
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[llength [transparent [$iterm getInst]]] || [regexp {dlclkp} $master]} {
            return 0
        }
        if {[[$iterm getMTerm] getName] in $clock_pins} {
            incr sinks
        }
    }
    return [expr {$sinks > 0}]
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

# distance to a net's driver, where a clock leaf's delay to a new sink grows
proc driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [cell_center [$iterm getInst]] px py
            return [expr {abs($px - $x) + abs($py - $y)}]
        }
    }
    return [net_distance $net $x $y]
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
            set inst [find_cell $name]
            if {$inst ne "NULL"} {
                lappend near_cells $inst
            }
        }
        global leaf_loads
        foreach net $candidates {
            if {![is_leaf_net $net]} {
                continue
            }
            if {[dict exists $leaf_loads [$net getName]] && [dict get $leaf_loads [$net getName]] >= $::env(ECO_LEAF_CAP)} {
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
        set distance [expr {$clock ? [driver_distance $net $x $y] : [net_distance $net $x $y]}]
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
set margin $::env(ECO_OBSTACLE_MARGIN)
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
    set inst [find_cell $name]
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

# the free sites nearest to x y for a master, in the rows within 150 um
proc free_spot {master x y} {
    global block row_cells
    set width [$master getWidth]
    set best ""
    foreach row [$block getRows] {
        lassign [$row getOrigin] origin_x row_y
        if {abs($row_y - $y) > 150000} {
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
    if {[find_cell $name] ne "NULL"} {
        error "cell $name is already in the database"
    }
    lassign [free_spot $master $x $y] x y orient
    set inst [odb::dbInst_create $block $master [db_name $name]]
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
        if {[dict exists $::patch_removes $name]} {
            continue
        }
        set root NULL
        if {$name eq "port"} {
            set bterm [$block findBTerm $pin]
            if {$bterm ne "NULL"} {
                set root [$bterm getNet]
            }
        } else {
            set inst [find_cell $name]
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
    while {[find_cell eco_inverter_$index] ne "NULL"} {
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
        if {[$block findNet [db_name $name]] ne "NULL"} {
            error "net $name of the patch is already in the database"
        }
        dict set new_nets $name [odb::dbNet_create $block [db_name $name]]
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
            set inst [find_cell $name]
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
        set inst [find_cell $name]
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

    # New flops take their scan twins, as the flow's own flops do, unless the ECO keeps them out
    # of scan by name. They are stitched into a chain below.
    set name [dict get $cell name]
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
        if {$::env(ECO_SCAN_EXCLUDE) ne "" && [regexp $::env(ECO_SCAN_EXCLUDE) $name]} {
            puts "kept out of scan: $name"
        } else {
            set twin [$db findMaster sky130_fd_sc_hd__s$flop]
            if {$twin eq "NULL"} {
                error "$name: [$master getName] has no scan twin"
            }
            set master $twin
            lappend scan_cells $name
        }
    }
    lassign [neighbour_point $cell] x y
    place_cell [dict get $cell name] $master $x $y
}

# pins of the new cells
foreach cell [dict get $eco_patch add] {
    set inst [find_cell [dict get $cell name]]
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
        if {$pin in $clock_pins} {
            dict incr leaf_loads [$net getName]
        }
    }
}

# pins of kept cells that move to another net
foreach entry [dict get $eco_patch reconnect] {
    if {[dict exists $entry port]} {
        error "output port [dict get $entry port] changes driver, which this script does not handle"
    }
    set inst [find_cell [dict get $entry cell]]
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

# The first places follow the patch's neighbours alone. Each new cell then moves, in a few
# rounds, to free sites by the centre of the cells that share its small nets, which shortens the
# new wires by the registers that the patch feeds.
proc small_net_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [cell_center [$other getInst]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach inst $new_cells {
        set centre [small_net_centre $inst]
        if {![llength $centre]} {
            continue
        }
        lassign $centre x y
        lassign [cell_center $inst] cx cy
        if {abs($cx - $x) + abs($cy - $y) < 10000} {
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
        lassign [free_spot [$inst getMaster] $x $y] nx ny orient
        $inst setOrient $orient
        $inst setLocation $nx $ny
        incr moved
    }
    puts "placement round $round: $moved new cells moved"
}

# Clock pins were joined where the cells first stood; they take the leaf by their final place.
foreach cell [dict get $eco_patch add] {
    set inst [find_cell [dict get $cell name]]
    lassign [cell_center $inst] x y
    foreach {pin target} [dict get $cell pins] {
        if {$pin ni $clock_pins || ![dict exists $target drivers]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        dict incr leaf_loads [$old getName] -1
        set net [resolve $target $x $y 1 {}]
        $iterm connect $net
        dict incr leaf_loads [$net getName]
        lappend changed_nets [$net getName]
    }
}

# Scan: the chains are traced from their scan_in ports, and each domain's new scan flops join
# the chain of that domain whose flop stands nearest to them, as one run after that flop, in
# nearest-neighbour order. Their enable comes from the nearest net of the scan_en tree.
proc clock_domain {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^u_clock_mux_(\w+)\.} [$inst getName] -> domain]} {
            return $domain
        }
        set iterm NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK A0}} {
                set iterm $input
            }
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The flop whose scan input a net reaches, through the buffers and delay cells that shift-mode
# hold repair put on the way
proc scan_successor {net {direct 0}} {
    set nets [list $net]
    if {!$direct} {
        lappend nets {*}[signal_nets $net 0]
    }
    foreach candidate $nets {
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
            # a lock-up latch of the stitching, ahead of a falling-edge flop
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
                && [string match *__dlxtn_* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    return NULL
}

proc is_lockup {inst} {
    return [string match *__dlxtn_* [[$inst getMaster] getName]]
}

set chains {}
set lockups 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set next [scan_successor $net]] ne "NULL"} {
        if {[is_lockup $next]} {
            incr lockups
        } else {
            lappend members $next
        }
        set net [[$next findITerm Q] getNet]
    }
    if {![llength $members]} {
        error "scan chain $chain has no flop"
    }
    lappend chains [list [clock_domain [[lindex $members 0] findITerm CLK]] $members]
}

set scan_by_domain [dict create]
foreach name $scan_cells {
    set inst [find_cell $name]
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "$name: its clock comes from no clock mux"
    }
    dict lappend scan_by_domain $domain $inst
}

set enable_net [[$block findBTerm scan_en] getNet]
set enable_nets [signal_nets $enable_net 0]
set stitched {}
dict for {domain flops} $scan_by_domain {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [cell_center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set best ""
    set chain_index 0
    foreach entry $chains {
        lassign $entry chain_domain members
        if {$chain_domain eq $domain} {
            foreach member $members {
                if {$member in $flops} {
                    continue
                }
                set member_net [[$member findITerm Q] getNet]
                if {[scan_successor $member_net 1] eq "NULL" && ![llength [$member_net getBTerms]]} {
                    continue
                }
                lassign [cell_center $member] mx my
                set distance [expr {abs($mx - $x) + abs($my - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $chain_index $member]
                }
            }
        }
        incr chain_index
    }
    if {$best eq ""} {
        error "no scan chain of domain $domain"
    }
    lassign $best distance chain_index after

    # nearest-neighbour run from the flop they follow
    set run {}
    set left $flops
    lassign [cell_center $after] px py
    while {[llength $left]} {
        set nearest ""
        foreach inst $left {
            lassign [cell_center $inst] fx fy
            set distance [expr {abs($fx - $px) + abs($fy - $py)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $inst
                set nearest_distance $distance
            }
        }
        lappend run $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        lassign [cell_center $nearest] px py
    }

    set tail_net [[$after findITerm Q] getNet]
    set follower [scan_successor $tail_net 1]
    set out_port NULL
    if {$follower eq "NULL"} {
        foreach bterm [$tail_net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                set out_port $bterm
            }
        }
        if {$out_port eq "NULL"} {
            error "[$after getName] is followed by no flop and no scan_out"
        }
    }
    set previous $tail_net
    foreach inst $run {
        [$inst findITerm SCD] connect $previous
        lappend changed_nets [$previous getName]
        lassign [cell_center $inst] fx fy
        set enable [nearest_net $enable_nets $fx $fy 0 {}]
        if {$enable eq ""} {
            error "no scan_en net for [$inst getName]"
        }
        [$inst findITerm SCE] connect $enable
        lappend changed_nets [$enable getName]
        set previous [[$inst findITerm Q] getNet]
    }
    if {$follower ne "NULL"} {
        set iterm [$follower findITerm SCD]
        $iterm disconnect
        $iterm connect $previous
    } else {
        $out_port disconnect
        $out_port connect $previous
    }
    lappend changed_nets [$previous getName]
    set members [lindex $chains $chain_index 1]
    set position [lsearch -exact $members $after]
    lset chains $chain_index 1 [linsert $members [expr {$position + 1}] {*}$run]
    puts "scan: [llength $run] $domain flops after [$after getName] in chain $chain_index"
}

# chain lengths for the scan check
set handle [open $::env(ECO_SCAN_REPORT) w]
set chain 0
foreach entry $chains {
    lassign $entry domain members
    set line [format "chain %d  %-7s %5d flops" $chain $domain [llength $members]]
    puts $handle $line
    puts $line
    incr chain
}
puts $handle "lock-up latches: $lockups"
puts "lock-up latches: $lockups"
close $handle

# New loads on a kept net go behind one buf_4 by their centre, two of them or more, so that
# the kept gate, sized for its old loads, sees one more pin. The unpacker's decode gates drive
# the old field registers and the new ones, and left alone took edges over 1 ns at ss.
set load_buffers 0
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [is_leaf_net $net] || [llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [$iterm getInst] in $new_cells} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "NULL" || $driver in $new_cells || [llength $new_loads] < 2} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $new_loads {
        lassign [cell_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $new_loads]}]
    set y [expr {$sum_y / [llength $new_loads]}]
    set index $load_buffers
    while {[find_cell eco_load_$index] ne "NULL"} {
        incr index
    }
    # Loads far from the kept gate get a second buf_4 by the gate, so that the gate sees a short
    # wire and a buffer drives the long one into the first buffer's input: the reset input's
    # clkbuf_1 at the north edge, left with 660 um to the buffer by the link resets' gates, gave
    # edges of 3 ns at ss.
    set input $net
    lassign [cell_center $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 150 * [$block getDbUnitsPerMicron]} {
        set near [place_cell eco_load_${index}_near [$db findMaster sky130_fd_sc_hd__buf_4] $driver_x $driver_y]
        set input [odb::dbNet_create $block eco_load_${index}_near_out]
        [$near findITerm A] connect $net
        [$near findITerm X] connect $input
        lappend changed_nets [$input getName]
        puts "added [$near getName] by [$driver getName] for loads [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000}] um away"
    }
    set buffer [place_cell eco_load_$index [$db findMaster sky130_fd_sc_hd__buf_4] $x $y]
    set output [odb::dbNet_create $block eco_load_${index}_out]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $output
    }
    lappend changed_nets [$output getName]
    incr load_buffers
}
puts "$load_buffers kept nets give their new loads a buffer"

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
    regexp {^(.*)_([0-9]+)$} $name -> function own_drive
    set stronger ""
    foreach drive {4 2} {
        set master [$db findMaster ${function}_$drive]
        if {$master ne "NULL" && $drive > $own_drive} {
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
    set inst [find_cell $name]
    if {$inst eq "NULL"} {
        puts "removed cell $name is not in the database"
        continue
    }

    # A buffer or inverter that the patch drops may still carry a signal that a new pin took
    # from it. It goes in the sweep below, only once nothing loads it.
    if {[llength [transparent $inst]]} {
        lappend changed_nets [[[lindex [transparent $inst] 0] getNet] getName]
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
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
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
    lappend changed [$net getName]
}
set changed [lsort -unique $changed]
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
foreach name [dict keys $patch_removes] {
    if {[find_cell $name] ne "NULL"} {
        puts $handle "kept cell $name"
    }
}
foreach name $changed {
    puts $handle "routed net $name"
}
foreach name $removed_nets {
    puts $handle "removed net $name"
}
close $handle

source flow/save.tcl
