# fcs leaf skew trim

set input_db 4_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/clock_tools.tcl
source $flow_dir/route_settings.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Buffer the scan enable
# Both modes hold scan_en by case analysis, so design repair had left its
# 9,949 scan flop loads on the port buffer alone. It is freed for this repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Trunk repeaters apart from their drivers (see spread_trunk), ahead of the
# trim, which then measures the latencies that they give
spread_trunk $block [top_gates $block] $trunk_spread $trunk_edge
detailed_placement

# Route globally for the clock wires' parasitics
# Placement estimates put the latest and earliest leaves in different places
# at 19 and at 51 ohm/um, so the leaves are measured on global routes. The
# delay buffers stand beside their drivers, so their short new nets can go
# without routes while the trim is measured.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# Delay the early leaves
# Branch balancing evens out the branch means, but inside a branch, and in
# the ungated subtrees on the trunk, leaf nets still spread over 90 ps (cts4).
# Each leaf net whose earliest register is more than the window before the
# latest register in clk gets a chain of delay buffers ahead of its driver,
# so the driver keeps its own slew at the registers.
set window 55.0
set step $first_delay_guess
for {set round 1} {$round <= 4} {incr round} {
  set leaves [dict create]
  set latest -1e30
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set arrival [late_arrival $iterm]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set floor [expr {$latest - $window}]
  set earliest [tcl::mathfunc::min {*}[concat {*}[dict values $leaves]]]
  puts [format "\[fcs\] round %d: %d leaf nets, late arrival %.1f to %.1f ps, spread %.1f ps" $round \
    [dict size $leaves] $earliest $latest [expr {$latest - $earliest}]]
  if {$earliest >= $floor - 2.0} {
    break
  }

  set chains 0
  set buffers 0
  set shorts {}
  dict for {name arrivals} $leaves {
    set short [expr {$floor - [tcl::mathfunc::min {*}$arrivals]}]
    if {$short <= 2.0} {
      continue
    }
    set count [expr {int(ceil($short / $step))}]
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "\[fcs\] leaf $name has no driving instance, left as it is"
      continue
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set input [$driver findITerm CLK]
    } elseif {[is_repeater $master]} {
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    } else {
      puts "\[fcs\] leaf $name is driven by [$master getName], left as it is"
      continue
    }
    set upstream [[$input getNet] getName]
    set where [location_um $block $driver]
    for {set link 0} {$link < $count} {incr link} {
      set label leaf_delay_${round}_${chains}_$link
      set buffer [add_buffer -net $upstream -load_pins [get_pins [pin_name $input]] -buffer_cell $delay_buffer \
        -location $where -buffer_name $label -net_name ${label}_net]
      set upstream [[output_net $buffer] getName]
    }
    dict set shorts $name [list $short $count]
    incr chains
    incr buffers $count
  }
  puts [format "\[fcs\] round %d: %d leaves below the floor of %.1f ps, %d delay buffers at %.1f ps each" \
    $round $chains $floor $buffers $step]
  if {$chains == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -global_routing

  # Take the delay per buffer from the leaves just moved
  set gains {}
  dict for {name entry} $shorts {
    lassign $entry short count
    set net [$block findNet $name]
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [late_arrival $iterm]
        if {$arrival ne "" && abs($arrival) < 1e20} {
          lappend arrivals $arrival
        }
      }
    }
    if {[llength $arrivals] > 0} {
      set moved [expr {[tcl::mathfunc::min {*}$arrivals] - ($floor - $short)}]
      lappend gains [expr {$moved / $count}]
    }
  }
  if {[llength $gains] > 0} {
    set gain [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    if {$gain > 2.0} {
      set step $gain
    }
  }
}
report_branches $block [top_gates $block]

# Repair setup at SS and hold at both corners
# The global routes are stale after the trim, so repair works on placement
# estimates as the tree stage did.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 500
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# Legalise
# No mirroring pass, for the tree stage's reason (flow/cts.tcl)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_branches $block [top_gates $block]
puts "\[fcs\] setup wns ss [format %.1f [sta::worst_slack -max -scene ss]] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps"
puts "\[fcs\] hold wns ss [format %.1f [sta::worst_slack -min -scene ss]] ps,\
  ff [format %.1f [sta::worst_slack -min -scene ff]] ps"
write_db $build/4_1_skew.odb
