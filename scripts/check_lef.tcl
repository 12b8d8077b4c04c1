# abstract LEF of the block as the chip's top level reads it: one line per check, exit 1 on a failure

set failed {}

proc check {name condition {detail ""}} {
    global failed
    set passed [uplevel 1 [list expr $condition]]
    puts [format "%s  %s%s" [expr {$passed ? "pass" : "FAIL"}] $name [expr {$detail eq "" ? "" : ": $detail"}]]
    if {!$passed} {
        lappend failed $name
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# area of the outline that a set of rectangles leaves uncovered, on a grid cut at their edges
proc uncovered_area {rects width height} {
    set xs [lsort -real -unique [concat 0 $width {*}[lmap r $rects {list [lindex $r 0] [lindex $r 2]}]]]
    set ys [lsort -real -unique [concat 0 $height {*}[lmap r $rects {list [lindex $r 1] [lindex $r 3]}]]]
    set open 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        if {$x0 < 0 || $x1 > $width} continue
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            if {$y0 < 0 || $y1 > $height} continue
            set covered 0
            foreach r $rects {
                lassign $r lx ly ux uy
                if {$lx <= $x0 && $x1 <= $ux && $ly <= $y0 && $y1 <= $uy} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set open [expr {$open + ($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
    return $open
}

set out $::env(CHECK_DIR)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster dprx]
if {$master eq "NULL"} {
    puts "FAIL  the LEF has no macro dprx"
    exit 1
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
check "dprx is a block" {[$master getType] eq "BLOCK"} "[$master getType], $width x $height um"

# ports of the netlist view, bit by bit
set ports {}
set netlist [open $::env(VIEW_NETLIST)]
set in_module 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+dprx\M} $line]} {
        set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    } elseif {$in_module && [regexp {^\s*(wire|endmodule|sky130_)} $line]} {
        break
    }
}
close $netlist

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins [$mterm getName] $mterm
    } else {
        dict set signal_pins [$mterm getName] $mterm
    }
}
set missing {}
foreach port $ports {
    if {![dict exists $signal_pins $port]} {
        lappend missing $port
    }
}
set extra {}
foreach pin [dict keys $signal_pins] {
    if {$pin ni $ports} {
        lappend extra $pin
    }
}
check "LEF pins match the netlist's [llength $ports] ports" {[llength $ports] && ![llength $missing] && ![llength $extra]} \
    "[dict size $signal_pins] signal pins[expr {[llength $missing] ? ", missing [lrange $missing 0 5]" : ""}][expr {[llength $extra] ? ", not in the netlist [lrange $extra 0 5]" : ""}]"

# signal pins: a shape on the die edge, on the layer that runs across that edge
set edge_layer [dict create west $::env(IO_PLACER_H) east $::env(IO_PLACER_H) \
    south $::env(IO_PLACER_V) north $::env(IO_PLACER_V)]
set sides {}
set off_edge {}
dict for {name mterm} $signal_pins {
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [box_microns $box] lx ly ux uy
            set layer [[$box getTechLayer] getName]
            set side [expr {$lx == 0 ? "west" : $ux == $width ? "east" : $ly == 0 ? "south" : $uy == $height ? "north" : ""}]
            if {$side ne "" && $layer eq [dict get $edge_layer $side]} {
                set found [list $side [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] $layer]
            }
        }
    }
    if {$found eq ""} {
        lappend off_edge $name
    } else {
        dict set sides $name $found
    }
}
check "every signal pin on the die edge, on that edge's layer" {![llength $off_edge]} \
    "[dict size $sides] on the edge[expr {[llength $off_edge] ? ", off the edge or on another layer: [lrange $off_edge 0 5]" : ""}]"

proc edge_rule {label pattern side {test {}}} {
    global sides height
    set names [lsearch -all -inline -regexp [dict keys $sides] "^($pattern)\$"]
    set wrong {}
    foreach name $names {
        lassign [dict get $sides $name] found x y
        if {$found ne $side || ($test ne "" && ![expr $test])} {
            lappend wrong $name
        }
    }
    check "$label pins on the $side edge" {[llength $names] && ![llength $wrong]} \
        "[llength $names] pins[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 3]" : ""}]"
}
edge_rule "link A" {link_a_.*} west {$y > $height / 2}
edge_rule "link B" {link_b_.*} west {$y < $height / 2}
edge_rule "video" {video_.*} east
edge_rule "register, reset and clock" {cfg_clk|reg_.*|rst_n|pix_clk|scan_clk} north
edge_rule "PLL trim" {pll_trim.*} north
edge_rule "test" {scan_en|test_mode|scan_in.*|scan_out.*} south

