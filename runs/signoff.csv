name,figure,value
tournus,bench_hit_checks_per_ns,4
tournus,bench_hit_latency_cycles,6
tournus,bench_inv_ack_cycles,4
tournus,bench_power_from_ns,7463
tournus,bench_power_to_ns,23110
tournus,cell_area_um2,1407.68
tournus,core_area_um2,124184
tournus,die_area_um2,125125
tournus,excepted_endpoints,24
tournus,exceptions,4
tournus,hold_slack_ns,0.009717
tournus,multicycles,3
tournus,period_ns,1
tournus,power_mw,150.686
tournus,setup_slack_ns,0.054307
tournus,synth_cells,7653
tournus,timed_endpoints,12723
tournus,wire_length_um,149821
tournus_eco,bench_hit_checks_per_ns,4
tournus_eco,bench_hit_latency_cycles,6
tournus_eco,bench_inv_ack_cycles,4
tournus_eco,bench_power_from_ns,7463
tournus_eco,bench_power_to_ns,23110
tournus_eco,cell_area_um2,1422.42
tournus_eco,core_area_um2,124184
tournus_eco,die_area_um2,125125
tournus_eco,excepted_endpoints,84
tournus_eco,exceptions,8
tournus_eco,hold_slack_ns,0.009076
tournus_eco,max_delays_ns,3.55646
tournus_eco,multicycles,3
tournus_eco,period_ns,1
tournus_eco,power_mw,150.835
tournus_eco,setup_slack_ns,0.053217
tournus_eco,synth_cells,7488
tournus_eco,timed_endpoints,12723
tournus_eco,wire_length_um,161855
tournus_slice,bench_hit_checks_per_ns,4
tournus_slice,bench_hit_latency_cycles,6
tournus_slice,bench_inv_ack_cycles,4
tournus_slice,bench_power_from_ns,7463
tournus_slice,bench_power_to_ns,23110
tournus_slice,cell_area_um2,4650.32
tournus_slice,core_area_um2,19004.4
tournus_slice,die_area_um2,19644.9
tournus_slice,excepted_endpoints,0
tournus_slice,exceptions,2
tournus_slice,hold_slack_ns,0.003755
tournus_slice,period_ns,1
tournus_slice,power_mw,31.7687
tournus_slice,setup_slack_ns,0.027535
tournus_slice,synth_cells,22596
tournus_slice,timed_endpoints,37296
tournus_slice,wire_length_um,260385
tournus_slice_eco,bench_hit_checks_per_ns,4
tournus_slice_eco,bench_hit_latency_cycles,6
tournus_slice_eco,bench_inv_ack_cycles,4
tournus_slice_eco,bench_power_from_ns,7463
tournus_slice_eco,bench_power_to_ns,23110
tournus_slice_eco,cell_area_um2,4668.75
tournus_slice_eco,core_area_um2,19004.4
tournus_slice_eco,die_area_um2,19644.9
tournus_slice_eco,excepted_endpoints,0
tournus_slice_eco,exceptions,2
tournus_slice_eco,hold_slack_ns,0.003999
tournus_slice_eco,period_ns,1
tournus_slice_eco,power_mw,31.7996
tournus_slice_eco,setup_slack_ns,0.026878
tournus_slice_eco,synth_cells,21175
tournus_slice_eco,timed_endpoints,37392
tournus_slice_eco,wire_length_um,263693
