# scan flops: every flop but the synchronizer stages ahead of the last takes its scan twin

source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set sync_pattern $::env(SYNC_STAGE_PATTERN)

# last stage of each synchronizer
set last_stage [dict create]
foreach inst [$block getInsts] {
    if {[regexp $sync_pattern [$inst getName] -> sync stage]} {
        if {![dict exists $last_stage $sync] || [dict get $last_stage $sync] < $stage} {
            dict set last_stage $sync $stage
        }
    }
}

# Synthesis builds a falling-edge flop as a rising-edge flop behind a clock inverter of its own,
# and the tree builder does not take that inverter into the tree (CTS-0900: the tree does not
# reach its root). Such a flop takes the library's falling-edge scan flop instead, clocked
# straight from the inverter's input, and the inverter goes. sdfbbn has both a set and a reset;
# the one that the flop lacks is tied off. No other falling-edge flop is expected.
set falling_twin [$db findMaster sky130_fd_sc_hd__sdfbbn_1]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set falling 0
proc clock_inverter_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]+$} $master]} {
        continue
    }
    set inverter [clock_inverter_of $inst]
    if {$inverter eq "NULL"} {
        continue
    }
    if {![regexp {^sky130_fd_sc_hd__dfstp_[0-9]+$} $master]} {
        error "$name: a falling-edge $master, for which the flow has no falling-edge scan flop"
    }
    set clock [[$inverter findITerm A] getNet]
    set nets {}
    foreach pin {D SET_B Q} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $falling_twin $name]
    if {$region ne "NULL"} {
        $region addInst $scan
    }
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm CLK_N] connect $clock
    set tie [odb::dbInst_create $block $tie_master ${name}_reset_tie]
    set high [odb::dbNet_create $block ${name}_reset_off]
    [$tie findITerm HI] connect $high
    [$scan findITerm RESET_B] connect $high
    set inverted [[$inverter findITerm Y] getNet]
    if {![llength [$inverted getITerms]] || [llength [$inverted getITerms]] == 1} {
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $inverted
    }
    incr falling
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
        continue
    }
    if {[regexp $sync_pattern $name -> sync stage] && $stage < [dict get $last_stage $sync]} {
        incr kept
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
        error "$name: [$master getName] has no scan twin"
    }

    # The database cannot change a cell's pins in place, so the flop is made anew under its name.
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$region ne "NULL"} {
        $region addInst $scan
    }
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $falling falling-edge flops made sdfbbn, $kept synchronizer stages kept"

source flow/save.tcl
