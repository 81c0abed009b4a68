name,figure,value
lzd_lane,bench_cycles,243557
lzd_lane,bench_free_profile_cycles,330547
lzd_lane,bench_free_profile_output_bytes,32768
lzd_lane,bench_input_bytes,64928
lzd_lane,bench_output_bytes,163840
lzd_lane,cell_area_um2,4338.35
lzd_lane,core_area_um2,23942.4
lzd_lane,die_area_um2,24616.7
lzd_lane,excepted_endpoints,0
lzd_lane,exceptions,1
lzd_lane,hold_slack_ns,0.016989
lzd_lane,period_ns,1.25
lzd_lane,power_mw,31.5619
lzd_lane,setup_slack_ns,0.109068
lzd_lane,synth_cells,25764
lzd_lane,timed_endpoints,34824
lzd_lane,wire_length_um,221156
lzd_top,bench_cycles,243557
lzd_top,bench_free_profile_cycles,330547
lzd_top,bench_free_profile_output_bytes,32768
lzd_top,bench_input_bytes,64928
lzd_top,bench_output_bytes,163840
lzd_top,cell_area_um2,9678.04
lzd_top,core_area_um2,415487
lzd_top,die_area_um2,418322
lzd_top,excepted_endpoints,16
lzd_top,exceptions,5
lzd_top,hold_slack_ns,0.0169
lzd_top,max_delays_ns,0.625
lzd_top,period_ns,1.25
lzd_top,power_mw,268.685
lzd_top,setup_slack_ns,0.124818
lzd_top,synth_cells,53642
lzd_top,throughput_bytes_per_cycle,0.672697
lzd_top,timed_endpoints,70492
lzd_top,wire_length_um,1.47643e+06
lzd_top,workload_ratio,2.52341
lzd_top_eco1,bench_cycles,243557
lzd_top_eco1,bench_free_profile_cycles,330547
lzd_top_eco1,bench_free_profile_output_bytes,32768
lzd_top_eco1,bench_input_bytes,64928
lzd_top_eco1,bench_output_bytes,163840
lzd_top_eco1,cell_area_um2,9427.92
lzd_top_eco1,core_area_um2,415487
lzd_top_eco1,die_area_um2,418322
lzd_top_eco1,excepted_endpoints,16
lzd_top_eco1,exceptions,5
lzd_top_eco1,hold_slack_ns,0.018603
lzd_top_eco1,max_delays_ns,0.625
lzd_top_eco1,period_ns,1.25
lzd_top_eco1,power_mw,269.5
lzd_top_eco1,setup_slack_ns,0.10129
lzd_top_eco1,synth_cells,53642
lzd_top_eco1,throughput_bytes_per_cycle,0.672697
lzd_top_eco1,timed_endpoints,70492
lzd_top_eco1,wire_length_um,1.43031e+06
lzd_top_eco1,workload_ratio,2.52341
