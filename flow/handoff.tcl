# abstract LEF and routed netlist for the chip's integration

read_db $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/dprx.lef
write_verilog -remove_cells $::env(FILL_CELLS) \
    $::env(HANDOFF)/dprx.v

# the same netlist with every cell's and macro's supply pins tied to VDD and VSS, for LVS and
# power-aware simulation at the top level
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) \
    $::env(HANDOFF)/dprx_pg.v
