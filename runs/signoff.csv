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
