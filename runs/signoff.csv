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
cdu_5600,bench_cycles,4000
cdu_5600,bench_marks_per_cycle,2
cdu_5600,bench_outstanding_misses_peak,52
cdu_5600,bench_snoop_latency_max_cycles,5
cdu_5600,bench_snoop_lookups_per_cycle,2
cdu_5600,cell_area_um2,8791.68
cdu_5600,core_area_um2,18175.5
cdu_5600,die_area_um2,19020.7
cdu_5600,excepted_endpoints,240
cdu_5600,exceptions,10
cdu_5600,hold_slack_ns,0.014337
cdu_5600,max_delays_ns,15.071
cdu_5600,period_ns,1.071
cdu_5600,power_mw,67.4921
cdu_5600,setup_slack_ns,0.148039
cdu_5600,synth_cells,51326
cdu_5600,timed_endpoints,40516
cdu_5600,wire_length_um,575190
cdu_6400,bench_cycles,4000
cdu_6400,bench_marks_per_cycle,2
cdu_6400,bench_outstanding_misses_peak,52
cdu_6400,bench_snoop_latency_max_cycles,5
cdu_6400,bench_snoop_lookups_per_cycle,2
cdu_6400,cell_area_um2,8791.68
cdu_6400,core_area_um2,18175.5
cdu_6400,die_area_um2,19020.7
cdu_6400,excepted_endpoints,240
cdu_6400,exceptions,10
cdu_6400,hold_slack_ns,0.014337
cdu_6400,max_delays_ns,14.9375
cdu_6400,period_ns,0.9375
cdu_6400,power_mw,74.9466
cdu_6400,setup_slack_ns,0.014539
cdu_6400,synth_cells,51326
cdu_6400,timed_endpoints,40516
cdu_6400,wire_length_um,575190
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
cdu_eco_5600,bench_cycles,4000
cdu_eco_5600,bench_marks_per_cycle,2
cdu_eco_5600,bench_outstanding_misses_peak,52
cdu_eco_5600,bench_snoop_latency_max_cycles,5
cdu_eco_5600,bench_snoop_lookups_per_cycle,2
cdu_eco_5600,cell_area_um2,8853.89
cdu_eco_5600,core_area_um2,18175.5
cdu_eco_5600,die_area_um2,19020.7
cdu_eco_5600,excepted_endpoints,240
cdu_eco_5600,exceptions,10
cdu_eco_5600,hold_slack_ns,0.013994
cdu_eco_5600,max_delays_ns,15.071
cdu_eco_5600,period_ns,1.071
cdu_eco_5600,power_mw,67.6175
cdu_eco_5600,setup_slack_ns,0.090907
cdu_eco_5600,synth_cells,51326
cdu_eco_5600,timed_endpoints,40516
cdu_eco_5600,wire_length_um,584009
cdu_eco_6400,bench_cycles,4000
cdu_eco_6400,bench_marks_per_cycle,2
cdu_eco_6400,bench_outstanding_misses_peak,52
cdu_eco_6400,bench_snoop_latency_max_cycles,5
cdu_eco_6400,bench_snoop_lookups_per_cycle,2
cdu_eco_6400,cell_area_um2,8853.89
cdu_eco_6400,core_area_um2,18175.5
cdu_eco_6400,die_area_um2,19020.7
cdu_eco_6400,excepted_endpoints,240
cdu_eco_6400,exceptions,10
cdu_eco_6400,hold_slack_ns,0.013994
cdu_eco_6400,max_delays_ns,14.9375
cdu_eco_6400,period_ns,0.9375
cdu_eco_6400,power_mw,75.0903
cdu_eco_6400,setup_slack_ns,0.007399
cdu_eco_6400,synth_cells,51326
cdu_eco_6400,timed_endpoints,40516
cdu_eco_6400,wire_length_um,584009
cdu_eco_fix,bench_cycles,4000
cdu_eco_fix,bench_marks_per_cycle,2
cdu_eco_fix,bench_outstanding_misses_peak,52
cdu_eco_fix,bench_snoop_latency_max_cycles,5
cdu_eco_fix,bench_snoop_lookups_per_cycle,2
cdu_eco_fix,cell_area_um2,9309.21
cdu_eco_fix,core_area_um2,18175.5
cdu_eco_fix,die_area_um2,19020.7
cdu_eco_fix,excepted_endpoints,240
cdu_eco_fix,exceptions,10
cdu_eco_fix,hold_slack_ns,0.013636
cdu_eco_fix,max_delays_ns,15.071
cdu_eco_fix,period_ns,1.071
cdu_eco_fix,power_mw,66.9289
cdu_eco_fix,setup_slack_ns,0.018806
cdu_eco_fix,synth_cells,51057
cdu_eco_fix,timed_endpoints,39764
cdu_eco_fix,wire_length_um,607213
cdu_eco_r12,bench_cycles,4000
cdu_eco_r12,bench_marks_per_cycle,2
cdu_eco_r12,bench_outstanding_misses_peak,52
cdu_eco_r12,bench_snoop_latency_max_cycles,5
cdu_eco_r12,bench_snoop_lookups_per_cycle,2
cdu_eco_r12,cell_area_um2,8694
cdu_eco_r12,core_area_um2,18175.5
cdu_eco_r12,die_area_um2,19020.7
cdu_eco_r12,excepted_endpoints,240
cdu_eco_r12,exceptions,10
cdu_eco_r12,hold_slack_ns,0.00829
cdu_eco_r12,max_delays_ns,15.071
cdu_eco_r12,period_ns,1.071
cdu_eco_r12,power_mw,66.8972
cdu_eco_r12,setup_slack_ns,0.061731
cdu_eco_r12,synth_cells,51057
cdu_eco_r12,timed_endpoints,40316
cdu_eco_r12,wire_length_um,605554
cdu_eco_r14,bench_cycles,4000
cdu_eco_r14,bench_marks_per_cycle,2
cdu_eco_r14,bench_outstanding_misses_peak,52
cdu_eco_r14,bench_snoop_latency_max_cycles,5
cdu_eco_r14,bench_snoop_lookups_per_cycle,2
cdu_eco_r14,cell_area_um2,8960.98
cdu_eco_r14,core_area_um2,18175.5
cdu_eco_r14,die_area_um2,19020.7
cdu_eco_r14,excepted_endpoints,240
cdu_eco_r14,exceptions,10
cdu_eco_r14,hold_slack_ns,0.010441
cdu_eco_r14,max_delays_ns,14.9375
cdu_eco_r14,period_ns,0.9375
cdu_eco_r14,power_mw,75.4246
cdu_eco_r14,setup_slack_ns,0.019014
cdu_eco_r14,synth_cells,50795
cdu_eco_r14,timed_endpoints,40832
cdu_eco_r14,wire_length_um,591373
cdu_eco_r14_5600,bench_cycles,4000
cdu_eco_r14_5600,bench_marks_per_cycle,2
cdu_eco_r14_5600,bench_outstanding_misses_peak,52
cdu_eco_r14_5600,bench_snoop_latency_max_cycles,5
cdu_eco_r14_5600,bench_snoop_lookups_per_cycle,2
cdu_eco_r14_5600,cell_area_um2,8960.98
cdu_eco_r14_5600,core_area_um2,18175.5
cdu_eco_r14_5600,die_area_um2,19020.7
cdu_eco_r14_5600,excepted_endpoints,240
cdu_eco_r14_5600,exceptions,10
cdu_eco_r14_5600,hold_slack_ns,0.010441
cdu_eco_r14_5600,max_delays_ns,15.071
cdu_eco_r14_5600,period_ns,1.071
cdu_eco_r14_5600,power_mw,67.9077
cdu_eco_r14_5600,setup_slack_ns,0.125184
cdu_eco_r14_5600,synth_cells,50795
cdu_eco_r14_5600,timed_endpoints,40832
cdu_eco_r14_5600,wire_length_um,591373
cdu_eco_r15,bench_cycles,4000
cdu_eco_r15,bench_marks_per_cycle,2
cdu_eco_r15,bench_outstanding_misses_peak,52
cdu_eco_r15,bench_snoop_latency_max_cycles,5
cdu_eco_r15,bench_snoop_lookups_per_cycle,2
cdu_eco_r15,cell_area_um2,8944.84
cdu_eco_r15,core_area_um2,16276.5
cdu_eco_r15,die_area_um2,17109.6
cdu_eco_r15,excepted_endpoints,240
cdu_eco_r15,exceptions,10
cdu_eco_r15,hold_slack_ns,0.01243
cdu_eco_r15,max_delays_ns,14.9375
cdu_eco_r15,period_ns,0.9375
cdu_eco_r15,power_mw,75.3331
cdu_eco_r15,setup_slack_ns,0.021917
cdu_eco_r15,synth_cells,50795
cdu_eco_r15,timed_endpoints,40666
cdu_eco_r15,wire_length_um,597626
cdu_eco_r15_5600,bench_cycles,4000
cdu_eco_r15_5600,bench_marks_per_cycle,2
cdu_eco_r15_5600,bench_outstanding_misses_peak,52
cdu_eco_r15_5600,bench_snoop_latency_max_cycles,5
cdu_eco_r15_5600,bench_snoop_lookups_per_cycle,2
cdu_eco_r15_5600,cell_area_um2,8944.84
cdu_eco_r15_5600,core_area_um2,16276.5
cdu_eco_r15_5600,die_area_um2,17109.6
cdu_eco_r15_5600,excepted_endpoints,240
cdu_eco_r15_5600,exceptions,10
cdu_eco_r15_5600,hold_slack_ns,0.01243
cdu_eco_r15_5600,max_delays_ns,15.071
cdu_eco_r15_5600,period_ns,1.071
cdu_eco_r15_5600,power_mw,67.8275
cdu_eco_r15_5600,setup_slack_ns,0.095342
cdu_eco_r15_5600,synth_cells,50795
cdu_eco_r15_5600,timed_endpoints,40666
cdu_eco_r15_5600,wire_length_um,597626
cdu_eco_r16,bench_cycles,4000
cdu_eco_r16,bench_marks_per_cycle,2
cdu_eco_r16,bench_outstanding_misses_peak,52
cdu_eco_r16,bench_snoop_latency_max_cycles,5
cdu_eco_r16,bench_snoop_lookups_per_cycle,2
cdu_eco_r16,cell_area_um2,9256.32
cdu_eco_r16,core_area_um2,16276.5
cdu_eco_r16,die_area_um2,17109.6
cdu_eco_r16,excepted_endpoints,240
cdu_eco_r16,exceptions,10
cdu_eco_r16,hold_slack_ns,0.007693
cdu_eco_r16,max_delays_ns,14.9375
cdu_eco_r16,period_ns,0.9375
cdu_eco_r16,power_mw,43.1874
cdu_eco_r16,setup_slack_ns,0.018655
cdu_eco_r16,synth_cells,52797
cdu_eco_r16,timed_endpoints,42534
cdu_eco_r16,wire_length_um,565259
cdu_eco_r16_5600,bench_cycles,4000
cdu_eco_r16_5600,bench_marks_per_cycle,2
cdu_eco_r16_5600,bench_outstanding_misses_peak,52
cdu_eco_r16_5600,bench_snoop_latency_max_cycles,5
cdu_eco_r16_5600,bench_snoop_lookups_per_cycle,2
cdu_eco_r16_5600,cell_area_um2,9256.32
cdu_eco_r16_5600,core_area_um2,16276.5
cdu_eco_r16_5600,die_area_um2,17109.6
cdu_eco_r16_5600,excepted_endpoints,240
cdu_eco_r16_5600,exceptions,10
cdu_eco_r16_5600,hold_slack_ns,0.007693
cdu_eco_r16_5600,max_delays_ns,15.071
cdu_eco_r16_5600,period_ns,1.071
cdu_eco_r16_5600,power_mw,39.7713
cdu_eco_r16_5600,setup_slack_ns,0.09208
cdu_eco_r16_5600,synth_cells,52797
cdu_eco_r16_5600,timed_endpoints,42534
cdu_eco_r16_5600,wire_length_um,565259
cdu_fix,bench_cycles,4000
cdu_fix,bench_marks_per_cycle,2
cdu_fix,bench_outstanding_misses_peak,52
cdu_fix,bench_snoop_latency_max_cycles,5
cdu_fix,bench_snoop_lookups_per_cycle,2
cdu_fix,cell_area_um2,9262.34
cdu_fix,core_area_um2,18175.5
cdu_fix,die_area_um2,19020.7
cdu_fix,excepted_endpoints,240
cdu_fix,exceptions,10
cdu_fix,hold_slack_ns,0.013644
cdu_fix,max_delays_ns,15.071
cdu_fix,period_ns,1.071
cdu_fix,power_mw,66.8099
cdu_fix,setup_slack_ns,0.069283
cdu_fix,synth_cells,51057
cdu_fix,timed_endpoints,39764
cdu_fix,wire_length_um,597197
cdu_metal_r15,bench_cycles,4000
cdu_metal_r15,bench_marks_per_cycle,2
cdu_metal_r15,bench_outstanding_misses_peak,52
cdu_metal_r15,bench_snoop_latency_max_cycles,5
cdu_metal_r15,bench_snoop_lookups_per_cycle,2
cdu_metal_r15,cell_area_um2,8882.47
cdu_metal_r15,core_area_um2,16276.5
cdu_metal_r15,die_area_um2,17109.6
cdu_metal_r15,excepted_endpoints,240
cdu_metal_r15,exceptions,10
cdu_metal_r15,hold_slack_ns,0.01243
cdu_metal_r15,max_delays_ns,14.9375
cdu_metal_r15,period_ns,0.9375
cdu_metal_r15,power_mw,75.1836
cdu_metal_r15,setup_slack_ns,0.027282
cdu_metal_r15,synth_cells,50373
cdu_metal_r15,timed_endpoints,40668
cdu_metal_r15,wire_length_um,589227
cdu_metal_r16,bench_cycles,4000
cdu_metal_r16,bench_marks_per_cycle,2
cdu_metal_r16,bench_outstanding_misses_peak,52
cdu_metal_r16,bench_snoop_latency_max_cycles,5
cdu_metal_r16,bench_snoop_lookups_per_cycle,2
cdu_metal_r16,cell_area_um2,9203.1
cdu_metal_r16,core_area_um2,16276.5
cdu_metal_r16,die_area_um2,17109.6
cdu_metal_r16,excepted_endpoints,240
cdu_metal_r16,exceptions,10
cdu_metal_r16,hold_slack_ns,0.012057
cdu_metal_r16,max_delays_ns,14.9375
cdu_metal_r16,period_ns,0.9375
cdu_metal_r16,power_mw,43.0537
cdu_metal_r16,setup_slack_ns,0.0372
cdu_metal_r16,synth_cells,53292
cdu_metal_r16,timed_endpoints,42536
cdu_metal_r16,wire_length_um,559380
cdu_metal_trial,bench_cycles,4000
cdu_metal_trial,bench_marks_per_cycle,2
cdu_metal_trial,bench_outstanding_misses_peak,52
cdu_metal_trial,bench_snoop_latency_max_cycles,5
cdu_metal_trial,bench_snoop_lookups_per_cycle,2
cdu_metal_trial,cell_area_um2,8898.49
cdu_metal_trial,core_area_um2,18175.5
cdu_metal_trial,die_area_um2,19020.7
cdu_metal_trial,excepted_endpoints,240
cdu_metal_trial,exceptions,10
cdu_metal_trial,hold_slack_ns,0.010654
cdu_metal_trial,max_delays_ns,14.9375
cdu_metal_trial,period_ns,0.9375
cdu_metal_trial,power_mw,75.2853
cdu_metal_trial,setup_slack_ns,0.02269
cdu_metal_trial,synth_cells,50373
cdu_metal_trial,timed_endpoints,40834
cdu_metal_trial,wire_length_um,582492
cdu_r12,bench_cycles,4000
cdu_r12,bench_marks_per_cycle,2
cdu_r12,bench_outstanding_misses_peak,52
cdu_r12,bench_snoop_latency_max_cycles,5
cdu_r12,bench_snoop_lookups_per_cycle,2
cdu_r12,cell_area_um2,8633.66
cdu_r12,core_area_um2,18175.5
cdu_r12,die_area_um2,19020.7
cdu_r12,excepted_endpoints,240
cdu_r12,exceptions,10
cdu_r12,hold_slack_ns,0.007527
cdu_r12,max_delays_ns,15.071
cdu_r12,period_ns,1.071
cdu_r12,power_mw,66.7727
cdu_r12,setup_slack_ns,0.067211
cdu_r12,synth_cells,51057
cdu_r12,timed_endpoints,40316
cdu_r12,wire_length_um,596518
cdu_r14,bench_cycles,4000
cdu_r14,bench_marks_per_cycle,2
cdu_r14,bench_outstanding_misses_peak,52
cdu_r14,bench_snoop_latency_max_cycles,5
cdu_r14,bench_snoop_lookups_per_cycle,2
cdu_r14,cell_area_um2,8898.49
cdu_r14,core_area_um2,18175.5
cdu_r14,die_area_um2,19020.7
cdu_r14,excepted_endpoints,240
cdu_r14,exceptions,10
cdu_r14,hold_slack_ns,0.010675
cdu_r14,max_delays_ns,14.9375
cdu_r14,period_ns,0.9375
cdu_r14,power_mw,75.2853
cdu_r14,setup_slack_ns,0.02269
cdu_r14,synth_cells,50795
cdu_r14,timed_endpoints,40832
cdu_r14,wire_length_um,582378
cdu_r14_5600,bench_cycles,4000
cdu_r14_5600,bench_marks_per_cycle,2
cdu_r14_5600,bench_outstanding_misses_peak,52
cdu_r14_5600,bench_snoop_latency_max_cycles,5
cdu_r14_5600,bench_snoop_lookups_per_cycle,2
cdu_r14_5600,cell_area_um2,8898.49
cdu_r14_5600,core_area_um2,18175.5
cdu_r14_5600,die_area_um2,19020.7
cdu_r14_5600,excepted_endpoints,240
cdu_r14_5600,exceptions,10
cdu_r14_5600,hold_slack_ns,0.010675
cdu_r14_5600,max_delays_ns,15.071
cdu_r14_5600,period_ns,1.071
cdu_r14_5600,power_mw,67.7862
cdu_r14_5600,setup_slack_ns,0.149717
cdu_r14_5600,synth_cells,50795
cdu_r14_5600,timed_endpoints,40832
cdu_r14_5600,wire_length_um,582378
cdu_r15,bench_cycles,4000
cdu_r15,bench_marks_per_cycle,2
cdu_r15,bench_outstanding_misses_peak,52
cdu_r15,bench_snoop_latency_max_cycles,5
cdu_r15,bench_snoop_lookups_per_cycle,2
cdu_r15,cell_area_um2,8882.47
cdu_r15,core_area_um2,16276.5
cdu_r15,die_area_um2,17109.6
cdu_r15,excepted_endpoints,240
cdu_r15,exceptions,10
cdu_r15,hold_slack_ns,0.01243
cdu_r15,max_delays_ns,14.9375
cdu_r15,period_ns,0.9375
cdu_r15,power_mw,75.1834
cdu_r15,setup_slack_ns,0.027282
cdu_r15,synth_cells,50795
cdu_r15,timed_endpoints,40666
cdu_r15,wire_length_um,589099
cdu_r15_5600,bench_cycles,4000
cdu_r15_5600,bench_marks_per_cycle,2
cdu_r15_5600,bench_outstanding_misses_peak,52
cdu_r15_5600,bench_snoop_latency_max_cycles,5
cdu_r15_5600,bench_snoop_lookups_per_cycle,2
cdu_r15_5600,cell_area_um2,8882.47
cdu_r15_5600,core_area_um2,16276.5
cdu_r15_5600,die_area_um2,17109.6
cdu_r15_5600,excepted_endpoints,240
cdu_r15_5600,exceptions,10
cdu_r15_5600,hold_slack_ns,0.01243
cdu_r15_5600,max_delays_ns,15.071
cdu_r15_5600,period_ns,1.071
cdu_r15_5600,power_mw,67.6966
cdu_r15_5600,setup_slack_ns,0.160782
cdu_r15_5600,synth_cells,50795
cdu_r15_5600,timed_endpoints,40666
cdu_r15_5600,wire_length_um,589099
cdu_r16,bench_cycles,4000
cdu_r16,bench_marks_per_cycle,2
cdu_r16,bench_outstanding_misses_peak,52
cdu_r16,bench_snoop_latency_max_cycles,5
cdu_r16,bench_snoop_lookups_per_cycle,2
cdu_r16,cell_area_um2,9203.1
cdu_r16,core_area_um2,16276.5
cdu_r16,die_area_um2,17109.6
cdu_r16,excepted_endpoints,240
cdu_r16,exceptions,10
cdu_r16,hold_slack_ns,0.012057
cdu_r16,max_delays_ns,14.9375
cdu_r16,period_ns,0.9375
cdu_r16,power_mw,43.0533
cdu_r16,setup_slack_ns,0.0372
cdu_r16,synth_cells,52797
cdu_r16,timed_endpoints,42534
cdu_r16,wire_length_um,559178
cdu_r16_5600,bench_cycles,4000
cdu_r16_5600,bench_marks_per_cycle,2
cdu_r16_5600,bench_outstanding_misses_peak,52
cdu_r16_5600,bench_snoop_latency_max_cycles,5
cdu_r16_5600,bench_snoop_lookups_per_cycle,2
cdu_r16_5600,cell_area_um2,9203.1
cdu_r16_5600,core_area_um2,16276.5
cdu_r16_5600,die_area_um2,17109.6
cdu_r16_5600,excepted_endpoints,240
cdu_r16_5600,exceptions,10
cdu_r16_5600,hold_slack_ns,0.012057
cdu_r16_5600,max_delays_ns,15.071
cdu_r16_5600,period_ns,1.071
cdu_r16_5600,power_mw,39.6536
cdu_r16_5600,setup_slack_ns,0.153072
cdu_r16_5600,synth_cells,52797
cdu_r16_5600,timed_endpoints,42534
cdu_r16_5600,wire_length_um,559178
