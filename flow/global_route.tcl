# fcs global route

set input_db 4_1_skew.odb
# The tree is built, so the SDC propagates the clocks
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/clock_tools.tcl
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set gates [top_gates $block]


# Take the tree's non-default rules off
# The tree builder gives 1,856 clock nets one of several hundred double-spacing
# rules. The detailed router's first iteration took 62 minutes on 12 threads
# with them (route5) and about a third of that without them on the same
# global routes (router preview ndr1), so the clock nets route to the default
# rule. The clock's layer range stays.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "\[fcs\] non-default rule taken off $ndr_nets nets"

# Route
# Congestion is allowed through so that the map and the report are written;
# the overflow is judged from the report before detailed routing.
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -verbose \
  -allow_congestion
estimate_parasitics -global_routing
report_trunk_guides $block $gates $trunk_guide_reach
trunk_guides_up $block $gates $trunk_guide_reach
set setup_wns [sta::worst_slack -max -scene ss]
set hold_wns [expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}]
puts "\[fcs\] global route: setup wns ss [format %.1f $setup_wns] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps,\
  hold wns ss [format %.1f [sta::worst_slack -min -scene ss]] ps, ff [format %.1f [sta::worst_slack -min -scene ff]] ps"

# Repair on global routes, then route again
# Incremental routing after repair stopped with GRT-0228 (edge usage 65535
# against a limit of 3300) in grt1, so each round routes the whole block
# again instead. One round took a trial from -74.1 to -23.0 ps.

# Keep the best round
# A full reroute can put critical nets on longer routes, and grt6's second
# round lost 81 ps that way, so each round is written and the best one kept.
# The reports below describe the last round.
set best_wns $setup_wns
set best_db ""
# A round runs only while setup or hold misses at global route.
for {set round 1} {$round <= 2} {incr round} {
  set round_hold [expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}]
  if {[sta::worst_slack -max -scene ss] >= 0 && $round_hold >= 0 && $best_db ne ""} {
    puts "\[fcs\] setup and hold met, no repair round $round"
    break
  }
  # Mend slew on the routed lengths first, with margin for the extracted
  # wires; route4 left 21 pins over the slew limit at SS.
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -repair_tns 100 -max_passes 500
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  detailed_placement
  global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion_$round.rpt \
    -allow_congestion
  estimate_parasitics -global_routing
  # Trunk guides onto M6/M7 (see trunk_guides_up)
  report_trunk_guides $block $gates $trunk_guide_reach
  trunk_guides_up $block $gates $trunk_guide_reach
  puts "\[fcs\] repair round $round: setup wns ss [format %.1f [sta::worst_slack -max -scene ss]] ps,\
    tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps,\
    hold wns ss [format %.1f [sta::worst_slack -min -scene ss]] ps, ff [format %.1f [sta::worst_slack -min -scene ff]] ps"
  set round_wns [sta::worst_slack -max -scene ss]
  if {$round_wns > $best_wns || $best_db eq ""} {
    set best_wns $round_wns
    set best_db $build/5_1_grt_round$round.odb
    write_db $best_db
  }
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 > $reports/grt_endpoints.txt
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 > $reports/grt_paths.txt
puts "\[fcs\] keeping [file tail $best_db], setup wns ss [format %.1f $best_wns] ps"
file copy -force $best_db $build/5_1_grt.odb
