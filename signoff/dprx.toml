# The released layout: the tree's full flow, from synthesis of its RTL to the routed layout in
# build/dprx. CI judges its placed design with it (--early).
include = "signoff/dprx.design.toml"

[files]
synth = "build/dprx/synth.v"
def = "build/dprx/final.def"
gds = "build/dprx/final.gds"

# The kit's LEF gives the SRAM's inputs no gate area. The flow's copy adds one, so that antenna
# repair and the check see the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_macro_model.sv"]
lef = "build/dprx/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
