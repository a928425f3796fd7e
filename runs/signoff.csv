name,figure,value
issue_queue,bench_cycles,2144
issue_queue,bench_idle_end_ns,3523.93
issue_queue,bench_idle_start_ns,1188.73
issue_queue,bench_issues_per_thousand_cycles,4000
issue_queue,bench_workload_end_ns,2346.32
issue_queue,bench_workload_start_ns,122.32
issue_queue,cell_area_um2,6933.56
issue_queue,core_area_um2,17012.6
issue_queue,die_area_um2,18175.3
issue_queue,excepted_endpoints,4676
issue_queue,exceptions,12
issue_queue,hold_slack_ns,0.008536
issue_queue,max_delays_ns,13.333
issue_queue,period_ns,1.111
issue_queue,power_mw,62.0992
issue_queue,setup_slack_ns,0.04638
issue_queue,synth_cells,41632
issue_queue,timed_endpoints,30636
issue_queue,wire_length_um,357370
issue_queue_1ghz,bench_core_pulse_flagged_accepts,18
issue_queue_1ghz,bench_core_pulse_pulses,39
issue_queue_1ghz,bench_cycles,2144
issue_queue_1ghz,bench_idle_end_ns,3523.93
issue_queue_1ghz,bench_idle_start_ns,1188.73
issue_queue_1ghz,bench_issues_per_thousand_cycles,4000
issue_queue_1ghz,bench_workload_end_ns,2346.32
issue_queue_1ghz,bench_workload_start_ns,122.32
issue_queue_1ghz,cell_area_um2,7058.88
issue_queue_1ghz,core_area_um2,17012.6
issue_queue_1ghz,die_area_um2,18175.3
issue_queue_1ghz,excepted_endpoints,4678
issue_queue_1ghz,exceptions,12
issue_queue_1ghz,hold_slack_ns,0.009239
issue_queue_1ghz,max_delays_ns,13.222
issue_queue_1ghz,period_ns,1
issue_queue_1ghz,power_mw,69.6627
issue_queue_1ghz,setup_slack_ns,0.020075
issue_queue_1ghz,synth_cells,42089
issue_queue_1ghz,timed_endpoints,30632
issue_queue_1ghz,wire_length_um,357846
issue_queue_1ghz_port_edge_eco,bench_core_pulse_pulses,39
issue_queue_1ghz_port_edge_eco,bench_cycles,2146
issue_queue_1ghz_port_edge_eco,bench_idle_end_ns,3530.6
issue_queue_1ghz_port_edge_eco,bench_idle_start_ns,1195.4
issue_queue_1ghz_port_edge_eco,bench_issues_per_thousand_cycles,4000
issue_queue_1ghz_port_edge_eco,bench_port_trials,111
issue_queue_1ghz_port_edge_eco,bench_workload_end_ns,2348.54
issue_queue_1ghz_port_edge_eco,bench_workload_start_ns,124.544
issue_queue_1ghz_port_edge_eco,cell_area_um2,7059.94
issue_queue_1ghz_port_edge_eco,core_area_um2,17012.6
issue_queue_1ghz_port_edge_eco,die_area_um2,18175.3
issue_queue_1ghz_port_edge_eco,eco_changed_cells,184
issue_queue_1ghz_port_edge_eco,excepted_endpoints,4556
issue_queue_1ghz_port_edge_eco,exceptions,12
issue_queue_1ghz_port_edge_eco,hold_slack_ns,0.009239
issue_queue_1ghz_port_edge_eco,max_delays_ns,13.222
issue_queue_1ghz_port_edge_eco,period_ns,1
issue_queue_1ghz_port_edge_eco,power_mw,69.6633
issue_queue_1ghz_port_edge_eco,setup_slack_ns,0.019216
issue_queue_1ghz_port_edge_eco,synth_cells,42555
issue_queue_1ghz_port_edge_eco,timed_endpoints,30615
issue_queue_1ghz_port_edge_eco,wire_length_um,358951
issue_queue_1ghz_port_reset_eco,bench_core_pulse_pulses,39
issue_queue_1ghz_port_reset_eco,bench_cycles,2146
issue_queue_1ghz_port_reset_eco,bench_idle_end_ns,3528.38
issue_queue_1ghz_port_reset_eco,bench_idle_start_ns,1193.18
issue_queue_1ghz_port_reset_eco,bench_issues_per_thousand_cycles,4000
issue_queue_1ghz_port_reset_eco,bench_port_trials,102
issue_queue_1ghz_port_reset_eco,bench_workload_end_ns,2348.54
issue_queue_1ghz_port_reset_eco,bench_workload_start_ns,124.544
issue_queue_1ghz_port_reset_eco,cell_area_um2,7059.61
issue_queue_1ghz_port_reset_eco,core_area_um2,17012.6
issue_queue_1ghz_port_reset_eco,die_area_um2,18175.3
issue_queue_1ghz_port_reset_eco,eco_changed_cells,333
issue_queue_1ghz_port_reset_eco,excepted_endpoints,4616
issue_queue_1ghz_port_reset_eco,exceptions,12
issue_queue_1ghz_port_reset_eco,hold_slack_ns,0.009239
issue_queue_1ghz_port_reset_eco,max_delays_ns,13.222
issue_queue_1ghz_port_reset_eco,period_ns,1
issue_queue_1ghz_port_reset_eco,power_mw,69.6633
issue_queue_1ghz_port_reset_eco,setup_slack_ns,0.018642
issue_queue_1ghz_port_reset_eco,synth_cells,42632
issue_queue_1ghz_port_reset_eco,timed_endpoints,30614
issue_queue_1ghz_port_reset_eco,wire_length_um,358939
issue_queue_eco,bench_cycles,2144
issue_queue_eco,bench_idle_end_ns,3523.93
issue_queue_eco,bench_idle_start_ns,1188.73
issue_queue_eco,bench_issues_per_thousand_cycles,4000
issue_queue_eco,bench_workload_end_ns,2346.32
issue_queue_eco,bench_workload_start_ns,122.32
issue_queue_eco,cell_area_um2,6988.03
issue_queue_eco,core_area_um2,17012.6
issue_queue_eco,die_area_um2,18175.3
issue_queue_eco,eco_changed_cells,791
issue_queue_eco,excepted_endpoints,4676
issue_queue_eco,exceptions,12
issue_queue_eco,hold_slack_ns,0.011431
issue_queue_eco,max_delays_ns,13.333
issue_queue_eco,period_ns,1.111
issue_queue_eco,power_mw,62.3948
issue_queue_eco,setup_slack_ns,0.030094
issue_queue_eco,synth_cells,41632
issue_queue_eco,timed_endpoints,30636
issue_queue_eco,wire_length_um,358013
issue_queue_port_edge_eco,bench_core_pulse_pulses,39
issue_queue_port_edge_eco,bench_cycles,2146
issue_queue_port_edge_eco,bench_idle_end_ns,3530.6
issue_queue_port_edge_eco,bench_idle_start_ns,1195.4
issue_queue_port_edge_eco,bench_issues_per_thousand_cycles,4000
issue_queue_port_edge_eco,bench_port_trials,111
issue_queue_port_edge_eco,bench_workload_end_ns,2348.54
issue_queue_port_edge_eco,bench_workload_start_ns,124.544
issue_queue_port_edge_eco,cell_area_um2,6987.93
issue_queue_port_edge_eco,core_area_um2,17012.6
issue_queue_port_edge_eco,die_area_um2,18175.3
issue_queue_port_edge_eco,eco_changed_cells,171
issue_queue_port_edge_eco,excepted_endpoints,4556
issue_queue_port_edge_eco,exceptions,12
issue_queue_port_edge_eco,hold_slack_ns,0.010556
issue_queue_port_edge_eco,max_delays_ns,13.333
issue_queue_port_edge_eco,period_ns,1.111
issue_queue_port_edge_eco,power_mw,62.3903
issue_queue_port_edge_eco,setup_slack_ns,0.031407
issue_queue_port_edge_eco,synth_cells,41642
issue_queue_port_edge_eco,timed_endpoints,30615
issue_queue_port_edge_eco,wire_length_um,359175
issue_queue_port_reset_eco,bench_core_pulse_pulses,39
issue_queue_port_reset_eco,bench_cycles,2146
issue_queue_port_reset_eco,bench_idle_end_ns,3528.38
issue_queue_port_reset_eco,bench_idle_start_ns,1193.18
issue_queue_port_reset_eco,bench_issues_per_thousand_cycles,4000
issue_queue_port_reset_eco,bench_port_trials,102
issue_queue_port_reset_eco,bench_workload_end_ns,2348.54
issue_queue_port_reset_eco,bench_workload_start_ns,124.544
issue_queue_port_reset_eco,cell_area_um2,6987.47
issue_queue_port_reset_eco,core_area_um2,17012.6
issue_queue_port_reset_eco,die_area_um2,18175.3
issue_queue_port_reset_eco,eco_changed_cells,328
issue_queue_port_reset_eco,excepted_endpoints,4616
issue_queue_port_reset_eco,exceptions,12
issue_queue_port_reset_eco,hold_slack_ns,0.01021
issue_queue_port_reset_eco,max_delays_ns,13.333
issue_queue_port_reset_eco,period_ns,1.111
issue_queue_port_reset_eco,power_mw,62.3903
issue_queue_port_reset_eco,setup_slack_ns,0.031408
issue_queue_port_reset_eco,synth_cells,41808
issue_queue_port_reset_eco,timed_endpoints,30614
issue_queue_port_reset_eco,wire_length_um,359148
issue_queue_reset_eco,bench_core_pulse_flagged_accepts,18
issue_queue_reset_eco,bench_core_pulse_pulses,39
issue_queue_reset_eco,bench_cycles,2144
issue_queue_reset_eco,bench_idle_end_ns,3523.93
issue_queue_reset_eco,bench_idle_start_ns,1188.73
issue_queue_reset_eco,bench_issues_per_thousand_cycles,4000
issue_queue_reset_eco,bench_workload_end_ns,2346.32
issue_queue_reset_eco,bench_workload_start_ns,122.32
issue_queue_reset_eco,cell_area_um2,6987.35
issue_queue_reset_eco,core_area_um2,17012.6
issue_queue_reset_eco,die_area_um2,18175.3
issue_queue_reset_eco,eco_changed_cells,19
issue_queue_reset_eco,excepted_endpoints,4678
issue_queue_reset_eco,exceptions,12
issue_queue_reset_eco,hold_slack_ns,0.011432
issue_queue_reset_eco,max_delays_ns,13.333
issue_queue_reset_eco,period_ns,1.111
issue_queue_reset_eco,power_mw,62.3938
issue_queue_reset_eco,setup_slack_ns,0.031125
issue_queue_reset_eco,synth_cells,41730
issue_queue_reset_eco,timed_endpoints,30632
issue_queue_reset_eco,wire_length_um,358005
