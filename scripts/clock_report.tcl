# skew and insertion delay of each functional clock domain, SRAM clock pins included

# Run on the routed layout with its slow-corner parasitics, once per mode. In shift every domain
# runs from scan_clk, so sinks are grouped by the clock mux at the root of their tree.
set max_skew $::env(CLOCK_MAX_SKEW)
set max_latency $::env(CLOCK_MAX_LATENCY)

foreach lib [split $::env(LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set domains {link_a link_b pix cfg}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# domain of a clock pin: back through buffers, inverters and gates to the clock mux
proc domain_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {u_clock_mux_(link_a|link_b|pix|cfg)} [$inst getName] -> domain]} {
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

# late arrival of the rising clock edge at a pin, derates included. A falling-edge flop's pin
# rises on the source's falling edge, through an inverter, and that edge's ideal time (half the
# period, from the default waveform) is taken off.
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r \S+:(-?[0-9]+\.[0-9]+)} $text -> late]} {
        return $late
    }
    if {[regexp {\((\S+) v\) r \S+:(-?[0-9]+\.[0-9]+)} $text -> clock late]} {
        return [expr {$late - [get_property [get_clocks $clock] period] / 2.0}]
    }
    return ""
}

# sinks: flop clock pins and the SRAMs' clk0 and clk1
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach name {clk0 clk1} {
            lappend sinks [$inst findITerm $name]
        }
    } elseif {[regexp {__s?df} [$master getName]]} {
        lappend sinks [$inst findITerm CLK]
    }
}

foreach domain $domains {
    set arrivals($domain) {}
}
set lost 0
foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set domain [domain_of $iterm]
    set arrival [rise_arrival [get_pins $name]]
    if {$domain eq "" || $arrival eq ""} {
        incr lost
        if {$lost <= 5} {
            puts "no clock reaches $name"
        }
        continue
    }
    lappend arrivals($domain) [list $arrival $name]
}

set failures $lost
puts [format "%-8s %6s %9s %9s %9s  %s" domain sinks "min (ns)" "max (ns)" "skew (ns)" "latest sink"]
foreach domain $domains {
    set sorted [lsort -real -index 0 $arrivals($domain)]
    if {![llength $sorted]} {
        puts "FAIL  $domain has no sinks"
        incr failures
        continue
    }
    lassign [lindex $sorted 0] earliest
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set verdict pass
    if {$skew > $max_skew || $latest > $max_latency} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-8s %6d %9.3f %9.3f %9.3f  %s  %s" $domain [llength $sorted] $earliest $latest $skew $latest_pin $verdict]
}

if {$failures} {
    puts "FAIL  $failures domains or sinks over [format %.3f $max_skew] ns of skew or [format %.3f $max_latency] ns of insertion delay"
    exit 1
}
puts "pass  every domain within [format %.3f $max_skew] ns of skew and [format %.3f $max_latency] ns of insertion delay"
