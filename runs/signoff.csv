name,figure,value
lmon,bench_port_gbps,240.072
lmon,cell_area_um2,7187.43
lmon,core_area_um2,61138
lmon,die_area_um2,62407.1
lmon,excepted_endpoints,536
lmon,exceptions,20
lmon,hold_slack_ns,0.009812
lmon,max_delays_ns,1.5
lmon,period_ns,1
lmon,power_mw,197.183
lmon,setup_slack_ns,0.011216
lmon,synth_cells,29403
lmon,timed_endpoints,35232
lmon,wire_length_um,533538
lmon_port,bench_port_gbps,240.072
lmon_port,cell_area_um2,4748.72
lmon_port,core_area_um2,6642.88
lmon_port,die_area_um2,7005.4
lmon_port,excepted_endpoints,2208
lmon_port,exceptions,15
lmon_port,hold_slack_ns,0.005455
lmon_port,max_delays_ns,1.1
lmon_port,period_ns,1
lmon_port,power_mw,13.4904
lmon_port,setup_slack_ns,0.008619
lmon_port,synth_cells,20929
lmon_port,timed_endpoints,31576
lmon_port,wire_length_um,184799
