# functional ECO: the changed nets routed in a scratch design, every other wire held in place

# The router moves the wires of neighbours and clock trunks even when they are fixed or
# dont_touch. Here every net but the changed ones becomes special, with its shapes as special
# wires, so the router can only route around them. This design is read from the DEF, and only
# the changed nets' wiring is taken back into the ECO's own database.
foreach lef [split $::env(LEF_FILES)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

set handle [open $::env(ECO_NETS)]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set changed $name 1
}
close $handle

# held nets to special wiring
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held $held nets as $shapes special shapes"

# route what is left
set cells_before [llength [$block getInsts]]
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[llength [$block getInsts]] != $cells_before} {
    error "the router added [expr {[llength [$block getInsts]] - $cells_before}] cells, which the ECO does not take over"
}

# the held nets go back without wires, since only the changed nets' wiring is taken over
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
}

# each changed net is wired
set unrouted {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] changed nets were not routed: $unrouted"
}
write_def $::env(STAGE_OUT)
