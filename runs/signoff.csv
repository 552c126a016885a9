name,figure,value
cdu,bench_cycles,4000
cdu,bench_marks_per_cycle,2
cdu,bench_outstanding_misses_peak,52
cdu,bench_snoop_latency_max_cycles,5
cdu,bench_snoop_lookups_per_cycle,2
cdu,cell_area_um2,9261.96
cdu,core_area_um2,18175.5
cdu,die_area_um2,19020.7
cdu,excepted_endpoints,240
cdu,exceptions,10
cdu,hold_slack_ns,0.013644
cdu,max_delays_ns,15.071
cdu,period_ns,1.071
cdu,power_mw,66.8097
cdu,setup_slack_ns,0.068256
cdu,synth_cells,50830
cdu,timed_endpoints,39764
cdu,wire_length_um,597108
cdu_eco,bench_cycles,4000
cdu_eco,bench_marks_per_cycle,2
cdu_eco,bench_outstanding_misses_peak,52
cdu_eco,bench_snoop_latency_max_cycles,5
cdu_eco,bench_snoop_lookups_per_cycle,2
cdu_eco,cell_area_um2,9308.83
cdu_eco,core_area_um2,18175.5
cdu_eco,die_area_um2,19020.7
cdu_eco,excepted_endpoints,240
cdu_eco,exceptions,10
cdu_eco,hold_slack_ns,0.013636
cdu_eco,max_delays_ns,15.071
cdu_eco,period_ns,1.071
cdu_eco,power_mw,66.9287
cdu_eco,setup_slack_ns,0.018077
cdu_eco,synth_cells,50830
cdu_eco,timed_endpoints,39764
cdu_eco,wire_length_um,607124