# supply: the met5 straps of the layout, each a pin shape across the whole die
set straps {}
set def [open $::env(VIEW_DEF)]
set section ""
set net ""
set def_units 1000.0
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} {
        set def_units [expr {double($def_units)}]
    } elseif {[regexp {^SPECIALNETS} $line]} {
        set section special
    } elseif {[regexp {^END SPECIALNETS} $line]} {
        break
    } elseif {$section eq "special"} {
        regexp {^\s*-\s+(\S+)} $line -> net
        if {[regexp {(?:ROUTED|NEW)\s+met5\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+|\*)\s+(\d+|\*)\s*\)} $line -> x0 y0 x1 y1]
            && ($y1 eq "*" || $y1 == $y0)} {
            dict lappend straps $net [format %.3f [expr {$y0 / $def_units}]]
        }
    }
}
close $def
set expected_nets [lsort [dict keys $straps]]
check "supply pins are the layout's strap nets" {[llength $expected_nets] && [lsort [dict keys $supply_pins]] eq $expected_nets} \
    "LEF [lsort [dict keys $supply_pins]], layout [join $expected_nets { }]"
dict for {name mterm} $supply_pins {
    set use [$mterm getSigType]
    set across {}
    set other_layers 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [box_microns $box] lx ly ux uy
            if {[[$box getTechLayer] getName] ne "met5"} {
                incr other_layers
            } elseif {$lx == 0 && $ux == $width} {
                lappend across [format %.3f [expr {($ly + $uy) / 2}]]
            }
        }
    }
    set across [lsort -real -unique $across]
    set layout [expr {[dict exists $straps $name] ? [lsort -real -unique [dict get $straps $name]] : {}}]
    check "$name ($use) has every met5 strap as a pin across the die" \
        {[llength $across] && $across eq $layout && !$other_layers} \
        "[llength $across] straps in the LEF, [llength $layout] in the layout, $other_layers shapes on other layers"
}

# obstructions: each signal routing layer closed over the whole block
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [box_microns $box]
}
set tech [ord::get_db_tech]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $bottom || $level > $top} continue
    set name [$layer getName]
    set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set open [uncovered_area $rects $width $height]
    check "$name obstruction covers the block" {[llength $rects] && $open == 0} \
        "[llength $rects] rectangles, [format %.1f $open] um2 open"
}

# top level: the block in a die with a margin, and a port facing each pin on the edge
set margin 20.0
set top_netlist [file join $out top.v]
set file [open $top_netlist w]
puts $file "module dprx_top ();\n  dprx u_dprx ();\nendmodule"
close $file
read_verilog $top_netlist
link_design dprx_top

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list [expr {$margin / 2}] [expr {$margin / 2}] [expr {$die_width - $margin / 2}] [expr {$die_height - $margin / 2}]] \
    -site $::env(PLACE_SITE)
make_tracks
place_macro -macro_name u_dprx -location [list $margin $margin] -orientation R0 -exact

# The top's ports and nets take the pin names without brackets, which the timer would read as bus bits.
proc top_name {name} {
    string map {[ _ ] _} $name
}
set block [ord::get_db_block]
set inst [$block findInst u_dprx]
dict for {name found} $sides {
    lassign $found side x y layer
    set net [odb::dbNet_create $block [top_name $name]]
    set port [odb::dbBTerm_create $net [top_name $name]]
    $port setIoType [[dict get $signal_pins $name] getIoType]
    [$inst findITerm $name] connect $net
    set location [dict get [dict create \
        west [list 0 [expr {$y + $margin}]] east [list $die_width [expr {$y + $margin}]] \
        south [list [expr {$x + $margin}] 0] north [list [expr {$x + $margin}] $die_height]] $side]
    place_pin -pin_name [top_name $name] -layer $layer -location $location -force_to_die_boundary
}

# The detailed router stops with an error on a pin it cannot reach, so that counts as a failed check.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report [file join $out route_drc.rpt]
file delete $drc_report
set routing_error ""
if {[catch {global_route} message] || [catch {detailed_route -output_drc $drc_report -verbose 0} message]} {
    set routing_error $message
}
check "global and detailed route end without error" {$routing_error eq ""} $routing_error

# every net wired from its port to the block's pin, per edge
set routed [dict create west 0 east 0 south 0 north 0]
set unrouted {}
foreach name [dict keys $signal_pins] {
    set net [$block findNet [top_name $name]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted $name
    } else {
        dict incr routed [lindex [dict get $sides $name] 0]
    }
}
foreach side {north south east west} {
    check "nets routed to pins on the $side edge" {[dict get $routed $side] > 0} "[dict get $routed $side] nets"
}
check "every signal pin routed from its port" {![llength $unrouted]} \
    "[tcl::mathop::+ {*}[dict values $routed]] of [dict size $signal_pins][expr {[llength $unrouted] ? ", unrouted [lrange $unrouted 0 5]" : ""}]"
set violations "no report"
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^\s*violation type} $text]
    if {!$violations && [string trim $text] ne ""} {
        set violations "an unread report"
    }
}
check "no violation left by the detailed router" {$violations eq "0"} "$violations violations"
write_def [file join $out top.def]

puts [expr {[llength $failed] ? "LEF FAIL: [llength $failed] checks failed" : "LEF PASS"}]
exit [expr {[llength $failed] ? 1 : 0}]
