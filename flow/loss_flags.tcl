# The loss flags' path to the capture flops' set pins, sourced by the placement stage after the
# port buffers stand.
#
# A loss flag must reach the set pins of the capture flops whole, down to the flops' minimum pulse
# width (specification, section Resets), and the set pins must see a fast edge, since their
# minimum pulse width grows with the edge's transition time. Left to repair, the port's input
# buffer (a buf_4) drove the whole wire to the set gate (a nand2_1), which gave the set pins a
# 0.19 ns edge at ss, and every flag from 0.6 to 1.0 ns broke their minimum pulse width there. So
# the port's input buffer is a clkbuf_16, whose rise and fall delays are close, and it drives the
# wire to the set gate, which takes its strongest drive, 8. With a buf_1 port buffer ahead of the
# clkbuf_16, the two rose 58 ps slower than they fell at ss, and a flag at the 0.68 ns floor
# reached the falling-edge flop's set pin under its 0.63 ns minimum. The two stay as built:
# repair would size them down and put buffers of unequal edges on the wire.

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

    # the port's input buffer as a clkbuf_16, and the set gate at drive 8 where it stands
    $input_buffer swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_16]
    regexp {^(.*)_[0-9]+$} [[$gate getMaster] getName] -> function
    set strong [$db findMaster ${function}_8]
    if {$strong eq "NULL"} {
        error "[$gate getName]: no drive-8 [$gate getMaster]"
    }
    $gate swapMaster $strong

    # The set gate stands between its two flops, so that the set net stays short and the set pins
    # see the gate's own edge. Left where global placement put it, link A's gate once stood
    # 110 um from its flops, and a flag at the floor broke the falling-edge flop's minimum pulse
    # width at ss. Detailed placement then takes it to the nearest legal site.
    set x 0
    set y 0
    foreach flop {held_rise held_fall} {
        set inst [$block findInst "u_loss_capture_${link}.${flop}\$_DFFE_[expr {$flop eq "held_rise" ? "PP1P" : "NP1P"}]_"]
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 4}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 4}]
    }
    $gate setLocation $x $y
    lappend ::loss_flag_cells [$input_buffer getName] [$gate getName]
    lappend ::loss_flag_nets [$flag_net getName] [[[$gate findITerm Y] getNet] getName]
    puts "loss flag $port: [$input_buffer getName] (clkbuf_16) -> [$gate getName] ([$strong getName])"
}
