# Puts bank 0 of row A back to R0 (N in DEF), which the floorplan check must refuse
/u_line_buffer_a\.u_bank0\.u_macro sky130_sram/s/) FS ;/) N ;/
