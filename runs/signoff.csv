name,figure,value
fcs,bench_cycles_per_read,1.25
fcs,bench_idle_read_latency_cycles,5
fcs,bench_idle_window_end_ns,4626.4
fcs,bench_idle_window_start_ns,3450.4
fcs,bench_workload_window_end_ns,5800
fcs,bench_workload_window_start_ns,1285.4
fcs,cell_area_um2,10417.2
fcs,core_area_um2,31249
fcs,die_area_um2,32805
fcs,excepted_endpoints,754
fcs,exceptions,15
fcs,hold_slack_ns,0.008735
fcs,max_delays_ns,1.176
fcs,period_ns,1.176
fcs,power_mw,58.0364
fcs,setup_slack_ns,0.011858
fcs,synth_cells,68688
fcs,timed_endpoints,41000
fcs,wire_length_um,544248
