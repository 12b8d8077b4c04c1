# abstract LEF and routed netlist for the chip's integration

read_db $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/dprx.lef
write_verilog -remove_cells $::env(FILL_CELLS) \
    $::env(HANDOFF)/dprx.v
