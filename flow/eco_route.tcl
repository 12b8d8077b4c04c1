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
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
global_route -allow_congestion -verbose
# The router's own options for this route (the layout tool's include): its antenna cure may
# otherwise hang a load gate with an open output on a changed net, which the ECO does not take over.
source $::env(LAYOUT_OPTIONS)
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::eco_route_options -verbose 1
# Antenna repair inside the router can put a diode on a changed net and split a filler for it.
# Those cells are handed to the finishing stage, which makes the same change; any other cell
# that the router adds stops the ECO.
set names_after [dict create]
set handle [open $::env(ECO_ROUTER_CELLS) w]
foreach inst [$block getInsts] {
    dict set names_after [$inst getName] 1
    if {[dict exists $names_before [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {__(diode|fill)_[0-9]+$} $master]} {
        error "the router added [$inst getName] ($master), which the ECO does not take over"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    lassign [$inst getLocation] x y
    puts $handle [list eco_router_add [$inst getName] $master $x $y [$inst getOrient] $pins]
    puts "added by the router: [$inst getName] ($master) $pins"
}
dict for {name present} $names_before {
    if {![dict exists $names_after $name]} {
        puts $handle [list eco_router_remove $name]
        puts "removed by the router: $name"
    }
}
close $handle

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
