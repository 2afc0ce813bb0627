name,figure,value
saurashtra_sc,bench_decision_latency_cycles,4
saurashtra_sc,bench_descriptors_per_cycle,4
saurashtra_sc,bench_refill_interval_cycles,1024
saurashtra_sc,cell_area_um2,12085.8
saurashtra_sc,core_area_um2,26209
saurashtra_sc,die_area_um2,27716
saurashtra_sc,excepted_endpoints,328
saurashtra_sc,exceptions,18
saurashtra_sc,hold_slack_ns,0.010532
saurashtra_sc,max_delays_ns,15
saurashtra_sc,period_ns,1
saurashtra_sc,power_mw,59.0909
saurashtra_sc,setup_slack_ns,0.039707
saurashtra_sc,synth_cells,66937
saurashtra_sc,timed_endpoints,61244
saurashtra_sc,wire_length_um,739346
saurashtra_sc-monitor,bench_decision_latency_cycles,4
saurashtra_sc-monitor,bench_descriptors_per_cycle,4
saurashtra_sc-monitor,bench_refill_interval_cycles,1024
saurashtra_sc-monitor,cell_area_um2,12085.8
saurashtra_sc-monitor,core_area_um2,26209
saurashtra_sc-monitor,die_area_um2,27716
saurashtra_sc-monitor,excepted_endpoints,328
saurashtra_sc-monitor,exceptions,18
saurashtra_sc-monitor,hold_slack_ns,0.010554
saurashtra_sc-monitor,max_delays_ns,15
saurashtra_sc-monitor,period_ns,1
saurashtra_sc-monitor,power_mw,59.0933
saurashtra_sc-monitor,setup_slack_ns,0.039707
saurashtra_sc-monitor,synth_cells,67217
saurashtra_sc-monitor,timed_endpoints,61260
saurashtra_sc-monitor,wire_length_um,740337
