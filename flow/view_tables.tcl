# Output load points and input checks of the model in VIEW_OUT, timed again on the block

# The writer's output tables start at the port's own wire and have three or four load points, the
# last two far out (0.41 pF above the wire for video_data[26] at ss). A top level's load below
# them reads a straight line across a bent curve, up to 5 ps early. Each output table of a
# budgeted port is timed again at the writer's points, the constraints' load on the port and its
# doublings below the last point but one.
# The writer also times the input checks with every output loaded far beyond the constraints,
# which slows each path through a net that drives an output and logic inside as well. reg_ack is
# read back so, and reg_req's setup came out 70 ps high at ss. Each setup and hold table is moved
# to the block's own figure at ideal transitions and the constraints' loads.

set lines [read_text $::env(VIEW_OUT)]

# table templates: load axis of each, and the highest number
set load_axes {}
set last_template 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^\s*lu_table_template\((\S+)\)} [lindex $lines $index] -> template]} {
        continue
    }
    regexp {^template_(\d+)$} $template -> number
    set last_template [expr {max($last_template, $number)}]
    set end [group_end $lines $index]
    set group [join [lrange $lines $index $end] \n]
    if {[regexp {variable_(\d) : total_output_net_capacitance} $group -> axis]} {
        regexp "index_$axis\\(\"(\[^\"\]+)\"\\)" $group -> points
        dict set load_axes $template [list $axis [split $points ,]]
    }
    set index $end
}

# tables of the port arcs: {pin clock type early kind template first last rows}
proc table_rows {lines first last} {
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} [join [lrange $lines $first $last] " "]] {
        lappend rows [split [string trim $row \"] ,]
    }
    return $rows
}

set tables {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        continue
    }
    if {![regexp {^\s*timing\(\)} $line]} {
        continue
    }
    set end [group_end $lines $index]
    set group [lrange $lines $index $end]
    set clock ""
    regexp {related_pin : "([^"]+)"} [join $group] -> clock
    regexp {timing_type : (\w+)} [join $group] -> type
    set early [expr {[lsearch -regexp $group {sdf_cond :}] >= 0}]
    for {set inner [expr {$index + 1}]} {$inner < $end} {incr inner} {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\S+)\)} \
                [lindex $lines $inner] -> kind template]} {
            set last [expr {$inner + 1}]
            while {![string match {*);*} [lindex $lines $last]]} {
                incr last
            }
            lappend tables [list $pin $clock $type $early $kind $template [expr {$inner + 1}] $last \
                [table_rows $lines [expr {$inner + 1}] $last]]
            set inner $last
        }
    }
    set index $end
}

proc clock_name {clock} {
    return [expr {$clock eq "" ? "" : [get_property $clock name]}]
}

# Figures are rounded to 0.01 ps away from the block, late ones up and early ones down, so that
# the model is never the faster.
proc rounded {value late} {
    set steps [expr {$value * 1e5}]
    return [format %.5f [expr {($late ? ceil($steps) : floor($steps)) / 1e5}]]
}

# input checks, with every input on its own clock at the edge and no uncertainty
# Only a port budgeted against the check's clock is timed: its worst path starts on that clock.
set checks {}
foreach table $tables {
    lassign $table pin clock type early kind template first
    if {$type ni {setup_rising hold_rising}} {
        continue
    }
    set edge [expr {$kind eq "rise_constraint" ? "rise" : "fall"}]
    set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
    set path [lindex [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay $delay] 0]
    if {$path ne "" && [clock_name [get_property $path startpoint_clock]] eq $clock} {
        dict set checks $first [list $edge $delay]
    }
}

set_clock_uncertainty 0 [all_clocks]
foreach table $tables {
    lassign $table pin clock type early kind template first
    if {[dict exists $checks $first]} {
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $pin]
    }
}

set moved {}
foreach table $tables {
    lassign $table pin clock type early kind template first last rows
    if {![dict exists $checks $first]} {
        continue
    }
    lassign [dict get $checks $first] edge delay
    set path [lindex [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay $delay] 0]
    set slack [get_property $path slack]
    set figure [expr {$delay eq "max" ? [get_property [get_clocks $clock] period] - $slack : -$slack}]
    set shift [expr {$figure - [lindex $rows 0 0]}]
    dict set moved $first [lmap row $rows {lmap value $row {rounded [expr {$value + $shift}] 1}}]
    if {abs($shift) > 0.0005} {
        puts [format "%s %s %s moved by %+.1f ps" $pin $type $kind [expr {$shift * 1000}]]
    }
}

