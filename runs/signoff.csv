name,figure,value
saurashtra_sc,bench_decision_latency_cycles,4
saurashtra_sc,bench_descriptors_per_cycle,4
saurashtra_sc,bench_refill_interval_cycles,1024
saurashtra_sc,cell_area_um2,12010
saurashtra_sc,core_area_um2,26209
saurashtra_sc,die_area_um2,27716
saurashtra_sc,excepted_endpoints,328
saurashtra_sc,exceptions,18
saurashtra_sc,hold_slack_ns,0.011892
saurashtra_sc,max_delays_ns,15
saurashtra_sc,period_ns,1
saurashtra_sc,power_mw,59.3636
saurashtra_sc,setup_slack_ns,0.052063
saurashtra_sc,synth_cells,66643
saurashtra_sc,timed_endpoints,61292
saurashtra_sc,wire_length_um,738122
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
saurashtra_sc_1200,bench_decision_latency_cycles,4
saurashtra_sc_1200,bench_descriptors_per_cycle,4
saurashtra_sc_1200,bench_refill_interval_cycles,1024
saurashtra_sc_1200,cell_area_um2,12447.2
saurashtra_sc_1200,core_area_um2,26209
saurashtra_sc_1200,die_area_um2,27716
saurashtra_sc_1200,excepted_endpoints,328
saurashtra_sc_1200,exceptions,18
saurashtra_sc_1200,hold_slack_ns,0.009178
saurashtra_sc_1200,max_delays_ns,14.833
saurashtra_sc_1200,period_ns,0.833
saurashtra_sc_1200,power_mw,76.2556
saurashtra_sc_1200,setup_slack_ns,0.033882
saurashtra_sc_1200,synth_cells,70341
saurashtra_sc_1200,timed_endpoints,61292
saurashtra_sc_1200,wire_length_um,729090
