name,figure,value
cancan_cre,bench_beats_per_cycle,1
cancan_cre,bench_cycles,3273
cancan_cre,bench_fp32_elements_per_cycle,8
cancan_cre,bench_header_latency_cycles,6
cancan_cre,bench_lanes,8
cancan_cre,bench_lookups_per_cycle,1
cancan_cre,bench_passthrough_latency_cycles,2
cancan_cre,bench_result_latency_cycles,9
cancan_cre,cell_area_um2,18056.9
cancan_cre,core_area_um2,45349.6
cancan_cre,die_area_um2,46278.1
cancan_cre,excepted_endpoints,8
cancan_cre,exceptions,4
cancan_cre,fp32_elements_per_lane_cycle,1
cancan_cre,hold_slack_ns,0.005379
cancan_cre,max_delays_ns,11.25
cancan_cre,period_ns,1.25
cancan_cre,power_mw,146.242
cancan_cre,setup_slack_ns,0.005952
cancan_cre,synth_cells,105518
cancan_cre,timed_endpoints,77344
cancan_cre,wire_length_um,992166
cancan_cre_eco,bench_beats_per_cycle,1
cancan_cre_eco,bench_cycles,3273
cancan_cre_eco,bench_fp32_elements_per_cycle,8
cancan_cre_eco,bench_header_latency_cycles,6
cancan_cre_eco,bench_lanes,8
cancan_cre_eco,bench_lookups_per_cycle,1
cancan_cre_eco,bench_passthrough_latency_cycles,2
cancan_cre_eco,bench_result_latency_cycles,9
cancan_cre_eco,cell_area_um2,18125.7
cancan_cre_eco,core_area_um2,45349.6
cancan_cre_eco,die_area_um2,46278.1
cancan_cre_eco,eco_changed_cells_pct,1.33137
cancan_cre_eco,excepted_endpoints,8
cancan_cre_eco,exceptions,4
cancan_cre_eco,fp32_elements_per_lane_cycle,1
cancan_cre_eco,hold_slack_ns,0.0059
cancan_cre_eco,max_delays_ns,11.25
cancan_cre_eco,period_ns,1.25
cancan_cre_eco,power_mw,146.487
cancan_cre_eco,setup_slack_ns,0.004815
cancan_cre_eco,synth_cells,105518
cancan_cre_eco,timed_endpoints,77344
cancan_cre_eco,wire_length_um,1.02408e+06
