name,figure,value
lmon,bench_port_gbps,240.072
lmon,cell_area_um2,6447.33
lmon,core_area_um2,61016.7
lmon,die_area_um2,62285.2
lmon,excepted_endpoints,538
lmon,exceptions,20
lmon,hold_slack_ns,0.004881
lmon,max_delays_ns,1.5
lmon,period_ns,1
lmon,power_mw,175.916
lmon,setup_slack_ns,0.012494
lmon,synth_cells,29961
lmon,timed_endpoints,35276
lmon,wire_length_um,523223
lmon_match_filter,bench_port_gbps,240.072
lmon_match_filter,cell_area_um2,6802.66
lmon_match_filter,core_area_um2,61259.3
lmon_match_filter,die_area_um2,62529
lmon_match_filter,excepted_endpoints,538
lmon_match_filter,exceptions,20
lmon_match_filter,hold_slack_ns,0.009657
lmon_match_filter,max_delays_ns,1.5
lmon_match_filter,period_ns,1
lmon_match_filter,power_mw,198.133
lmon_match_filter,setup_slack_ns,0.040563
lmon_match_filter,synth_cells,29451
lmon_match_filter,timed_endpoints,35244
lmon_match_filter,wire_length_um,515430
lmon_port,bench_port_gbps,240.072
lmon_port,cell_area_um2,4649.24
lmon_port,core_area_um2,6557.97
lmon_port,die_area_um2,6918.04
lmon_port,excepted_endpoints,2322
lmon_port,exceptions,18
lmon_port,hold_slack_ns,0.004333
lmon_port,max_delays_ns,1.3
lmon_port,period_ns,1
lmon_port,power_mw,12.264
lmon_port,setup_slack_ns,0.027032
lmon_port,synth_cells,21122
lmon_port,timed_endpoints,31482
lmon_port,wire_length_um,185782
