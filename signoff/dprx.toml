# The released layout: release 2.0's routed layout, rebuilt from its commit by the tree's full flow,
# with the functional ECO of the tree's RTL (release 2.1) on it. CI judges the tree's placed design
# with it (--early).
include = ["signoff/dprx.design.toml", "signoff/dprx.frozen.toml"]

[files]
synth = "build/dprx_eco/synth.v"
def = "build/dprx_eco/final.def"
gds = "build/dprx_eco/final.gds"

# Everything but the ECO's own cells and nets stays as release 2.0 placed it: the table is the
# ECO's own record (signoff/dprx.frozen.toml).
[[goal]]
figure = "cells_moved"
max = 0

# The kit's LEF gives the SRAM's inputs no gate area. The flow's copy adds one, so that antenna
# repair and the check see the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_macro_model.sv"]
lef = "build/dprx_eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
