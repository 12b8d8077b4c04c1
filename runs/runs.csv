run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
placement_without_regions,placement,0.469,0.000,0.175,23,,2212905,placement.rst
placement_not_timing_driven,placement,0.074,0.000,0.171,843,,2206974,placement.rst
placement_registers_north,placement,-4.669,-128.380,0.170,16330,,,placement.rst
placement_first_lane,placement,0.679,0.000,0.171,514,,2217124,placement.rst
placement,placement,0.890,0.000,0.171,83,,2216473,placement.rst
