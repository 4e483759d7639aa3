name,figure,value
fcs,bench_cycles_per_read,1.25
fcs,bench_idle_read_latency_cycles,5
fcs,bench_idle_window_end_ns,4626.4
fcs,bench_idle_window_start_ns,3450.4
fcs,bench_workload_window_end_ns,5800
fcs,bench_workload_window_start_ns,1285.4
fcs,cell_area_um2,10908.4
fcs,core_area_um2,31249
fcs,die_area_um2,32805
fcs,excepted_endpoints,762
fcs,exceptions,15
fcs,hold_slack_ns,0.008596
fcs,max_delays_ns,1.176
fcs,period_ns,1.176
fcs,power_mw,59.1598
fcs,setup_slack_ns,0.022288
fcs,synth_cells,69951
fcs,timed_endpoints,41994
fcs,wire_length_um,560923
