run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
placement_without_regions,placement,0.469,0.000,0.175,23,,2212905,placement.rst
placement_not_timing_driven,placement,0.074,0.000,0.171,843,,2206974,placement.rst
placement_registers_north,placement,-4.669,-128.380,0.170,16330,,,placement.rst
placement_first_lane,placement,0.679,0.000,0.171,514,,2217124,placement.rst
placement,placement,0.890,0.000,0.171,83,,2216473,placement.rst
route_first,detailed route,1.067,0.000,-0.396,446,0,,route.rst
route_trees_kept,detailed route,1.642,0.000,-0.016,112,0,,cts.rst
route_mouth_keepout,detailed route,1.615,0.000,0.033,48,0,2295524,route.rst
cts_clock_buffers_only,global route,,,,7909,,,cts.rst
cts_slew_120,detailed route,,,0.347,1657,0,,cts.rst
route_port_buffers,ECO,1.297,0.000,0.112,388,0,2371004,signoff.rst
cts_slew_160,ECO,0.396,0.000,0.046,658,0,,cts.rst
final,ECO,1.098,0.000,0.174,294,0,2310801,signoff.rst
signoff_full,sign-off,1.462,0.000,0.167,294,2,2262921,signoff.rst
layout_regions_in_west,global route,,,,6693,,,route.rst
layout_status_strips_fifo_110,global route,,,,3488,,,route.rst
layout_regions_off_662175c,ECO,1.842,0.000,0.151,1125,0,2242949,route.rst
layout_gated_24e3456,ECO,1.627,0.000,0.161,179,0,2235052,route.rst
layout_pins_moved,ECO,2.071,0.000,0.162,17,0,2219016,route.rst
layout_write_regions_to_third_macro,clock tree,,,,,,,route.rst
layout_write_regions_to_second_macro,global route,,,,158,,,route.rst
layout_gap_mouths_42c4edd,ECO,2.158,0.000,0.159,13,0,2216850,route.rst
layout_snapshot_valid_52178a4,ECO,2.142,0.000,0.156,10,0,2225247,route.rst
eco_1_2_first_edit,functional ECO,-10.318,-754.288,0.143,,,,eco-1.2.rst
eco_1_2_release_8be2037,functional ECO,2.143,0.000,0.156,,0,2231331,eco-1.2.rst
full_flow_2_0_latches_own_leaves,clock tree,2.032,0.000,0.158,25,0,,cts.rst
full_flow_2_0_kept,ECO,2.044,0.000,0.158,11,0,,cts.rst
full_flow_2_0_skew_bound_0_2,clock tree,1.968,0.000,0.160,,0,,cts.rst
full_flow_2_0_halo_5_52,global route,,,,7,,,route.rst
full_flow_2_0_pixel_hub,clock tree,,,,,,,cts.rst
full_flow_2_0_release,sign-off,1.904,0.000,0.158,17,0,,release-2.0.rst
eco_2_1_release,sign-off,1.904,0.000,0.158,21,0,,release-2.1.rst
full_flow_2_2_record,sign-off,0.650,0.000,0.148,17,0,,release-2.2.rst
full_flow_2_2_release,sign-off,0.650,0.000,0.148,17,0,,release-2.2.rst
full_flow_2_3_record,sign-off,1.150,0.000,0.156,22,0,,release-2.3.rst
full_flow_2_3_release,sign-off,1.150,0.000,0.156,22,0,,release-2.3.rst
full_flow_2_4_record,sign-off,1.112,0.000,0.116,29,0,,release-2.4.rst
full_flow_2_4_release,sign-off,1.112,0.000,0.116,29,0,,release-2.4.rst
