name,figure,value
chan_group,bench_cycles,33056
chan_group,cell_area_um2,740090
chan_group,core_area_um2,1.06169e+06
chan_group,die_area_um2,1.08876e+06
chan_group,excepted_endpoints,0
chan_group,exceptions,4
chan_group,hold_slack_ns,0.079392
chan_group,period_ns,8.695
chan_group,power_mw,35.8332
chan_group,setup_slack_ns,0.244096
chan_group,synth_cells,42430
chan_group,timed_endpoints,23952
chan_group,wire_length_um,1.51165e+06
