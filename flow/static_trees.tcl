# buffer trees for scan_en and test_mode, from their port buffers

# Both ports are held by case analysis in each mode, so repair leaves their nets alone, yet they
# switch when the tester changes mode and sign-off holds every pin to the slew limit. Each net gets
# a tree of its own here. Sinks are grouped on a grid, a buffer at the middle of each group drives
# it, and the buffers are grouped again on coarser grids. The last grid spans the die, so that
# the port buffer drives one buffer in the middle and no long wire of its own.
# A group holds at most STATIC_TREE_FANOUT loads, which with the grid's span keeps each buffer's
# slew well inside the limit at the slow corner.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tree_fanout $::env(STATIC_TREE_FANOUT)
set tree_pitches $::env(STATIC_TREE_PITCHES)

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads of net, grouped on a grid of pitch um and cut into groups of at most tree_fanout
proc group_loads {loads pitch} {
    global micron tree_fanout
    set cells [dict create]
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        dict lappend cells "[expr {int($x / ($pitch * $micron))}] [expr {int($y / ($pitch * $micron))}]" $iterm
    }
    set groups {}
    foreach key [lsort [dict keys $cells]] {
        set members [lsort -command compare_x [dict get $cells $key]]
        for {set first 0} {$first < [llength $members]} {incr first $tree_fanout} {
            lappend groups [lrange $members $first [expr {$first + $tree_fanout - 1}]]
        }
    }
    return $groups
}

proc compare_x {a b} {
    lassign [iterm_xy $a] ax ay
    lassign [iterm_xy $b] bx by
    return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# one level of the tree: a buffer at the middle of each group, the group moved onto its output
proc buffer_groups {name level groups input master} {
    global block
    set inputs {}
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [iterm_xy $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$index]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_tree_${level}_${index}_out]
        [$buffer findITerm X] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $input
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

# the pins that a net reaches through plain buffers, and those buffers
proc sinks_through_buffers {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            lassign [sinks_through_buffers [[$inst findITerm X] getNet]] more_sinks more_buffers
            lappend buffers $inst {*}$more_buffers
            lappend sinks {*}$more_sinks
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $buffers]
}

# The buffers that synthesis and the scan stitching left on the net are taken out first, and a
# buf_16 at the pin drives the new tree. Where synthesis inverted the port for all its loads
# through a chain of inverters, pairs of them are taken out, and an odd one left becomes an inv_16
# beside the buffer, with the tree on its output.
proc build_static_tree {port} {
    global block tree_pitches tree_fanout
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [sinks_through_buffers $port_net] loads buffers
    set dead_nets {}
    set inverters {}
    while {[llength $loads] == 1 && [regexp {__(inv|clkinv)_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set inverter [[lindex $loads 0] getInst]
        lappend inverters $inverter
        lassign [sinks_through_buffers [[$inverter findITerm Y] getNet]] loads more_buffers
        lappend buffers {*}$more_buffers
    }
    set inverter [expr {[llength $inverters] % 2 ? [lindex $inverters end] : ""}]
    foreach stage $inverters {
        if {$stage ne $inverter} {
            set output [[$stage findITerm Y] getNet]
            odb::dbInst_destroy $stage
            if {$inverter eq "" || $output ne [[$inverter findITerm Y] getNet]} {
                lappend dead_nets $output
            }
        }
    }
    foreach buffer $buffers {
        lappend dead_nets [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach net [lsort -unique $dead_nets] {
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }

    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] ${port}_port_buffer]
    $port_buffer setLocation [$box xMin] [$box yMin]
    $port_buffer setPlacementStatus PLACED
    set root [odb::dbNet_create $block ${port}_buffered]
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm X] connect $root
    if {$inverter ne ""} {
        set input [$inverter findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $root
        if {$old ne $port_net && ![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }
        $inverter swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__inv_16]
        $inverter setLocation [$box xMin] [$box yMin]
        $inverter setPlacementStatus PLACED
        set root [[$inverter findITerm Y] getNet]
    }
    foreach iterm $loads {
        $iterm connect $root
    }

    build_levels $port $root $loads
    puts "$port: [llength $buffers] buffers replaced"
}

# the levels of a tree on net root; an inverter among the loads gets a tree of its own behind it
proc build_levels {name root loads} {
    global tree_pitches
    set sinks [llength $loads]
    set inverted 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lassign [sinks_through_buffers $output] inner_loads inner_buffers
            if {[llength $inner_loads] > 1} {
                foreach inner $inner_loads {
                    $inner disconnect
                }
                foreach buffer $inner_buffers {
                    set dead [[$buffer findITerm X] getNet]
                    odb::dbInst_destroy $buffer
                    if {![llength [$dead getITerms]]} {
                        odb::dbNet_destroy $dead
                    }
                }
                foreach inner $inner_loads {
                    $inner connect $output
                }
                $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__inv_8]
                build_levels ${name}_inverted_$inverted $output $inner_loads
                incr inverted
            }
        }
    }

    # A level whose groups hold fewer than two loads on average is left out, so that a sparse net
    # such as test_mode gets a few large buffers rather than one a load.
    set levels 0
    foreach {pitch master} $tree_pitches {
        set groups [group_loads $loads $pitch]
        if {[llength $groups] * 2 > [llength $loads]} {
            continue
        }
        set loads [buffer_groups $name $levels $groups $root [[ord::get_db] findMaster $master]]
        incr levels
    }
    puts "$name: $sinks loads, $levels levels, [llength $loads] loads on the driver"
}

build_static_tree scan_en
build_static_tree test_mode
