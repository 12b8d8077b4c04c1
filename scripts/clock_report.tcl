# skew and insertion delay of each functional clock domain, over every sink: flop clock pins with
# their active edge, lock-up latch gates and both SRAM clock pins

# Run on the routed layout with its slow-corner parasitics, once per mode. In shift every domain
# runs from scan_clk, so each domain is the tree below its clock mux.
#
# Two measures of skew are printed side by side:
# - skew (specification): the latest late arrival at one sink less the earliest early arrival at
#   another, over every pair of sinks, with the common path's pessimism removed for each pair:
#   the late less the early arrival at the last pin that the two ways share. Derates count (the
#   constraints' 5% early and late). This is the figure held to CLOCK_MAX_SKEW.
# - late spread: the latest late arrival less the earliest late arrival, the measure of the
#   releases up to 1.2, in which the derate drops out. Printed for comparison only.
# Arrivals count from each sink's own ideal edge: a falling-edge sink's from half the period.
# Insertion delay is the latest late arrival, held to CLOCK_MAX_LATENCY.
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

# arrivals at a pin: a dict from "EDGE TRANSITION" (source edge ^ or v, transition at the pin r or
# f) to {early late}, from report_arrival; a line that can't be read stops the report
proc arrivals_of {name} {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $name] }
    set result [dict create]
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [string match {\[INFO *} $line] || [string match {\[WARNING *} $line]} {
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} {
            puts "FAIL  report_arrival line for $name not read: $line"
            exit 1
        }
        set offset [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
        foreach {transition early late} [list r $rise_early $rise_late f $fall_early $fall_late] {
            if {$early ne "---" && $late ne "---"} {
                dict set result "$edge $transition" [list [expr {$early - $offset}] [expr {$late - $offset}]]
            }
        }
    }
    return $result
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The active transition at a sink pin: a rising-edge flop's CLK, a falling-edge flop's CLK_N
# (which loads on its fall), a lock-up latch's GATE_N (which closes on its rise) and the SRAMs'
# clk0 and clk1 (rise). Other cells pass the clock on: inverters invert it.
proc sink_transition {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [expr {$pin in {clk0 clk1} ? "r" : ""}]
    }
    if {[regexp {^sky130_fd_sc_hd__s?df} $master]} {
        return [dict get {CLK r CLK_N f} $pin]
    }
    if {[regexp {^sky130_fd_sc_hd__dl[a-z]*_[0-9]+$} $master] && ![string match *clkp* $master]} {
        return [dict get {GATE f GATE_N r} $pin]
    }
    return ""
}

proc inverting {inst} {
    regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]
}

proc flip {transition} {
    return [expr {$transition eq "r" ? "f" : "r"}]
}

