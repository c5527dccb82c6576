name,figure,value
chan_group,bench_cycles,36733
chan_group,bench_tx_samples_per_8_cycles,12
chan_group,bench_window_end_ns,289457
chan_group,bench_window_start_ns,8782
chan_group,cell_area_um2,740090
chan_group,core_area_um2,1.06169e+06
chan_group,die_area_um2,1.08876e+06
chan_group,excepted_endpoints,0
chan_group,exceptions,4
chan_group,hold_slack_ns,0.079392
chan_group,period_ns,8.695
chan_group,power_mw,33.0069
chan_group,setup_slack_ns,0.244096
chan_group,synth_cells,42430
chan_group,timed_endpoints,23952
chan_group,wire_length_um,1.51165e+06
