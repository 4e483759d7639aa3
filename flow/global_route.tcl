# fcs global route

set input_db 4_1_skew.odb
# The tree is built, so the SDC propagates the clocks
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/route_settings.tcl
set reports $build/reports
file mkdir $reports

# Route
# Congestion is allowed through so that the map and the report are written;
# the overflow is judged from the report before detailed routing.
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -verbose \
  -allow_congestion
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max -scene ss]
set hold_wns [expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}]
puts "\[fcs\] global route: setup wns ss [format %.1f $setup_wns] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps,\
  hold wns ss [format %.1f [sta::worst_slack -min -scene ss]] ps, ff [format %.1f [sta::worst_slack -min -scene ff]] ps"

# Incremental repair is left out here. After repair_timing had mended setup
# (-54.5 to +0.03 ps), global_route -end_incremental stopped with GRT-0228
# (edge usage 65535 against a limit of 3300), which lost the whole stage.
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 > $reports/grt_endpoints.txt
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 > $reports/grt_paths.txt
write_db $build/5_1_grt.odb
