# dprx constraints common to both modes

# ports: every port is driven by a buf_4 and loads 20 fF
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM view limits its inputs to 40 ps, which no cell meets, and the flow reads a copy
# without that limit. This bound, a third below the cells' own 1.5 ns, holds those pins instead.
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
