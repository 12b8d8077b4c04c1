# port timing of one mode at one corner, either from the routed block or from its Liberty model

set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# port declarations of the netlist view
set declarations {}
set names {}
set file [open $::env(VIEW_NETLIST)]
set in_module 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+dprx\M} $line]} {
        set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+?)\s*;} $line -> direction name]} {
        lappend declarations [string trim $line]
        lappend names $name
    } elseif {$in_module && [regexp {^\s*(wire|endmodule|sky130_)} $line]} {
        break
    }
}
close $file

if {$side eq "block"} {
    foreach lib [split $::env(VIEW_LIBS)] {
        read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design dprx
    read_spef $::env(VIEW_SPEF)
} else {
    # The block as one cell of a top level whose ports carry the block's names.
    read_liberty $::env(VIEW_LIB)
    set top [file join [file dirname $::env(CHECK_OUT)] model_top_$mode.v]
    set file [open $top w]
    puts $file "module dprx_top ([join $names {, }]);"
    foreach declaration $declarations {
        puts $file "  $declaration"
    }
    puts $file "  dprx u_dprx ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $top
    link_design dprx_top
}

# Both sides get the same plain port constraints, taken from the hand-off SDC of the mode: its
# clocks, case analysis, loads and derates, and a delay of 0 on every port that has a budget
# there, against the budget's clock. write_sdc puts every name in braces.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set budgets {}
foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports \{([^\}]+)\}\]} $line -> clock period port]} {
        create_clock -name $clock -period $period [get_ports $port]
    } elseif {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{([^\}]+)\}\]} $line -> value port]} {
        set_case_analysis $value [get_ports $port]
    } elseif {[regexp {^set_load\s+-pin_load\s+(\S+)\s+\[get_ports \{([^\}]+)\}\]} $line -> load port]} {
        set_load -pin_load $load [get_ports $port]
    } elseif {[regexp {^set_timing_derate\s+(-early|-late)\s+(\S+)$} $line -> which value]} {
        set_timing_derate $which $value
    } elseif {[regexp {^set_timing_derate\s.*get_lib_cells} $line] && $side eq "block"} {
        eval $line
    } elseif {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction clock port]} {
        dict set budgets $port [list $direction $clock]
    }
}
if {![dict size $budgets]} {
    puts "FAIL  no port budget found in $::env(VIEW_SDC)"
    exit 1
}
set_propagated_clock [all_clocks]
dict for {port budget} $budgets {
    lassign $budget direction clock
    set_${direction}_delay 0 -clock $clock [get_ports $port]
}

# one line a port and check: the worst setup and hold slack in ns, against a budget of 0
set figures [open $::env(CHECK_OUT) w]
dict for {port budget} $budgets {
    lassign $budget direction clock
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths $where [get_ports $port] -path_delay $delay] 0]
        set slack [expr {$path eq "" ? "none" : [format %.4f [get_property $path slack]]}]
        puts $figures [join [list $side $mode $corner $port $clock ${direction}_$check $slack] \t]
    }
}
close $figures
puts "$side $mode $corner: [dict size $budgets] ports with a budget"
