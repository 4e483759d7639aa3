# fcs setup ECO by threshold-voltage swap on the routed layout

# The repair in the ECO stage times its changes on estimated wires, and on
# route7 it found no setup violation where the extracted routes showed three
# endpoints of one counter up to 8.8 ps short. This stage times the extracted
# routes, and on each path that misses, or lies within the margin, swaps the
# data cells for their SLVT twins. A twin has the same footprint and pin
# shapes, so no wire changes and the extraction stays valid.

set input_db 5_2_clock.odb
# The routed wires, extracted in a session of their own, read before the SDC
set input_spef 5_2_clock.spef
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

set margin 5.0
set max_rounds 10

proc hold_wns {} {
  return [expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}]
}
puts "\[fcs\] before the swap: setup wns ss [format %.1f [sta::worst_slack -max -scene ss]] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps, hold wns [format %.1f [hold_wns]] ps"

# The SLVT twin of a standard cell, or nothing for one that stays
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* $name]
      || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    return ""
  }
  if {[[$inst findITerm [[lindex [$master getMTerms] 0] getName]] getNet] eq "NULL"} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set swapped {}

# Slew: the driver of each net with a pin over its limit goes to SLVT
# The ECO stage's repair also judges slew on estimated wires; on route7 the
# extracted routes showed 14 pins over the limit where it found 2.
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
  return $pins
}
set slew_pins [slew_violators]
puts "\[fcs\] [llength $slew_pins] pins over the slew limit, [sta::max_slew_violation_count] by count"
if {[llength $slew_pins] != [sta::max_slew_violation_count]} {
  error "read [llength $slew_pins] slew violators from the report, the count says [sta::max_slew_violation_count]"
}
set slew_swaps 0
foreach pin_name $slew_pins {
  set net [[get_pins $pin_name] net]
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match ICG* [$master getName]]
        || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      lappend swapped [list [$inst getName] [$master getName] [$twin getName]]
      $inst swapMaster $twin
      incr slew_swaps
    }
  }
}
report_check_types -max_slew -violators
puts "\[fcs\] slew: $slew_swaps drivers to SLVT, [sta::max_slew_violation_count] pins over the limit remain,\
  setup wns ss [format %.1f [sta::worst_slack -max -scene ss]] ps, hold wns [format %.1f [hold_wns]] ps"

# Setup: the data cells of each path within the margin go to SLVT
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $ends] == 0} {
    puts "\[fcs\] round $round: no setup path within $margin ps"
    break
  }
  set round_swaps {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst]} {
        continue
      }
      if {$inst eq "NULL" || $inst eq "" || [dict exists $round_swaps [$inst getName]] || [on_clock_net $inst]} {
        continue
      }
      set twin [slvt_twin $inst]
      if {$twin ne ""} {
        dict set round_swaps [$inst getName] [list $inst [[$inst getMaster] getName] $twin]
      }
    }
  }
  if {[dict size $round_swaps] == 0} {
    puts "\[fcs\] round $round: [llength $ends] paths within $margin ps, no cell left to swap"
    break
  }
  dict for {name entry} $round_swaps {
    lassign $entry inst old twin
    $inst swapMaster $twin
    lappend swapped [list $name $old [$twin getName]]
  }
  puts "\[fcs\] round $round: [llength $ends] paths within $margin ps, [dict size $round_swaps] cells to SLVT,\
    setup wns ss [format %.1f [sta::worst_slack -max -scene ss]] ps, hold wns [format %.1f [hold_wns]] ps"
}

# Faster cells can cost hold on paths that share them
if {[hold_wns] < 0} {
  puts "\[fcs\] hold misses after the swaps: wns [format %.1f [hold_wns]] ps"
}

set report [open $reports/eco_vt_swaps.txt w]
puts $report "# generated by flow/eco_vt.tcl: cells swapped to SLVT, name old new"
foreach entry $swapped {
  puts $report [join $entry " "]
}
close $report
puts "\[fcs\] after the swap: [llength $swapped] cells swapped, setup wns ss [format %.1f [sta::worst_slack -max -scene ss]] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps, hold wns ss [format %.1f [sta::worst_slack -min -scene ss]] ps,\
  ff [format %.1f [sta::worst_slack -min -scene ff]] ps"
write_db $build/5_3_vt.odb