# Walks the tree below a net. Returns a list of records, one per class of sinks below (source
# edge and transition on the net): {class max_late min_early count late_pin early_pin}. While
# walking it updates the domain's figures in the global array d. crpr_of is the net's driver pin.
proc walk {net crpr_of} {
    global d
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set transition [sink_transition $iterm]
        if {$transition ne ""} {
            set name [pin_name $iterm]
            set arrivals [arrivals_of $name]
            set found 0
            dict for {key value} $arrivals {
                lassign $key edge pin_transition
                if {$pin_transition ne $transition} {
                    continue
                }
                lassign $value early late
                set found 1
                if {$::dump ne ""} {
                    puts $::dump [format "%s %s %.4f %.4f %s" $d(domain) $edge $early $late $name]
                }
                lappend branches [list [list [list "$edge $pin_transition" $late $early 1 $name $name]]]
                incr d(sinks)
                if {$late > $d(latest)} {
                    set d(latest) $late
                    set d(latest_pin) $name
                }
                if {$late < $d(earliest_late)} {
                    set d(earliest_late) $late
                }
            }
            if {!$found} {
                incr d(lost)
                if {$d(lost) <= 5} {
                    puts "no clock reaches $name"
                }
            }
            continue
        }
        # a cell of the tree: its output net, one inversion more behind an inverter
        set out NULL
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getMTerm] getName] in {X Y GCLK}} {
                set out $output
            }
        }
        if {$out eq "NULL"} {
            continue
        }
        set below [walk [$out getNet] [pin_name $out]]
        if {[llength $below]} {
            # classes below are keyed by the transition at that cell's output; one level up the
            # key is the transition at this net's driver
            set lifted {}
            foreach record $below {
                lassign $record class late early count late_pin early_pin
                lassign $class edge transition
                if {[inverting $inst]} {
                    set transition [flip $transition]
                }
                lappend lifted [list "$edge $transition" $late $early $count $late_pin $early_pin]
            }
            lappend branches [list $lifted]
        }
    }

    # pessimism of the path common to two sinks whose ways part at this net: late less early
    # arrival at the net's driver, for each class
    set common [dict create]
    if {$crpr_of ne ""} {
        set driver_arrivals [arrivals_of $crpr_of]
        dict for {key value} $driver_arrivals {
            lassign $value early late
            dict set common $key [expr {$late - $early}]
        }
    }

    # pairs of sinks in two different branches, the late one in branch a and the early one in b
    set count [llength $branches]
    for {set a 0} {$a < $count} {incr a} {
        foreach late_record [lindex $branches $a 0] {
            lassign $late_record late_class late - - late_pin
            for {set b 0} {$b < $count} {incr b} {
                if {$a == $b} {
                    continue
                }
                foreach early_record [lindex $branches $b 0] {
                    lassign $early_record early_class - early - - early_pin
                    # for sinks of two classes, the smaller of the two classes' pessimism
                    set removed 0.0
                    if {[dict exists $common $late_class] && [dict exists $common $early_class]} {
                        set removed [expr {min([dict get $common $late_class], [dict get $common $early_class])}]
                    }
                    set skew [expr {$late - $early - $removed}]
                    if {$skew > $d(skew)} {
                        set d(skew) $skew
                        set d(skew_pair) "$late_pin late, $early_pin early, [format %.3f $removed] ns common pessimism"
                    }
                }
            }
        }
    }

    # merged records by class, for the level above
    set merged [dict create]
    foreach branch $branches {
        foreach record [lindex $branch 0] {
            lassign $record class late early n late_pin early_pin
            if {![dict exists $merged $class]} {
                dict set merged $class [list $late $early $n $late_pin $early_pin]
                continue
            }
            lassign [dict get $merged $class] max_late min_early total max_pin min_pin
            if {$late > $max_late} {
                set max_late $late
                set max_pin $late_pin
            }
            if {$early < $min_early} {
                set min_early $early
                set min_pin $early_pin
            }
            dict set merged $class [list $max_late $min_early [expr {$total + $n}] $max_pin $min_pin]
        }
    }
    set result {}
    dict for {class value} $merged {
        lappend result [list $class {*}$value]
    }
    return $result
}

# CLOCK_DUMP, if set, names a file for every sink's early and late arrival
set ::dump ""
if {[info exists ::env(CLOCK_DUMP)] && $::env(CLOCK_DUMP) ne ""} {
    set ::dump [open $::env(CLOCK_DUMP) w]
}

set failures 0
puts [format "%-8s %6s %10s %10s %10s  %s" domain sinks "insertion" "skew" "late" "latest sink; pair that sets the skew"]
puts [format "%-8s %6s %10s %10s %10s" "" "" "(ns)" "(ns)" "spread(ns)"]
foreach domain $domains {
    array unset d
    array set d {sinks 0 lost 0 latest -1e9 latest_pin "" earliest_late 1e9 skew -1e9 skew_pair ""}
    set d(domain) $domain
    set mux [$block findInst u_clock_mux_$domain.u_mux]
    set root [[$mux findITerm X] getNet]
    walk $root "u_clock_mux_$domain.u_mux/X"
    if {!$d(sinks) || $d(lost)} {
        puts "FAIL  $domain: $d(sinks) sinks timed, $d(lost) reached by no clock"
        incr failures
        continue
    }
    set spread [expr {$d(latest) - $d(earliest_late)}]
    set verdict pass
    if {$d(skew) > $max_skew || $d(latest) > $max_latency} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-8s %6d %10.3f %10.3f %10.3f  %s  %s" $domain $d(sinks) $d(latest) $d(skew) $spread $verdict $d(latest_pin)]
    puts [format "%-8s %6s %10s %10s %10s  pair: %s" "" "" "" "" "" $d(skew_pair)]
    puts [format "%-8s %6s %10s %10s %10s  margin: %.3f ns of insertion, %.3f ns of skew" "" "" "" "" "" \
        [expr {$max_latency - $d(latest)}] [expr {$max_skew - $d(skew)}]]
}

if {$::dump ne ""} {
    close $::dump
}

if {$failures} {
    puts "FAIL  $failures domains over [format %.3f $max_skew] ns of skew or [format %.3f $max_latency] ns of insertion delay, or with sinks that no clock reaches"
    exit 1
}
puts "pass  every domain within [format %.3f $max_skew] ns of skew and [format %.3f $max_latency] ns of insertion delay"
