# well taps, rows cut round the macros

source flow/open.tcl

lassign $::env(MACRO_HALO) halo_x halo_y
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y

source flow/save.tcl
