# Layout settings, by stage of the flow. Lengths in um.

# floorplan: die and core
CORE_UTILIZATION  = 45
DIE_ASPECT        = 1.5
CORE_MARGIN       = 10
DIE_AREA          = 0 0 2658 1772
PLACE_SITE        = unithd

# floorplan: macros and channels
MACRO_GAP         = 60
EAST_STRIP        = 40
MACRO_HALO        = 2.76 2.72
MACRO_TOP_GRID    = 6.9
MACRO_TOP_ABOVE   = 0.8 1.5
CHANNEL_SHARES    = 0.16 0.70 0.14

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

# buffer trees of scan_en and test_mode: grid pitch in um and cell of each level, loads a cell
STATIC_TREE_PITCHES = 150 sky130_fd_sc_hd__buf_8 600 sky130_fd_sc_hd__buf_12 1400 sky130_fd_sc_hd__buf_16 4000 sky130_fd_sc_hd__buf_16
STATIC_TREE_FANOUT  = 40
SYNC_STAGE_PATTERN = ^(.*sync[^.]*)\.(?:g_)?stage\\?\[([0-9]+)\\?\]

# clock trees and repair
CLOCK_TRUNK_STEP  = 900
# The builder bounds its own estimate of skew. The routed tree's skew by the specification's
# measure adds the constraints' 5% derates, about 0.3 ns at 3 ns of insertion, and about 0.1 ns of
# routing, so 0.2 ns here keeps the pixel tree within 0.6 ns.
CTS_MAX_SKEW      = 0.2
# Slew aim at the clock pins at ss, above sign-off's 150 ps at tt by the corners' ratio. At 0.16 the
# tree builder found no pixel tree on one placement (CTS-0900); 2.0's trees read 90 ps at tt.
CTS_SINK_SLEW     = 0.18
CTS_BUFFER_DISTANCE = 800
CTS_CELLS         = sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
CTS_CLUSTER_SIZE  = 16
SETUP_MARGIN      = 0.05
HOLD_MARGIN       = 0.12
SHIFT_HOLD_MARGIN = 0.12

# routing
# resistance of one cut in ohms, the kit's typical figures, for extraction
VIA_RESISTANCE    = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
GLOBAL_ROUTE_ADJUSTMENT = met1 0.3 met2 0.25 met3 0.05 met4 0.05
FILL_CELLS        = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
