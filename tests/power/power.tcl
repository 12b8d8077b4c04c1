# Power of one activity run at the slow corner, reports into POWER_REPORTS

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "power: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc unescape {name} {
    regsub -all {\\(.)} $name {\1}
}

# The simulator's activity file holds one entry a net of the scope. OpenSTA's
# reader looks each entry up as a pin of the scope instance, which finds only the
# ports of a flat netlist, so every pin of each net is annotated here instead.
proc read_net_activity {file scope} {
    set channel [open $file r]
    set path {}
    set in_net 0
    set timescale ""
    set duration ""
    set activity [dict create]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER)\M} $line]} {
            continue
        } elseif {[regexp {^\(TIMESCALE (1|10|100) (s|ms|us|ns|ps|fs)\)$} $line -> multiplier unit]} {
            set timescale [expr {$multiplier * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
        } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> instance]} {
            lappend path [unescape $instance]
        } elseif {$line eq "(NET"} {
            set in_net 1
        } elseif {$line eq ")"} {
            if {$in_net} {
                set in_net 0
            } else {
                set path [lrange $path 0 end-1]
            }
        } elseif {$in_net && [regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} \
                                  $line -> net low high unknown toggles]} {
            if {[join $path /] eq $scope} {
                dict set activity [unescape $net] [list $toggles $high]
            }
        } else {
            puts stderr "power: $file:$number: not understood: $line"
            exit 1
        }
    }
    close $channel
    if {$timescale eq "" || $duration eq "" || $duration == 0} {
        puts stderr "power: $file has no TIMESCALE or DURATION"
        exit 1
    }
    if {[dict size $activity] == 0} {
        puts stderr "power: $file has no net of $scope"
        exit 1
    }
    return [list [expr {$duration * $timescale}] $duration $activity]
}

set netlist [required POWER_NETLIST]
set activity_file [required POWER_ACTIVITY]
set scope [required POWER_SCOPE]
set reports [required POWER_REPORTS]
set spef ""
if {[info exists ::env(POWER_SPEF)]} {
    set spef $::env(POWER_SPEF)
}

# design at ss 1.60 V 100 C
read_liberty [required CELL_LIB]
read_liberty [required SRAM_LIB]
read_verilog $netlist
link_design dprx
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc [required SDC_FILE]
if {$spef ne ""} {
    read_spef $spef
}

# activity
lassign [read_net_activity $activity_file $scope] seconds duration activity
set annotated_nets 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $activity $name]} {
        continue
    }
    lassign [dict get $activity $name] toggles high
    set density [expr {$toggles / $seconds}]
    set duty [expr {double($high) / $duration}]
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
    }
    incr annotated_nets
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] toggles high
        sta::set_power_pin_activity [sta::get_port_pin $port] [expr {$toggles / $seconds}] \
            [expr {double($high) / $duration}]
    }
}

# reports
set srams [get_cells -quiet -filter "ref_name =~ sky130_sram_*"]
set handle [open $reports/basis.txt w]
puts $handle "netlist $netlist"
puts $handle "parasitics [expr {$spef eq "" ? "none" : $spef}]"
puts $handle "activity $activity_file"
puts $handle "window_ns [format %.0f [expr {$seconds * 1e9}]]"
puts $handle "nets [llength [get_nets *]]"
puts $handle "nets_with_activity $annotated_nets"
puts $handle "srams [llength $srams]"
close $handle
report_activity_annotation > $reports/annotation.txt
if {$spef ne ""} {
    report_parasitic_annotation > $reports/parasitics.txt
}
report_power -digits 6 > $reports/power.txt
report_power -digits 6 -instances $srams > $reports/sram_power.txt
