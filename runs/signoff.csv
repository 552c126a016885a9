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
cdu,power_mw,67.0732
cdu,setup_slack_ns,0.068256
cdu,synth_cells,50830
cdu,timed_endpoints,39764
cdu,wire_length_um,597108
