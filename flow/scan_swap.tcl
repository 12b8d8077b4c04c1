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
puts "scan swap: $swapped flops swapped, $kept synchronizer stages kept"

source flow/save.tcl
