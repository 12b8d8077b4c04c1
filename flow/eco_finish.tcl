# functional ECO: the changed nets' new wiring put into the edited database, then the checks

source flow/open.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# one net's wiring from the scratch routing, step by step through the wire encoder
proc eco_wire {name rule steps} {
    global block tech
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    if {[$net getWire] ne "NULL"} {
        error "net $name is still wired"
    }
    set ndr [expr {$rule eq "" ? "NULL" : [$block findNonDefaultRule $rule]}]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        switch [lindex $step 0] {
            path {
                lassign $step kind layer type taper
                if {$ndr ne "NULL" && !$taper} {
                    $encoder newPath [$tech findLayer $layer] $type [$ndr getLayerRule [$tech findLayer $layer]]
                } else {
                    $encoder newPath [$tech findLayer $layer] $type
                }
            }
            point {
                $encoder addPoint {*}[lrange $step 1 end]
            }
            via {
                set via [$tech findVia [lindex $step 1]]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia [$block findVia [lindex $step 1]]
                }
            }
            rect {
                $encoder addRect {*}[lrange $step 1 end]
            }
        }
    }
    $encoder end
}

# the cells that antenna repair added or took out in the scratch routing
set router_changes {}
proc eco_router_add {name master x y orient pins} {
    global block router_changes
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [$block findNet $net]
    }
    lappend router_changes "added cell $name"
}
proc eco_router_remove {name} {
    global block router_changes
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    odb::dbInst_destroy $inst
    lappend router_changes "removed cell $name"
}
source $::env(ECO_ROUTER_CELLS)

source $::env(ECO_WIRES)

# every changed net with two pins or more is wired
set handle [open $::env(ECO_NETS)]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set problems 0
set antennas 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "net $name is not routed"
        incr problems
    }
    incr antennas [check_antennas -net $name]
}
puts "antenna violations on the changed nets: $antennas"
if {$problems || $antennas} {
    error "[expr {$problems + $antennas}] changed nets are unrouted or break the antenna rules"
}

# the edit's record with the router's cells, for the footprint check
set handle [open $::env(ECO_CHANGES)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $::env(ECO_CHANGES_FINAL) w]
puts $handle [join [concat $lines $router_changes] "\n"]
close $handle

global_connect
set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl

# netlist of the ECO's layout, for the equivalence check
write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(STAGE_OUT)].v
