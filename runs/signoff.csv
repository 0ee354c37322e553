name,figure,value
lmon,bench_port_gbps,240.072
lmon,cell_area_um2,7028.32
lmon,core_area_um2,61259.3
lmon,die_area_um2,62529
lmon,excepted_endpoints,536
lmon,exceptions,20
lmon,hold_slack_ns,0.008742
lmon,max_delays_ns,1.5
lmon,period_ns,1
lmon,power_mw,197.145
lmon,setup_slack_ns,0.037451
lmon,synth_cells,29425
lmon,timed_endpoints,35232
lmon,wire_length_um,519989
lmon_port,bench_port_gbps,240.072
lmon_port,cell_area_um2,4772.5
lmon_port,core_area_um2,6669.24
lmon_port,die_area_um2,7032.34
lmon_port,excepted_endpoints,2208
lmon_port,exceptions,15
lmon_port,hold_slack_ns,0.00518
lmon_port,max_delays_ns,1.1
lmon_port,period_ns,1
lmon_port,power_mw,13.5635
lmon_port,setup_slack_ns,0.02841
lmon_port,synth_cells,20889
lmon_port,timed_endpoints,31576
lmon_port,wire_length_um,187439
