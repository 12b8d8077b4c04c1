# clock trees, port budgets against the trees, setup and hold repair, detailed placement

source flow/open.tcl

# Cells whose NPC shapes meet across an abutment keep a site free on either side (npc.2).
source $::env(NPC_PADDING)

# The pixel mux drives its two gates and the free branch's pad, which stand beside it, so the tree
# builder is kept off that net. Left free, it put an inverter pair in front of the gates on some
# placements and then built the gated trees on another 0.5 ns.
set_dont_touch [get_nets -of_objects [get_pins u_clock_mux_pix.u_mux/X]]

# one tree per functional clock, from its port through its clock mux and the clock gates
# The trees are built of inverters alone: at the slow corner an inverter stage takes 0.13 to
# 0.2 ns and a buffer stage 0.3 to 0.4, and left to choose, the builder took buffers on some
# floorplans and reached 2.2 ns on the link trees instead of 1.6.
estimate_parasitics -placement
source $::env(LAYOUT_OPTIONS)
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -buf_list $::env(CTS_CELLS) {*}$::tree_options
report_cts -out_file $::env(REPORTS)/cts.txt

# A lock-up latch samples the flop ahead of it in its chain, on the closing (rising) edge of its
# gate, and the tree builder balances it by its opening (falling) edge, which left its closing
# edge 0.22 ns ahead of the rising-edge registers. It takes the leaf of the flop ahead of it
# instead, so that the two share their clock edge; its opening edge then comes later, which only
# widens the falling-edge flop's hold window behind it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__dlxtn_* [[$inst getMaster] getName]]} {
        continue
    }
    # back from the latch's data pin, through any buffers that repair put in, to its driver
    set data [[$inst findITerm D] getNet]
    set source NULL
    for {set depth 0} {$depth < 8 && $data ne "NULL"} {incr depth} {
        set source NULL
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "NULL" || ![regexp {__(clk)?buf_[0-9]+$} [[$source getMaster] getName]]} {
            break
        }
        set data [[$source findITerm A] getNet]
    }
    if {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} {
        continue
    }
    set gate [$inst findITerm GATE_N]
    $gate disconnect
    $gate connect [[$source findITerm CLK] getNet]
    puts "lock-up latch [$inst getName] takes the leaf of [$source getName]"
}

# Each loss flag's input buffer stands at its pin, so that it drives the wire to the set gate and
# the flag's edges stay fast. Placement can leave it by the set gate, with the port driving the
# whole wire: link B's flag then reached the falling-edge flop's set pin under its minimum pulse
# width at ss. It is moved after the trees are built, and detailed placement below takes it to
# the nearest legal site.
foreach port {link_a_lock_lost link_b_lock_lost} {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer [$iterm getInst]
            $buffer setLocation [expr {[$pin_box xMax] + 2000}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            puts "loss flag $port: [$buffer getName] moved to its pin"
        }
    }
}

# The clock ports, muxes, gates and tree cells stay as built: repair would otherwise size gates and
# tree cells down and put inverter pairs between a port and its mux.
foreach port {link_a_clk link_b_clk pix_clk cfg_clk} {
    set_dont_touch [get_nets -of_objects [get_ports $port]]
}
foreach inst [get_cells {u_clock_mux_*.u_mux u_clock_gate_*.u_gate *u_capture_gate*.u_gate u_register_file.*_gate.u_gate clkbuf_*}] {
    set_dont_touch $inst
}

# The loss capture flops keep drive 1. The set pin's minimum pulse width grows with the drive, and
# an sdfbbn_2 that setup repair once chose needed 0.74 ns at ss behind the flag's fast path, above
# the specification's 0.68 ns floor (sdfbbn_1 needs 0.64 ns). They are left free until the tree
# is built, since the tree builder stops on a dont_touch flop.
foreach inst [get_cells u_loss_capture_*.held_*] {
    set_dont_touch $inst
}

# The port budgets count from the registers' mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# setup, at the slow corner, then hold, at the fast corner
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

set ::env(SCAN_STITCHED) 1
source flow/checks.tcl

source flow/save.tcl
