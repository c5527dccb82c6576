name,figure,value
chan_group,bench_cycles,33056
chan_group,cell_area_um2,705328
chan_group,core_area_um2,1.06169e+06
chan_group,die_area_um2,1.08876e+06
chan_group,excepted_endpoints,0
chan_group,exceptions,4
chan_group,hold_slack_ns,0.093285
chan_group,period_ns,8.695
chan_group,power_mw,29.0746
chan_group,setup_slack_ns,0.136652
chan_group,synth_cells,42681
chan_group,timed_endpoints,23952
chan_group,wire_length_um,1.49225e+06
snowbell,bench_cycles,36733
snowbell,bench_tx_samples_per_8_cycles,12
snowbell,bench_window_end_ns,289457
snowbell,bench_window_start_ns,8782
snowbell,cell_area_um2,449750
snowbell,core_area_um2,6.23238e+06
snowbell,die_area_um2,6.30118e+06
snowbell,excepted_endpoints,328
snowbell,exceptions,10
snowbell,hold_slack_ns,0.048576
snowbell,max_delays_ns,8
snowbell,period_ns,8.695
snowbell,power_mw,139.608
snowbell,setup_slack_ns,0.059063
snowbell,synth_cells,17188
snowbell,timed_endpoints,18461
snowbell,wire_length_um,3.00421e+06
