name,figure,value
dprx,bench_cycles,1.69938e+06
dprx,bench_idle_end_ns,3.13342e+06
dprx,bench_idle_start_ns,2.69642e+06
dprx,bench_pixels_per_clock,2
dprx,bench_realign_frames_worst_A,1.64
dprx,bench_realign_frames_worst_B,1.66
dprx,bench_workload_end_ns,1.89079e+07
dprx,bench_workload_start_ns,1.81786e+07
dprx,cell_area_um2,531066
dprx,core_area_um2,4.61313e+06
dprx,die_area_um2,4.70998e+06
dprx,excepted_endpoints,12154
dprx,exceptions,13
dprx,hold_slack_ns,0.115852
dprx,max_delays_ns,45.231
dprx,period_ns,12.345
dprx,power_mw,110.037
dprx,setup_slack_ns,1.11222
dprx,synth_cells,30200
dprx,timed_endpoints,42208
dprx,wire_length_um,2.4748e+06
