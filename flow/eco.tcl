# fcs timing ECO on the routed layout

set input_db 5_3_vt.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/route_settings.tcl
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Time the routed wires
# The threshold-voltage swap changes no wire, so the routed layout's SPEF
# holds. It is extracted in a session of its own: extraction drops the
# router's patches from the database in memory, and route7's ECO, which
# extracted in its own session, left its router over two million violations.
read_spef -corner ss $build/5_2_clock.spef
read_spef -corner ff $build/5_2_clock.spef
set setup_wns [sta::worst_slack -max -scene ss]
set hold_wns [expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}]
puts "\[fcs\] before the ECO: setup wns ss [format %.1f $setup_wns] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps,\
  hold wns ss [format %.1f [sta::worst_slack -min -scene ss]] ps, ff [format %.1f [sta::worst_slack -min -scene ff]] ps"
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 > $reports/eco_before_endpoints.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 > $reports/eco_before_hold_endpoints.txt

set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "\[fcs\] before the ECO: $slew_violations slew and $cap_violations capacitance violations"

# A layout that meets timing passes through unchanged
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_violations == 0 && $cap_violations == 0} {
  puts "\[fcs\] no violation, the routed layout passes through unchanged"
  write_db $build/5_4_eco.odb
  exit
}

# Hold the unchanged cells in place
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set placed [$inst getName] 1
  }
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [llength [$net getITerms]]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair what fails
# Incremental global routing keeps the guides of the untouched nets.
# Only what fails is repaired: with hold met, a margin repair on route7 put
# in 217 hold buffers that the layout did not need.
global_route -start_incremental
if {$slew_violations > 0 || $cap_violations > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$setup_wns < 0} {
  repair_timing -setup -repair_tns 100 -max_passes 200
}
if {$hold_wns < 0} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
}

# Let only new and resized cells move
# The repair can remove buffers too, so the cells are looked up by name.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [[$inst getMaster] getName] ne [lindex [dict get $cells $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Strip the wires of every net whose pins changed or moved
# A net changes with its pin count, or with a cell on it that is new, resized
# or moved. The router then rebuilds those nets from new guides and keeps the
# rest.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set moved [$net getName] 1
      }
    }
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]
      || [dict exists $moved $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "\[fcs\] $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_thread_count 8
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, when a new or moved cell beside it takes the pin's access points
# (the release run's ECO, at the end of its second iteration). That net's
# wires are stripped as well and the route runs again, up to three times.
# The error's text names the pin only in the log, so the router's output is
# kept as it is printed.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "$message (no instance for $pin_name)"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "$message (no net on $pin_name)"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "\[fcs\] DRT-1231 on $pin_name: wires of [$net getName] stripped, route attempt [expr {$attempt + 1}]"
}
global_connect
write_db $build/5_4_eco.odb
