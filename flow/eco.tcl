# fcs timing ECO on the routed layout

set input_db 5_3_vt.odb
set input_spef 5_2_clock.spef
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/clock_tools.tcl
source $flow_dir/trunk.tcl
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Time the routed wires
# The threshold-voltage swap changes no wire, so the routed layout's SPEF
# holds; load.tcl reads it before the SDC. It is extracted in a session of its
# own: extraction drops the router's patches from the database in memory, and
# route7's ECO, which extracted in its own session, left its router over two
# million violations.
set setup_wns [sta::worst_slack -max -scene ss]
set hold_wns [expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}]
puts "\[fcs\] before the ECO: setup wns ss [format %.1f $setup_wns] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps,\
  hold wns ss [format %.1f [sta::worst_slack -min -scene ss]] ps, ff [format %.1f [sta::worst_slack -min -scene ff]] ps"
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 > $reports/eco_before_endpoints.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 > $reports/eco_before_hold_endpoints.txt

# Slew is judged with a margin below the kit's limit
# Every pin of the SS Liberty has a max_transition of 320 ps, sign-off's
# limit. Release 1.4's build left two pins 0.3 ps over it: the swap stage
# took their driver to SLVT (354 to 320.3 ps), and the repair below, which
# times estimated wires, saw nothing to repair. Here the limit is tightened
# by the margin on the extracted routes, and the driver of each net with a
# pin over it is resized first.
set slew_limit_ps 320
set slew_margin_ps 10
set_max_transition [expr {$slew_limit_ps - $slew_margin_ps}] [current_design]
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "read [llength $pins] slew violators from the report, the count says [sta::max_slew_violation_count]"
  }
  return $pins
}
set slew_pins [slew_violators]
set slew_violations [llength $slew_pins]
set cap_violations [sta::max_capacitance_violation_count]
puts "\[fcs\] before the ECO: $slew_violations pins over [expr {$slew_limit_ps - $slew_margin_ps}] ps slew\
  and $cap_violations capacitance violations"

# A layout that meets timing passes through unchanged
# Hold is judged with a margin too
# Sign-off read the worst FF hold 2.4 and 3.1 ps below this session's figure
# on release 1.4's builds 1 and 2 (both at the input path ftl_data[126] to
# u_intake.skid_data[94]); build 2 missed by 0.3 ps where this session read
# +2.8 ps. Endpoints within the margin are repaired to it.
set eco_hold_margin 8
if {$setup_wns >= 0 && $hold_wns >= $eco_hold_margin && $slew_violations == 0 && $cap_violations == 0} {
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

# Slew: resize the driver of each net with a pin over the margin
# The larger cells of the driver's family and threshold voltage are tried in
# order of drive, on the extracted routes, until no pin of the net is over.
# Clock nets, clock gates, ports and macros are left to the tree stages.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN*}
proc drive_strength {name} {
  if {![regexp {^(.*)x(\d*)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $name -> family whole fraction fast vt]} {
    return {}
  }
  if {$whole eq ""} {
    set whole 0
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  if {$fast ne ""} {
    set drive [expr {$drive + 0.01}]
  }
  return [list "${family}_$vt" $drive]
}
proc signal_terms {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set excluded 0
    foreach pattern $dont_use_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    set key [drive_strength $name]
    if {$excluded || $key eq ""} {
      continue
    }
    dict lappend families [lindex $key 0] [list [lindex $key 1] $master]
  }
}
set resize_report [open $reports/eco_resized.txt w]
puts $resize_report "# generated by flow/eco.tcl: drivers resized for pins over [expr {$slew_limit_ps - $slew_margin_ps}] ps\
  slew on the extracted routes, driver old new worst_before_ps worst_after_ps"
proc net_worst_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set resized 0
set unresolved {}
set done_nets {}
foreach pin_name $slew_pins {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set net_name [get_full_name $net]
  if {$net_name in $done_nets} {
    continue
  }
  lappend done_nets $net_name
  set db_net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
    lappend unresolved "$net_name (no cell driver, or a clock net)"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set key [drive_strength [$master getName]]
  if {[$master isBlock] || [string match ICG* [$master getName]] || $key eq ""} {
    lappend unresolved "$net_name (driver [$master getName])"
    continue
  }
  set worst_before [net_worst_slew $net]
  set terms [signal_terms $master]
  set original $master
  set fixed 0
  foreach candidate [lsort -real -index 0 [dict get $families [lindex $key 0]]] {
    lassign $candidate drive larger
    if {$drive <= [lindex $key 1] || [signal_terms $larger] ne $terms} {
      continue
    }
    $inst swapMaster $larger
    if {[net_worst_slew $net] <= $slew_limit_ps - $slew_margin_ps} {
      set fixed 1
      break
    }
  }
  if {!$fixed} {
    $inst swapMaster $original
    lappend unresolved "$net_name (no larger [lindex $key 0] cell brings it under the margin)"
    continue
  }
  puts $resize_report [format "%s %s %s %.1f %.1f" [$inst getName] [$original getName] [[$inst getMaster] getName] \
    $worst_before [net_worst_slew $net]]
  incr resized
}
close $resize_report
puts "\[fcs\] slew: $resized drivers resized on the extracted routes, [sta::max_slew_violation_count] pins over the margin\
  remain[expr {[llength $unresolved] ? ": [join $unresolved {, }]" : ""}]"

# What the resizing left goes to the repair, which times estimated wires
if {[sta::max_slew_violation_count] > 0 || $cap_violations > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
set setup_wns [sta::worst_slack -max -scene ss]
set hold_wns [expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}]
puts "\[fcs\] after the slew repair: setup wns ss [format %.1f $setup_wns] ps, hold wns [format %.1f $hold_wns] ps"
if {$setup_wns < 0} {
  repair_timing -setup -repair_tns 100 -max_passes 200
}
if {$hold_wns < 0} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
} elseif {$hold_wns < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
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

# Route with the trunk held
detailed_route_held $block [trunk_nets $block [top_gates $block]] $reports/eco_drc.rpt
global_connect
write_db $build/5_4_eco.odb
