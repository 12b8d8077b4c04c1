# clock roots: each clock mux beside its port, both pixel gates beside the pixel mux, and the
# scan_clk trunk from its port to the four muxes

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set root_inset [expr {20 * $micron}]
set trunk_step [expr {$::env(CLOCK_TRUNK_STEP) * $micron}]

proc port_center {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a fixed place on the row and site grid nearest to (x, y)
proc fix_at {inst x y} {
    set nearest ""
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] row_x row_y
        set distance [expr {abs($row_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $row
            set best $distance
        }
    }
    lassign [$nearest getOrigin] row_x row_y
    set site [[$nearest getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {$row_x + int(round(double($x - $row_x) / $site)) * $site}]

    # step east past fixed cells in the row, such as taps and the roots placed before
    set fixed {}
    foreach other [[ord::get_db_block] getInsts] {
        set held [expr {[$other getPlacementStatus] in {FIRM LOCKED COVER} || [[$other getMaster] getType] eq "CORE_WELLTAP"}]
        if {$other ne $inst && $held} {
            set box [$other getBBox]
            if {[$box yMin] < $row_y + 1 && [$box yMax] > $row_y + 1} {
                lappend fixed [list [$box xMin] [$box xMax]]
            }
        }
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $fixed {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$row_x + int(ceil(double($high - $row_x) / $site)) * $site}]
                set moved 1
            }
        }
    }
    $inst setOrient [$nearest getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
}

# a point just inside the core, level with a port on the west or north edge
proc inside_of {port} {
    global core root_inset
    lassign [port_center $port] x y
    if {$x <= [$core xMin]} {
        return [list [expr {[$core xMin] + $root_inset}] $y]
    }
    return [list $x [expr {[$core yMax] - $root_inset}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# a clock buffer at (x, y) that takes input from net and drives a new net
proc clock_buffer_at {name x y input} {
    global block clock_buffer
    set inst [odb::dbInst_create $block $clock_buffer $name]
    fix_at $inst $x $y
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $output
    lappend ::clock_trunk_nets $output
    return $output
}

# repeaters every trunk_step along a path of points, the first point being the driver
proc trunk_along {name input points} {
    global trunk_step
    set net $input
    set count 0
    set travelled 0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$travelled + $trunk_step < $length} {
            set travelled [expr {$travelled + $trunk_step}]
            set share [expr {double($travelled) / $length}]
            set net [clock_buffer_at ${name}_$count [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
            incr count
        }
        set travelled [expr {$travelled - $length}]
        lassign $point x0 y0
    }
    return $net
}

proc feed_mux {domain input} {
    global block
    [[$block findInst u_clock_mux_$domain.u_mux] findITerm A1] connect $input
}

# clock muxes
set mux_master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
foreach domain {link_a link_b pix cfg} {
    set mux [$block findInst u_clock_mux_$domain.u_mux]
    $mux swapMaster $mux_master
    lassign [inside_of ${domain}_clk] x y
    fix_at $mux $x $y
    set mux_at($domain) [list $x $y]
}

# The pixel gates stand two rows below the mux, one on each side, so that the trunk of each
# gated tree starts at the pin.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
lassign $mux_at(pix) x y
foreach {side gate} {-1 u_clock_gate_a.u_gate 1 u_clock_gate_b.u_gate} {
    set inst [$block findInst $gate]
    $inst swapMaster $gate_master
    fix_at $inst [expr {$x + $side * 15 * $micron}] [expr {$y - 2 * $row_height}]
}

# The free branch of the pixel clock, which feeds the timing generator, loop, switch control,
# video output and the FIFOs' read sides, is padded with a clkbuf_16 beside the gates, so that it
# starts its tree as late as the gated branches do and as near to the pin. The mux then drives
# the two gates and the pad alone.
set pixel_mux [$block findInst u_clock_mux_pix.u_mux]
set pixel_clock [[$pixel_mux findITerm X] getNet]
set free_loads {}
foreach iterm [$pixel_clock getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni {u_clock_gate_a.u_gate u_clock_gate_b.u_gate}} {
        lappend free_loads $iterm
    }
}
foreach iterm $free_loads {
    $iterm disconnect
}
lassign $mux_at(pix) x y
set pad [odb::dbInst_create $block $clock_buffer pixel_clock_free_pad]
fix_at $pad $x [expr {$y - 2 * $row_height}]
[$pad findITerm A] connect $pixel_clock
set free_branch [odb::dbNet_create $block pixel_clock_free]
[$pad findITerm X] connect $free_branch
foreach iterm $free_loads {
    $iterm connect $free_branch
}

# scan_clk trunk
# scan_clk is no clock in functional mode, so repair would buffer it as data and later stages would
# size it down. A clkbuf_16 by the pin, below the pixel mux and its gates, drives the
# configuration mux directly. The link muxes, on the west edge, are reached by clkbuf_16
# repeaters along the north channel and down the west edge, the last of which drives both muxes.
# A clkbuf_16 at the slow corner takes 0.3 to 0.4 ns even unloaded, and the trunk's met3 and met4
# wire costs little, so the repeaters stand far apart.

# Whatever synthesis and placement put between the port and the muxes is taken out first.
set scan_port [[$block findBTerm scan_clk] getNet]
set mux_inputs [lmap domain {link_a link_b pix cfg} {[$block findInst u_clock_mux_$domain.u_mux] findITerm A1}]
set between {}
set nets [list $scan_port]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $mux_inputs} {
            set inst [$iterm getInst]
            lappend between $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
foreach iterm $mux_inputs {
    $iterm disconnect
}
foreach inst [lsort -unique $between] {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {$net ne "NULL" && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
set port_buffer [odb::dbInst_create $block $clock_buffer scan_clock_port]
set root [odb::dbNet_create $block scan_clock_port_out]
[$port_buffer findITerm A] connect $scan_port
[$port_buffer findITerm X] connect $root
set ::clock_trunk_nets [list $root]
lassign [inside_of scan_clk] pin_x pin_y
set pin_y [expr {$pin_y - 4 * $row_height}]
fix_at $port_buffer $pin_x $pin_y

# The pixel mux has the longest tree behind it, so it takes scan_clk from a lightly loaded buffer
# of its own beside it rather than from the one that drives the trunk.
lassign $mux_at(pix) x y
set pixel_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] scan_clock_pixel]
fix_at $pixel_buffer [expr {$x + 12 * $micron}] $y
[$pixel_buffer findITerm A] connect $scan_port
set pixel_root [odb::dbNet_create $block scan_clock_pixel_out]
[$pixel_buffer findITerm X] connect $pixel_root
lappend ::clock_trunk_nets $pixel_root
feed_mux pix $pixel_root
feed_mux cfg $root

lassign $mux_at(link_a) x_a y_a
lassign $mux_at(link_b) x_b y_b
set corner_x [expr {[$core xMin] + 60 * $micron}]
set branch_y [expr {($y_a + $y_b) / 2}]
set branch [trunk_along scan_clock_trunk $root [list [list $pin_x $pin_y] [list $corner_x $pin_y] [list $corner_x $branch_y]]]
foreach domain {link_a link_b} {
    feed_mux $domain $branch
}

# The trunk nets are typed as clock nets, so that the router keeps them on the clock layers
# (met3 and met4), where a long wire is fastest.
foreach net $::clock_trunk_nets {
    $net setSigType CLOCK
}
global_connect
