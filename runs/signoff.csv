name,figure,value
lmon,bench_port_gbps,240.072
lmon,cell_area_um2,7480.4
lmon,core_area_um2,61259.3
lmon,die_area_um2,62529
lmon,excepted_endpoints,500
lmon,exceptions,17
lmon,hold_slack_ns,0.009116
lmon,max_delays_ns,1
lmon,period_ns,1
lmon,power_mw,196.689
lmon,setup_slack_ns,0.025962
lmon,synth_cells,29412
lmon,timed_endpoints,35104
lmon,wire_length_um,545109
lmon_port,bench_port_gbps,240.072
lmon_port,cell_area_um2,5066.97
lmon_port,core_area_um2,6669.24
lmon_port,die_area_um2,7032.34
lmon_port,excepted_endpoints,2168
lmon_port,exceptions,15
lmon_port,hold_slack_ns,0.007128
lmon_port,max_delays_ns,0.6
lmon_port,period_ns,1
lmon_port,power_mw,13.3143
lmon_port,setup_slack_ns,0.027222
lmon_port,synth_cells,21116
lmon_port,timed_endpoints,31556
lmon_port,wire_length_um,179763
