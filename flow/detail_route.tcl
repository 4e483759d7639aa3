# fcs detailed route

set input_db 5_1_grt.odb
# The tree is built, so the SDC propagates the clocks
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/route_settings.tcl
set reports $build/reports
file mkdir $reports

# Route on the pinned thread count
set_thread_count $::env(FCS_THREADS)
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(FCS_ROUTE_ITERATIONS) -verbose 1
write_db $build/5_2_route.odb
