# Layout settings, by stage of the flow. Lengths in um.

# floorplan: die and core
CORE_UTILIZATION  = 45
DIE_ASPECT        = 1.5
CORE_MARGIN       = 10
DIE_AREA          = 0 0 2658 1772
PLACE_SITE        = unithd

# floorplan: macros and channels
MACRO_GAP         = 60
EAST_STRIP        = 60
MACRO_HALO        = 2.76 2.72
MACRO_TOP_GRID    = 6.9
MACRO_TOP_ABOVE   = 0.8 1.5
CHANNEL_SHARES    = 0.28 0.38 0.34

# pins
IO_PLACER_H       = met3
IO_PLACER_V       = met2
PIN_MIN_DISTANCE  = 2

# power grid
PDN_STRAP_WIDTH   = 1.6
PDN_MET4_PITCH    = 27.14
PDN_MET5_PITCH    = 27.2

# taps
TAP_CELL_NAME     = sky130_fd_sc_hd__tapvpwrvgnd_1
TAPCELL_DISTANCE  = 14

# placement
PLACE_DENSITY     = 0.60
GPL_TIMING_DRIVEN = 1
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
CLOCK_ROUTING_LAYERS = met3-met4
ROUTING_LAYER_ADJUSTMENT = 0.3

# scan
SCAN_CHAINS       = 8
SCAN_GROUP_SIZE   = 24
SYNC_STAGE_PATTERN = ^(.*sync[^.]*)\.(?:g_)?stage\\?\[([0-9]+)\\?\]

# clock trees and repair
CTS_MAX_SKEW      = 0.3
SETUP_MARGIN      = 0.05
HOLD_MARGIN       = 0.12
SHIFT_HOLD_MARGIN = 0.25

# routing
GLOBAL_ROUTE_ADJUSTMENT = met1 0.3 met2 0.25 met3 0.05 met4 0.05
FILL_CELLS        = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
