name,figure,value
dprx,cell_area_um2,555690
dprx,core_area_um2,4.61313e+06
dprx,die_area_um2,4.70998e+06
dprx,hold_slack_ns,0.16749
dprx,period_ns,12.345
dprx,setup_slack_ns,1.46225
dprx,wire_length_um,2.91296e+06