# output arcs at every load point, nominal as the writer gives them for the top level to derate
# Each table of such an arc gets a new template, so that tables left as written keep theirs. A
# column is kept with the external load that it stands for, the load above the port's own wire.
unset_timing_derate
set arcs {}
set widened {}
set pin_loads {}
foreach table $tables {
    lassign $table pin clock type early kind template
    if {$type ni {rising_edge falling_edge} || ![dict exists $load_axes $template]} {
        continue
    }
    if {![dict exists $arcs "$pin $clock $type"]} {
        # Only an arc whose port is budgeted against its own clock is timed.
        set launch [expr {$type eq "rising_edge" ? "-rise_from" : "-fall_from"}]
        set path [lindex [find_timing_paths $launch [get_clocks $clock] -to [get_ports $pin] -path_delay max] 0]
        dict set arcs "$pin $clock $type" [expr {$path ne "" && [clock_name [get_property $path endpoint_clock]] eq $clock}]
    }
    if {![dict get $arcs "$pin $clock $type"] || [dict exists $widened $template]} {
        continue
    }
    lassign [dict get $load_axes $template] axis points
    set wire [lindex $points 0]
    set columns [lmap point $points {list $point [format %.7g [expr {$point - $wire}]]}]
    set load [format %.6g [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e12}]]
    for {set step 0} {$load > 0 && $load * 2 ** $step < [lindex $points end-1] - $wire} {incr step} {
        set added [format %.7g [expr {$load * 2 ** $step}]]
        lappend columns [list [format %.7g [expr {$wire + $added}]] $added]
    }
    set columns [lsort -real -unique -index 0 $columns]
    dict set widened $template [list template_[incr last_template] $axis $columns]
    dict lappend pin_loads $pin {*}[lmap column $columns {lindex $column 1}]
}
dict for {pin loads} $pin_loads {
    dict set pin_loads $pin [lsort -real -unique $loads]
}

set timed {}
set steps [tcl::mathfunc::max 0 {*}[lmap loads [dict values $pin_loads] {llength $loads}]]
for {set step 0} {$step < $steps} {incr step} {
    dict for {pin loads} $pin_loads {
        if {$step < [llength $loads]} {
            set_load -pin_load [lindex $loads $step] [get_ports $pin]
        }
    }
    foreach table $tables {
        lassign $table pin clock type early kind template first
        if {![dict exists $widened $template] || ![dict get $arcs "$pin $clock $type"]
                || $step >= [llength [dict get $pin_loads $pin]]} {
            continue
        }
        set port [get_ports $pin]
        set load [lindex [dict get $pin_loads $pin] $step]
        set delay [expr {$early ? "min" : "max"}]
        set edge [expr {[string match *rise* $kind] ? "rise" : "fall"}]
        if {[string match cell_* $kind]} {
            set launch [expr {$type eq "rising_edge" ? "-rise_from" : "-fall_from"}]
            set path [lindex [find_timing_paths $launch [get_clocks $clock] -${edge}_to $port -path_delay $delay] 0]
            if {$path eq ""} {
                error "no $delay path from $clock to $pin at $load pF"
            }
            dict set timed $first $load [get_property $path arrival]
        } else {
            dict set timed $first $load [get_property $port slew_${delay}_$edge]
        }
    }
}

# A clock transition moves every column of a row by the same amount (the writer's rows differ by
# a constant), so each row keeps its offset at the first column.
foreach table $tables {
    lassign $table pin clock type early kind template first last rows
    if {![dict exists $timed $first]} {
        continue
    }
    set columns [lindex [dict get $widened $template] 2]
    set new_rows {}
    foreach row $rows {
        set offset [expr {[lindex $row 0] - [lindex $rows 0 0]}]
        lappend new_rows [lmap column $columns {
            rounded [expr {[dict get $timed $first [lindex $column 1]] + $offset}] [expr {!$early}]
        }]
    }
    dict set moved $first $new_rows
}

# the file again, with the new templates, table names and values
set merged {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*cell\s*\(} $line]} {
        dict for {template widening} $widened {
            lassign $widening name axis columns
            set columns [lmap column $columns {lindex $column 0}]
            set start [lsearch -regexp $lines "^\\s*lu_table_template\\($template\\)"]
            set group [lrange $lines $start [group_end $lines $start]]
            set group [lreplace $group 0 0 [string map [list $template $name] [lindex $group 0]]]
            set row [lsearch -regexp $group "index_$axis\\("]
            regsub {"[^"]+"} [lindex $group $row] "\"[join $columns ,]\"" replaced
            lappend merged {*}[lreplace $group $row $row $replaced]
        }
    }
    if {[dict exists $moved [expr {$index + 1}]] && [regexp {\((\S+)\)} $line -> template]
            && [dict exists $widened $template]} {
        set line [string map [list "($template)" "([lindex [dict get $widened $template] 0])"] $line]
    }
    lappend merged $line
    if {[dict exists $moved [expr {$index + 1}]]} {
        set rows [dict get $moved [expr {$index + 1}]]
        set count [llength $rows]
        for {set row 0} {$row < $count} {incr row} {
            set text "\"[join [lindex $rows $row] ,]\""
            set head [expr {$row == 0 ? " values(" : " "}]
            set tail [expr {$row == $count - 1 ? ");" : ",\\"}]
            lappend merged "$head$text$tail"
        }
        set index [lindex [lsearch -inline -exact -integer -index 6 $tables [expr {$index + 1}]] 7]
    }
}
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file [join $merged \n]
close $file
puts "re-timed [dict size $moved] tables of $::env(VIEW_OUT), [dict size $pin_loads] outputs at more loads"
