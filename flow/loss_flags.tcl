# The loss flags' path to the capture flops' set pins, sourced by the placement stage after the
# port buffers stand.
#
# A loss flag must reach the set pins of the capture flops whole, down to the flops' minimum pulse
# width (specification, section Resets), and the set pins must see a fast edge, since their
# minimum pulse width grows with the edge's transition time. Left to repair, the port's input
# buffer (a buf_4) drove the whole wire to the set gate (a nand2_1), which gave the set pins a
# 0.19 ns edge at ss, and every flag up to 1.0 ns wide broke their minimum pulse width there. So
# the port's input buffer drives a clkbuf_16 beside it, whose rise and fall delays are near equal,
# so the pulse keeps its width along the wire, and the set gate takes its strongest drive, 8. The
# three stay as built: repair would size them down and put buffers of unequal edges on the wire.
# The buffer and its net take different names, since a parasitics file would read a node of the
# net as a pin of a cell of the same name.

set block [ord::get_db_block]
set db [ord::get_db]
set ::loss_flag_cells {}
set ::loss_flag_nets {}

foreach port {link_a_lock_lost link_b_lock_lost} {
    set link [string index $port 5]
    set port_net [[$block findBTerm $port] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1} {
        error "$port drives [llength $loads] pins, not its input buffer alone"
    }
    set input_buffer [[lindex $loads 0] getInst]
    set flag_net NULL
    foreach iterm [$input_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set flag_net [$iterm getNet]
        }
    }

    # the set gate: the cell that drives the capture flops' set pins
    set gate NULL
    foreach flop {held_rise held_fall} {
        set inst [$block findInst "u_loss_capture_${link}.${flop}\$_DFFE_[expr {$flop eq "held_rise" ? "PP1P" : "NP1P"}]_"]
        if {$inst eq "NULL"} {
            error "no capture flop u_loss_capture_${link}.${flop}"
        }
        foreach iterm [[[$inst findITerm SET_B] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                if {$gate ne "NULL" && [$iterm getInst] ne $gate} {
                    error "the capture flops of link $link have two set gates"
                }
                set gate [$iterm getInst]
            }
        }
    }
    set gate_input NULL
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $flag_net} {
            set gate_input $iterm
        }
    }
    if {$gate_input eq "NULL" || [llength [$flag_net getITerms]] != 2} {
        error "the flag of $port does not go from its input buffer to the set gate [$gate getName] alone"
    }

    # the clkbuf_16 beside the input buffer, and the set gate at drive 8 where it stands
    lassign [$input_buffer getLocation] x y
    set fast [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] ${port}_fast_buffer]
    $fast setLocation $x $y
    $fast setPlacementStatus PLACED
    set fast_net [odb::dbNet_create $block ${port}_fast_flag]
    [$fast findITerm A] connect $flag_net
    [$fast findITerm X] connect $fast_net
    $gate_input disconnect
    $gate_input connect $fast_net
    regexp {^(.*)_[0-9]+$} [[$gate getMaster] getName] -> function
    set strong [$db findMaster ${function}_8]
    if {$strong eq "NULL"} {
        error "[$gate getName]: no drive-8 [$gate getMaster]"
    }
    $gate swapMaster $strong
    lappend ::loss_flag_cells [$input_buffer getName] [$fast getName] [$gate getName]
    lappend ::loss_flag_nets [$flag_net getName] [$fast_net getName] [[[$gate findITerm Y] getNet] getName]
    puts "loss flag $port: [$input_buffer getName] -> [$fast getName] (clkbuf_16) -> [$gate getName] ([$strong getName])"
}
