name,figure,value
pdcch,bench_coreset_cycles,3487
pdcch,bench_lanes,2
pdcch,bench_load_cycles,864
pdcch,cell_area_um2,9237.87
pdcch,core_area_um2,36615.6
pdcch,die_area_um2,38323.2
pdcch,excepted_endpoints,330
pdcch,exceptions,10
pdcch,hold_slack_ns,0.0078
pdcch,max_delays_ns,0.9
pdcch,pass_fill_cycles,10.3333
pdcch,period_ns,0.9042
pdcch,power_mw,79.1355
pdcch,setup_slack_ns,0.025747
pdcch,synth_cells,69051
pdcch,timed_endpoints,25658
pdcch,wire_length_um,458797
pdcch_1228,bench_coreset_cycles,3489
pdcch_1228,bench_lanes,2
pdcch_1228,bench_load_cycles,864
pdcch_1228,cell_area_um2,8486.99
pdcch_1228,core_area_um2,36615.6
pdcch_1228,die_area_um2,38323.2
pdcch_1228,excepted_endpoints,330
pdcch_1228,exceptions,10
pdcch_1228,hold_slack_ns,0.001102
pdcch_1228,max_delays_ns,0.8
pdcch_1228,pass_fill_cycles,11
pdcch_1228,period_ns,0.8138
pdcch_1228,power_mw,85.737
pdcch_1228,setup_slack_ns,0.017536
pdcch_1228,synth_cells,59444
pdcch_1228,timed_endpoints,27710
pdcch_1228,wire_length_um,419808
pdcch_ack_eco,bench_coreset_cycles,3487
pdcch_ack_eco,bench_lanes,2
pdcch_ack_eco,bench_load_cycles,864
pdcch_ack_eco,cell_area_um2,9238.17
pdcch_ack_eco,core_area_um2,36615.6
pdcch_ack_eco,die_area_um2,38323.2
pdcch_ack_eco,excepted_endpoints,330
pdcch_ack_eco,exceptions,10
pdcch_ack_eco,hold_slack_ns,0.008582
pdcch_ack_eco,max_delays_ns,0.9
pdcch_ack_eco,pass_fill_cycles,10.3333
pdcch_ack_eco,period_ns,0.9042
pdcch_ack_eco,power_mw,79.5186
pdcch_ack_eco,setup_slack_ns,0.012905
pdcch_ack_eco,synth_cells,68054
pdcch_ack_eco,timed_endpoints,25658
pdcch_ack_eco,wire_length_um,458805
pdcch_eco,bench_coreset_cycles,3487
pdcch_eco,bench_lanes,2
pdcch_eco,bench_load_cycles,864
pdcch_eco,cell_area_um2,9237.95
pdcch_eco,core_area_um2,36615.6
pdcch_eco,die_area_um2,38323.2
pdcch_eco,excepted_endpoints,330
pdcch_eco,exceptions,10
pdcch_eco,hold_slack_ns,0.008568
pdcch_eco,max_delays_ns,0.9
pdcch_eco,pass_fill_cycles,10.3333
pdcch_eco,period_ns,0.9042
pdcch_eco,power_mw,79.5185
pdcch_eco,setup_slack_ns,0.012838
pdcch_eco,synth_cells,69051
pdcch_eco,timed_endpoints,25658
pdcch_eco,wire_length_um,458796
pdcch_lp,bench_coreset_cycles,3489
pdcch_lp,bench_lanes,2
pdcch_lp,bench_load_cycles,864
pdcch_lp,cell_area_um2,8483.74
pdcch_lp,core_area_um2,36615.6
pdcch_lp,die_area_um2,38323.2
pdcch_lp,excepted_endpoints,330
pdcch_lp,exceptions,10
pdcch_lp,hold_slack_ns,0.005321
pdcch_lp,max_delays_ns,0.8
pdcch_lp,pass_fill_cycles,11
pdcch_lp,period_ns,0.8138
pdcch_lp,power_mw,67.7808
pdcch_lp,setup_slack_ns,0.001488
pdcch_lp,synth_cells,57205
pdcch_lp,timed_endpoints,27790
pdcch_lp,wire_length_um,418125
pdcch_lp,workload_power_mw,35.7808
pdcch_lp_idle,bench_coreset_cycles,3489
pdcch_lp_idle,bench_lanes,2
pdcch_lp_idle,bench_load_cycles,864
pdcch_lp_idle,cell_area_um2,8483.74
pdcch_lp_idle,core_area_um2,36615.6
pdcch_lp_idle,die_area_um2,38323.2
pdcch_lp_idle,excepted_endpoints,330
pdcch_lp_idle,exceptions,10
pdcch_lp_idle,hold_slack_ns,0.005321
pdcch_lp_idle,max_delays_ns,0.8
pdcch_lp_idle,pass_fill_cycles,11
pdcch_lp_idle,period_ns,0.8138
pdcch_lp_idle,power_mw,3.49715
pdcch_lp_idle,setup_slack_ns,0.001488
pdcch_lp_idle,synth_cells,57205
pdcch_lp_idle,timed_endpoints,27790
pdcch_lp_idle,wire_length_um,418125
pdcch_status_eco,bench_coreset_cycles,3487
pdcch_status_eco,bench_lanes,2
pdcch_status_eco,bench_load_cycles,864
pdcch_status_eco,cell_area_um2,9242.55
pdcch_status_eco,core_area_um2,36615.6
pdcch_status_eco,die_area_um2,38323.2
pdcch_status_eco,excepted_endpoints,330
pdcch_status_eco,exceptions,10
pdcch_status_eco,hold_slack_ns,0.008871
pdcch_status_eco,max_delays_ns,0.9
pdcch_status_eco,pass_fill_cycles,10.3333
pdcch_status_eco,period_ns,0.9042
pdcch_status_eco,power_mw,79.5288
pdcch_status_eco,setup_slack_ns,0.012821
pdcch_status_eco,synth_cells,69634
pdcch_status_eco,timed_endpoints,25666
pdcch_status_eco,wire_length_um,459667
