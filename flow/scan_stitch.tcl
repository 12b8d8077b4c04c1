# scan chains: stitched by location after global placement, each inside one clock domain

source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set domains {link_a link_b pix cfg}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# domain of a clock pin: back through gates and buffers to the domain's clock mux
proc domain_of {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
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

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock pin of a scan flop, CLK_N on the falling-edge ones
proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    return $pin
}

proc falling {inst} {
    expr {[[[clock_pin $inst] getMTerm] getName] eq "CLK_N"}
}

# scan flops by domain
foreach domain $domains {
    set flops($domain) {}
}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [domain_of [clock_pin $inst]]
    if {$domain ni $domains} {
        error "[$inst getName]: its clock comes from no clock mux"
    }
    lassign [centre $inst] x y
    lappend flops($domain) [list $x $y $inst]
}

# chains per domain, so that the longest chain is as short as it can be
foreach domain $domains {
    set chains($domain) 1
}
for {set given [llength $domains]} {$given < $chain_count} {incr given} {
    set longest ""
    foreach domain $domains {
        set length [expr {double([llength $flops($domain)]) / $chains($domain)}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    incr chains($longest)
}

set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set lockups 0

# Each domain is walked in rows of band height, west to east and back, then cut into equal chains.
set band [expr {40 * [$block getDbUnitsPerMicron]}]
set chain 0
set order {}
set report {}
foreach domain $domains {
    set walk [lsort -integer -index 1 $flops($domain)]
    set rows [dict create]
    foreach flop $walk {
        dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set walk {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set flops_in_row [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} {
            set flops_in_row [lreverse $flops_in_row]
        }
        lappend walk {*}$flops_in_row
        set forward [expr {!$forward}]
    }

    set total [llength $walk]
    for {set part 0} {$part < $chains($domain)} {incr part} {
        set first [expr {$total * $part / $chains($domain)}]
        set last [expr {$total * ($part + 1) / $chains($domain) - 1}]
        set members [lrange $walk $first $last]

        # A falling-edge flop does not end a chain: scan_out's budget counts from the rising edge.
        # It changes places with the rising-edge flop before it.
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [falling [lindex $members $end 2]]} {
            set members [lreplace $members [expr {$end - 1}] $end [lindex $members $end] [lindex $members [expr {$end - 1}]]]
            incr end -1
        }

        # The tester launches scan_in on the rising edge. Where a falling-edge flop follows a
        # rising-edge one, or the port, it would load in the same cycle the bit that the rising
        # edge has just launched, and the chain would shift one stage short. A lock-up latch,
        # open while the clock is low, holds the bit over the high phase in front of it.
        set previous [port_net $block "scan_in\[$chain\]"]
        set previous_falls 0
        foreach flop $members {
            set inst [lindex $flop 2]
            if {[falling $inst] && !$previous_falls} {
                set latch [odb::dbInst_create $block $lockup_master "[$inst getName]_lockup"]
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [[clock_pin $inst] getNet]
                set previous [odb::dbNet_create $block "[$inst getName]_lockup_q"]
                [$latch findITerm Q] connect $previous
                lassign [$inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr lockups
            }
            set previous_falls [falling $inst]
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $previous
            }
            lappend order $inst
        }

        # scan_out leaves its tie cell for the chain's last flop
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
            set tie [driver_of $tied]
            odb::dbNet_destroy $tied
            if {$tie ne "NULL" && [llength [[$tie getInst] getITerms]] > 0} {
                set busy 0
                foreach pin [[$tie getInst] getITerms] {
                    if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                        set busy 1
                    }
                }
                if {!$busy} {
                    odb::dbInst_destroy [$tie getInst]
                }
            }
        }
        lappend report [format "chain %d  %-7s %5d flops" $chain $domain [llength $members]]
        incr chain
    }
}

# scan_en reaches every scan flop from its port here; detailed placement builds its tree
set enable [port_net $block scan_en]
foreach inst $order {
    [$inst findITerm SCE] connect $enable
}
global_connect

lappend report "lock-up latches: $lockups"

set handle [open $::env(SCAN_REPORT) w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]

source flow/save.tcl
