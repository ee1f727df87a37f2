name,figure,value
classifier,bench_cycles,23516
classifier,bench_latency_cycles,17
classifier,bench_mkeys_per_s,360.8
classifier,cell_area_um2,10065.1
classifier,core_area_um2,161691
classifier,die_area_um2,161691
classifier,excepted_endpoints,1136
classifier,exceptions,26
classifier,hold_slack_ns,0.015916
classifier,max_delays_ns,15.69
classifier,period_ns,0.69
classifier,power_mw,354.021
classifier,setup_slack_ns,0.03439
classifier,synth_cells,56713
classifier,timed_endpoints,62612
classifier,wire_length_um,1.6384e+06
classifier-compact,bench_cycles,24133
classifier-compact,bench_latency_cycles,17
classifier-compact,bench_mkeys_per_s,386
classifier-compact,cell_area_um2,9967.19
classifier-compact,core_area_um2,145505
classifier-compact,die_area_um2,145505
classifier-compact,excepted_endpoints,1264
classifier-compact,exceptions,34
classifier-compact,hold_slack_ns,0.011702
classifier-compact,max_delays_ns,15.645
classifier-compact,period_ns,0.645
classifier-compact,power_mw,366.142
classifier-compact,setup_slack_ns,0.014276
classifier-compact,synth_cells,56921
classifier-compact,timed_endpoints,62624
classifier-compact,wire_length_um,1.68646e+06
classifier-eco1,bench_cycles,23516
classifier-eco1,bench_latency_cycles,17
classifier-eco1,bench_mkeys_per_s,360.8
classifier-eco1,cell_area_um2,10068.8
classifier-eco1,core_area_um2,161691
classifier-eco1,die_area_um2,161691
classifier-eco1,excepted_endpoints,1136
classifier-eco1,exceptions,26
classifier-eco1,hold_slack_ns,0.015916
classifier-eco1,max_delays_ns,15.69
classifier-eco1,period_ns,0.69
classifier-eco1,power_mw,354.022
classifier-eco1,setup_slack_ns,0.03439
classifier-eco1,synth_cells,56685
classifier-eco1,timed_endpoints,62612
classifier-eco1,wire_length_um,1.63873e+06
classifier-eco2,bench_cycles,24133
classifier-eco2,bench_latency_cycles,17
classifier-eco2,bench_mkeys_per_s,386
classifier-eco2,cell_area_um2,9959.38
classifier-eco2,core_area_um2,161691
classifier-eco2,die_area_um2,161691
classifier-eco2,excepted_endpoints,1136
classifier-eco2,exceptions,26
classifier-eco2,hold_slack_ns,0.011886
classifier-eco2,max_delays_ns,15.645
classifier-eco2,period_ns,0.645
classifier-eco2,power_mw,365.706
classifier-eco2,setup_slack_ns,0.020805
classifier-eco2,synth_cells,56641
classifier-eco2,timed_endpoints,62614
classifier-eco2,wire_length_um,1.62084e+06
classifier_fast,bench_cycles,24133
classifier_fast,bench_latency_cycles,17
classifier_fast,bench_mkeys_per_s,386
classifier_fast,cell_area_um2,10520.3
classifier_fast,core_area_um2,161691
classifier_fast,die_area_um2,161691
classifier_fast,excepted_endpoints,1136
classifier_fast,exceptions,26
classifier_fast,hold_slack_ns,0.015021
classifier_fast,max_delays_ns,15.645
classifier_fast,period_ns,0.645
classifier_fast,power_mw,366.584
classifier_fast,setup_slack_ns,0.030314
classifier_fast,synth_cells,56694
classifier_fast,timed_endpoints,62612
classifier_fast,wire_length_um,1.60998e+06
classifier_fast2,bench_cycles,24133
classifier_fast2,bench_latency_cycles,17
classifier_fast2,bench_mkeys_per_s,386
classifier_fast2,cell_area_um2,9959.38
classifier_fast2,core_area_um2,161691
classifier_fast2,die_area_um2,161691
classifier_fast2,excepted_endpoints,1136
classifier_fast2,exceptions,26
classifier_fast2,hold_slack_ns,0.011886
classifier_fast2,max_delays_ns,15.645
classifier_fast2,period_ns,0.645
classifier_fast2,power_mw,365.705
classifier_fast2,setup_slack_ns,0.020792
classifier_fast2,synth_cells,56694
classifier_fast2,timed_endpoints,62612
classifier_fast2,wire_length_um,1.62073e+06
