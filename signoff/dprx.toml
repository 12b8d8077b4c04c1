# The released layout: release 1.1.1's routed layout (release 1.0's with the ECO of release 1.1),
# rebuilt from its commit, with the functional ECO of the tree's RTL (release 1.2) on it.
include = ["signoff/dprx.design.toml", "signoff/dprx.frozen.toml"]

[files]
synth = "build/dprx_eco/synth.v"
def = "build/dprx_eco/final.def"
gds = "build/dprx_eco/final.gds"

# Everything but the ECO's own cells and nets stays as release 1.1.1 placed it: the table is
# the ECO's own record (signoff/dprx.frozen.toml).
[[goal]]
figure = "cells_moved"
max = 0

# The kit's LEF gives the SRAM's inputs no gate area. The flow's copy adds one, so that antenna
# repair and the check see the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_macro_model.sv"]
lef = "build/dprx_eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
