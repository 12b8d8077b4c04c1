# the base layout's own netlist, against which the patch is taken, so that it names the base's cells

read_db $::env(STAGE_IN)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_BASE_NETLIST)
