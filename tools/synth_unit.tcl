# Synthesis of one unit alone at the slow corner, for unit checks on its netlist
read_liberty $::env(SYNTH_CELL_LIB)
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
set_dont_use [split $::env(SYNTH_DONT_USE)]

read_rtl -top $::env(SYNTH_TOP) {*}[split $::env(SYNTH_FILES)]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_sdc $::env(SYNTH_SDC)
synthesize

report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_checks -group_path_count 5 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_netlist -flat $::env(SYNTH_NETLIST)
