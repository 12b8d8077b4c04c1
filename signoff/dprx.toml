# The released layout: release 1.0's routed layout, rebuilt from its commit, with the functional
# ECO of the tree's RTL (release 1.1) on it.
include = "signoff/dprx.design.toml"

[files]
synth = "build/dprx_eco/synth.v"
def = "build/dprx_eco/final.def"
gds = "build/dprx_eco/final.gds"

# Everything but the ECO's own cells and nets stays as release 1.0 placed it.
[frozen]
start = "build/release-1.0/dprx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["load_slew6957", "rebuffer5454", "rebuffer5455", "rebuffer7590", "u_reset_sync_link_a.u_sync._02_", "u_reset_sync_link_b.u_sync._02_", "u_loss_capture_*", "eco_inverter_*"]
reason = "release 1.1 is a functional ECO on the routed layout of release 1.0: it replaces the two reset synchronizers' input gates, removes the buffer and the three repair cells of the loss flags' paths left without loads, and adds the four loss capture flops with a clock inverter for each falling-edge one, their set gates, and a buffer beside each loss flag's input buffer"

[[goal]]
figure = "cells_moved"
max = 0

# The kit's LEF gives the SRAM's inputs no gate area. The flow's copy adds one, so that antenna
# repair and the check see the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_macro_model.sv"]
lef = "build/dprx_eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
