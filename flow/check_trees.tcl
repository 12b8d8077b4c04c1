# Clock tree check: every register and macro clock pin of a functional clock hangs on a leaf of a
# built tree. From each clock pin the way back to the domain's clock mux may pass only the tree's
# own cells (CTS_CELLS), the clock gates and the pixel clock's free-branch pad, and the net at the
# pin itself must be driven by a tree cell or a clock gate: a gate with a few registers beside it
# drives them itself. A pin on a clock mux, on the pad, on a port or behind any other cell (such
# as the clock inverter that synthesis gives a falling-edge flop) is on no built tree. Sourced by the stage checks once the trees are built;
# on its own it needs a database with its libraries read.
#
# Appends to the list ::tree_problems, a line for each sink that fails (the first five named).

proc tree_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc check_trees {} {
    set block [ord::get_db_block]
    set tree_cells $::env(CTS_CELLS)
    set problems {}
    set sinks 0
    set bad 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            set pins {clk0 clk1}
        } elseif {[regexp {^sky130_fd_sc_hd__s?df} $master_name]} {
            set pins {CLK CLK_N}
        } elseif {[regexp {^sky130_fd_sc_hd__dl[a-z]*_[0-9]+$} $master_name] && ![string match *clkp* $master_name]} {
            set pins {GATE GATE_N}
        } else {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr sinks
            set net [$iterm getNet]
            set driver [tree_driver_of $net]
            set why ""
            if {$driver eq "NULL"} {
                set why "its clock net [$net getName] has no driver"
            } elseif {[[[$driver getInst] getMaster] getName] ni $tree_cells && ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
                set why "its clock net [$net getName] is driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), not by a tree cell or clock gate"
            } else {
                # up to the clock mux through tree cells, gates and the pad
                for {set depth 0} {$depth < 64} {incr depth} {
                    set cell [$driver getInst]
                    set cell_master [[$cell getMaster] getName]
                    if {[regexp {^u_clock_mux_(link_a|link_b|pix|cfg)\.u_mux$} [$cell getName]]} {
                        break
                    }
                    if {$cell_master ni $tree_cells && ![string match *sdlclkp* $cell_master] && [$cell getName] ne "pixel_clock_free_pad"} {
                        set why "the way to its clock mux passes [$cell getName] ($cell_master)"
                        break
                    }
                    set input NULL
                    foreach candidate [$cell getITerms] {
                        if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                            set input $candidate
                        }
                    }
                    if {$input eq "NULL" || [$input getNet] eq "NULL" || [set driver [tree_driver_of [$input getNet]]] eq "NULL"} {
                        set why "the way back from [$cell getName] ends before a clock mux"
                        break
                    }
                }
                if {$depth >= 64} {
                    set why "no clock mux within 64 cells"
                }
            }
            if {$why ne ""} {
                incr bad
                if {$bad <= 5} {
                    lappend problems "clock pin [$inst getName]/$pin is not on a built tree: $why"
                }
            }
        }
    }
    if {$bad > 5} {
        lappend problems "and [expr {$bad - 5}] more clock pins not on a built tree"
    }
    if {!$sinks} {
        lappend problems "no register or macro clock pin found"
    }
    puts "clock tree check: $sinks clock pins, $bad not on a built tree"
    return $problems
}
