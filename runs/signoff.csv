name,figure,value
lzd_lane,bench_cycles,243557
lzd_lane,bench_free_profile_cycles,330547
lzd_lane,bench_free_profile_output_bytes,32768
lzd_lane,bench_input_bytes,64928
lzd_lane,bench_output_bytes,163840
lzd_lane,cell_area_um2,4360.22
lzd_lane,core_area_um2,23942.4
lzd_lane,die_area_um2,24616.7
lzd_lane,excepted_endpoints,0
lzd_lane,exceptions,2
lzd_lane,hold_slack_ns,0.017445
lzd_lane,period_ns,1.25
lzd_lane,power_mw,31.4768
lzd_lane,setup_slack_ns,0.106175
lzd_lane,synth_cells,25838
lzd_lane,timed_endpoints,28282
lzd_lane,wire_length_um,222874
