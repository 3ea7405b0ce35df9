name,figure,value
eqm_port,bench_drr_share_pct,33.33
eqm_port,bench_link_gbps,98.509
eqm_port,bench_pick_to_data_cycles,7
eqm_port,bench_short_burst_busy_pct,100
eqm_port,bench_tx_latency_1cell_cycles,28
eqm_port,bench_tx_latency_256B_cycles,48
eqm_port,cell_area_um2,10615.6
eqm_port,core_area_um2,16817.2
eqm_port,die_area_um2,17382
eqm_port,excepted_endpoints,15307
eqm_port,exceptions,17
eqm_port,hold_slack_ns,0.012886
eqm_port,max_delays_ns,1.111
eqm_port,period_ns,1.111
eqm_port,power_mw,9.23307
eqm_port,setup_slack_ns,0.024016
eqm_port,synth_cells,60153
eqm_port,timed_endpoints,56499
eqm_port,wire_length_um,506705
eqm_top,bench_drr_share_pct,33.33
eqm_top,bench_link_gbps,98.509
eqm_top,bench_pick_to_data_cycles,7
eqm_top,bench_short_burst_busy_pct,100
eqm_top,bench_tx_latency_1cell_cycles,28
eqm_top,bench_tx_latency_256B_cycles,48
eqm_top,cell_area_um2,6340.71
eqm_top,core_area_um2,182136
eqm_top,die_area_um2,184058
eqm_top,excepted_endpoints,6848
eqm_top,exceptions,10
eqm_top,hold_slack_ns,0.012677
eqm_top,max_delays_ns,1.111
eqm_top,period_ns,1.111
eqm_top,power_mw,162.705
eqm_top,setup_slack_ns,0.071979
eqm_top,synth_cells,33067
eqm_top,timed_endpoints,35534
eqm_top,wire_length_um,2.01568e+06
