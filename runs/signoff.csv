name,figure,value
lbist_tile,bench_cycles,2817
lbist_tile,bench_group_to_output_cycles,4
lbist_tile,bench_other_idle_cycles,0
lbist_tile,bench_readout_start_cycles,12
lbist_tile,bench_switch_idle_cycles,0
lbist_tile,cell_area_um2,4173.38
lbist_tile,core_area_um2,6493.93
lbist_tile,die_area_um2,6903.34
lbist_tile,excepted_endpoints,0
lbist_tile,exceptions,4
lbist_tile,hold_slack_ns,0.012084
lbist_tile,period_ns,0.8888
lbist_tile,power_mw,15.9919
lbist_tile,setup_slack_ns,0.034921
lbist_tile,synth_cells,18174
lbist_tile,timed_endpoints,25720
lbist_tile,wire_length_um,142921
lbist_top,bench_other_idle_cycles,0
lbist_top,bench_peak_end_ns,4600
lbist_top,bench_peak_start_ns,1152
lbist_top,bench_switch_idle_cycles,0
lbist_top,cell_area_um2,4269.37
lbist_top,core_area_um2,80448.9
lbist_top,die_area_um2,81251.4
lbist_top,excepted_endpoints,1809
lbist_top,exceptions,28
lbist_top,hold_slack_ns,0.001289
lbist_top,max_delays_ns,0.8888
lbist_top,period_ns,0.8888
lbist_top,power_mw,186.717
lbist_top,setup_slack_ns,0
lbist_top,synth_cells,22064
lbist_top,timed_endpoints,133819
lbist_top,wire_length_um,344744
