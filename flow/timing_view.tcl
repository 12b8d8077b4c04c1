# Liberty view of the routed block at one corner and in one mode, in a session that loads that corner alone

# With several corners loaded, every view would get the slow corner's clock-to-output.
foreach lib [split $::env(VIEW_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name dprx_$::env(VIEW_CORNER) -cell_name dprx $::env(VIEW_OUT)

# arcs of another mode's model
proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return [split $text \n]
}

# last line of the group that opens on line $first
proc group_end {lines first} {
    set depth 0
    for {set index $first} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            return $index
        }
    }
    error "unbalanced group from line [expr {$first + 1}]"
}

proc add_arcs {clock} {
    # The other model's table templates are renamed, since both files number theirs from 1.
    set added [read_text $::env(VIEW_ADD)]
    set added [split [regsub -all {\mtemplate_(\d+)\M} [join $added \n] "${clock}_template_\\1"] \n]

    set templates {}
    set pins {}
    set clock_pin {}
    for {set index 0} {$index < [llength $added]} {incr index} {
        set line [lindex $added $index]
        if {[regexp {^\s*lu_table_template\(} $line]} {
            set end [group_end $added $index]
            lappend templates {*}[lrange $added $index $end]
            set index $end
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set end [group_end $added $index]
            if {$pin eq $clock} {
                set clock_pin [lrange $added $index $end]
            } else {
                for {set inner [expr {$index + 1}]} {$inner < $end} {incr inner} {
                    if {[regexp {^\s*timing\(\)} [lindex $added $inner]]} {
                        set last [group_end $added $inner]
                        set group [lrange $added $inner $last]
                        if {[lsearch -regexp $group "related_pin : \"$clock\";"] >= 0} {
                            dict lappend pins $pin {*}$group
                        }
                        set inner $last
                    }
                }
            }
            set index $end
        }
    }
    if {![llength $clock_pin] || ![dict size $pins]} {
        error "$::env(VIEW_ADD) has no arcs of $clock"
    }

    set lines [read_text $::env(VIEW_OUT)]
    set merged {}
    set templates_placed 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {!$templates_placed && [regexp {^\s*cell\s*\(} $line]} {
            lappend merged {*}$templates
            set templates_placed 1
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set end [group_end $lines $index]
            if {$pin eq $clock} {
                lappend merged {*}$clock_pin
            } else {
                lappend merged {*}[lrange $lines $index [expr {$end - 1}]]
                if {[dict exists $pins $pin]} {
                    lappend merged {*}[dict get $pins $pin]
                }
                lappend merged [lindex $lines $end]
            }
            set index $end
            continue
        }
        lappend merged $line
    }
    set file [open $::env(VIEW_OUT) w]
    puts -nonewline $file [join $merged \n]
    close $file
    puts "added the arcs of $clock to [dict size $pins] pins of $::env(VIEW_OUT)"
}

source [file join [file dirname [info script]] view_tables.tcl]

# The model of each mode has only the arcs of that mode's clocks. VIEW_ADD names the model of
# another mode, written by an earlier session at the same corner, whose arcs of VIEW_ADD_CLOCK
# are copied into this one, so that one view serves the top level in both modes.
if {[info exists ::env(VIEW_ADD)] && $::env(VIEW_ADD) ne ""} {
    add_arcs $::env(VIEW_ADD_CLOCK)
}
