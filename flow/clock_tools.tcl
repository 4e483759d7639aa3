# fcs clock tree helpers

# Tree cells and margins
set root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx12f_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 12.0
set first_delay_guess 24.0
set hold_margin 15
set clone_size 24

# Top-level gates, the ICGs under the clock control unit
proc top_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *clock_ctrl* [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Insert a buffer and return it
# insert_buffer appends a number to the names that it is given.
proc add_buffer {args} {
  set cell [insert_buffer {*}$args]
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clean_name {name} {
  return [regsub -all {[^A-Za-z0-9]+} $name _]
}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

# Clock sinks below a net, through repeaters and leaf gates
proc branch_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $name])} {
        lappend sinks $iterm
      } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [late_arrival $iterm]
    if {$arrival ne "" && abs($arrival) < 1e20} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

proc pins_centre {block iterms} {
  set dbu [$block getDbUnitsPerMicron]
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$xs / $count / $dbu}] [expr {$ys / $count / $dbu}]]
}

proc location_um {block inst} {
  set dbu [$block getDbUnitsPerMicron]
  set location [$inst getLocation]
  return [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}

# Branch roots: each gate's output
proc branch_roots {block gates} {
  set roots [dict create]
  foreach gate $gates {
    dict set roots [$gate getName] [[$gate findITerm GCLK] getNet]
  }
  return $roots
}

proc report_branches {block gates} {
  set all {}
  dict for {name net} [branch_roots $block $gates] {
    set sinks [branch_sinks $net]
    set arrivals {}
    set latest ""
    foreach iterm $sinks {
      set arrival [late_arrival $iterm]
      if {$arrival ne "" && abs($arrival) < 1e20} {
        lappend arrivals $arrival
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
          set latest [list $arrival [pin_name $iterm]]
        }
      }
    }
    if {[llength $arrivals] == 0} {
      puts "\[fcs\] branch $name: no timed sink"
      continue
    }
    lappend all {*}$arrivals
    puts [format "\[fcs\] branch %-40s %5d sinks, late arrival %.1f to %.1f, mean %.1f ps" $name \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    puts "\[fcs\]   latest sink [lindex $latest 1]"
  }
  puts [format "\[fcs\] all branches: %d sinks, late arrival %.1f to %.1f ps, spread %.1f ps" [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Delay buffers after each gate up to the latest branch
# The target is the latest branch as measured before any buffer goes in. Each
# round measures the branches again, and a branch's delay per buffer is taken
# from its own last round, since it depends on the load that the chain drives.
proc branch_means {block gates} {
  set means [dict create]
  dict for {name net} [branch_roots $block $gates] {
    set mean [mean_arrival [branch_sinks $net]]
    if {$mean ne ""} {
      dict set means $name $mean
    }
  }
  return $means
}

proc balance_branches {block gates rounds} {
  global delay_buffer balance_tolerance first_delay_guess
  set means [branch_means $block $gates]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "\[fcs\] branch balance: target %.1f ps, earliest branch %.1f ps" $target \
    [tcl::mathfunc::min {*}[dict values $means]]]
  set steps [dict create]
  set added [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set counts [dict create]
    dict for {name mean} $means {
      set short [expr {$target - $mean}]
      set step $first_delay_guess
      if {[dict exists $steps $name]} {
        set step [dict get $steps $name]
      }
      set count [expr {int(floor($short / $step + 0.3))}]
      if {$short < $balance_tolerance || $count < 1} {
        continue
      }
      set root [dict get [branch_roots $block $gates] $name]
      set driver ""
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set where [location_um $block $driver]
      for {set index 0} {$index < $count} {incr index} {
        dict incr added $name
        set label [clean_name $name]_delay_[dict get $added $name]
        add_buffer -net [$root getName] -buffer_cell $delay_buffer -location $where \
          -buffer_name $label -net_name ${label}_net
        set root [dict get [branch_roots $block $gates] $name]
      }
      dict set counts $name $count
      puts [format "\[fcs\] round %d: %s %.1f ps short, %d delay buffers at %.1f ps" $round $name $short \
        $count $step]
    }
    if {[dict size $counts] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set before $means
    set means [branch_means $block $gates]
    dict for {name count} $counts {
      set gain [expr {([dict get $means $name] - [dict get $before $name]) / $count}]
      if {$gain > 2.0} {
        dict set steps $name $gain
      }
    }
  }
}

# Delay buffers in front of each SRAM up to the registers' mean
proc balance_macros {block rounds} {
  global delay_buffer balance_tolerance first_delay_guess
  set registers {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set target [expr {$total / [llength $registers]}]
  puts [format "\[fcs\] SRAM balance: registers' mean %.1f ps" $target]
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [$inst findITerm clk]
      set short [expr {$target - [late_arrival $pin]}]
      set count [expr {int(floor($short / $first_delay_guess + 0.3))}]
      if {$short < $balance_tolerance || $count < 1} {
        continue
      }
      set box [$pin getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set where [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      for {set index 0} {$index < $count} {incr index} {
        set label [clean_name [$inst getName]]_clock_delay_${round}_$index
        add_buffer -net [[$pin getNet] getName] -load_pins [get_pins [$inst getName]/clk] \
          -buffer_cell $delay_buffer -location $where -buffer_name $label -net_name ${label}_out
      }
      incr inserted $count
      puts [format "\[fcs\] round %d: %s %.1f ps before the registers' mean, %d delay buffers" $round \
        [$inst getName] $short $count]
    }
    if {$inserted == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Keep register clock pins off the trunk
# The trunk runs from clk through repeaters to the top-level gates. The router
# gives the clock layers only to clock nets without register clock pins, so a
# register or SRAM that the tree builder hung on a trunk net moves behind a
# buffer of its own.
# Trunk nets, from clk through repeaters to the top-level gates' clock pins
proc trunk_nets {block gates} {
  set parent [dict create]
  set port_net [[$block findBTerm clk] getNet]
  set queue [list $port_net]
  dict set parent [$port_net getName] ""
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_repeater [[$iterm getInst] getMaster]]} {
        continue
      }
      set out [output_net [$iterm getInst]]
      if {$out ne "NULL" && ![dict exists $parent [$out getName]]} {
        dict set parent [$out getName] [$net getName]
        lappend queue $out
      }
    }
  }
  set trunk [dict create]
  foreach gate $gates {
    set name [[[$gate findITerm CLK] getNet] getName]
    while {$name ne ""} {
      dict set trunk $name 1
      set name [dict get $parent $name]
    }
  }
  return [dict keys $trunk]
}

proc separate_trunk {block gates} {
  global root_buffer
  set trunk [trunk_nets $block $gates]
  set moved 0
  foreach name $trunk {
    set net [$block findNet $name]
    set loads {}
    set iterms {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend loads [get_pins [pin_name $iterm]]
        lappend iterms $iterm
      }
    }
    if {[llength $loads] > 0} {
      add_buffer -net $name -load_pins $loads -buffer_cell $root_buffer -location [pins_centre $block $iterms] \
        -buffer_name trunk_split -net_name trunk_split_net
      incr moved [llength $loads]
    }
  }
  puts "\[fcs\] trunk: [llength $trunk] nets, $moved register clock pins moved behind their own buffers"
}

# Ungated subtrees: loads on the trunk that lead to no top-level gate
proc ungated_roots {block gates} {
  set trunk [trunk_nets $block $gates]
  set roots {}
  foreach name $trunk {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $gates $inst] >= 0} {
        continue
      }
      set out [output_net $inst]
      # Skip the tree builder's dummy loads, which drive nothing
      if {$out eq "NULL" || [lsearch -exact $trunk [$out getName]] >= 0} {
        continue
      }
      lappend roots $iterm
    }
  }
  return $roots
}

proc ungated_sinks {block gates} {
  set sinks {}
  foreach iterm [ungated_roots $block $gates] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend sinks $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend sinks {*}[branch_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks {*}[branch_sinks [output_net $inst]]
    }
  }
  return $sinks
}

# Delay the ungated registers up to the gated branches
# Each ungated subtree root on the trunk gets one chain of delay buffers in
# front of it, placed beside the trunk net's driver.
proc balance_ungated {block gates rounds} {
  global delay_buffer balance_tolerance first_delay_guess
  set means [branch_means $block $gates]
  set target [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
  set step $first_delay_guess
  for {set round 1} {$round <= $rounds} {incr round} {
    set mean [mean_arrival [ungated_sinks $block $gates]]
    set short [expr {$target - $mean}]
    set count [expr {int(floor($short / $step + 0.3))}]
    puts [format "\[fcs\] round %d: ungated registers %.1f ps before the gated mean %.1f ps, %d delay buffers" \
      $round $short $target [expr {max($count, 0)}]]
    if {$short < $balance_tolerance || $count < 1} {
      break
    }
    set index 0
    foreach root [ungated_roots $block $gates] {
      incr index
      set net [$root getNet]
      set where [location_um $block [$root getInst]]
      set pin [get_pins [pin_name $root]]
      for {set link 0} {$link < $count} {incr link} {
        set label ungated_delay_${round}_${index}_$link
        set buffer [add_buffer -net [$net getName] -load_pins $pin -buffer_cell $delay_buffer -location $where \
          -buffer_name $label -net_name ${label}_net]
        set net [output_net $buffer]
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set after [mean_arrival [ungated_sinks $block $gates]]
    set gain [expr {($after - $mean) / $count}]
    if {$gain > 2.0} {
      set step $gain
    }
  }
}

# Split the sinks of a leaf gate into groups by halving along the wider side
proc split_sinks {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

# Clone the large leaf gates
# A leaf gate samples its enable at its own clock pin, ahead of its registers
# by the depth of the tree below it. A gate that clocks registers spread over
# half the die has a deep tree and lost up to 180 ps on its enable check, so
# each gate of more than clone_size registers gets one clone for each group
# of nearby registers.
proc clone_gates {block top size} {
  set clones 0
  set split 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]] || [lsearch -exact $top $gate] >= 0} {
      continue
    }
    set out [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $size} {
      continue
    }
    set groups [split_sinks $sinks $size]
    incr split
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name [clean_name [$gate getName]]_clone_$index
      set clone [odb::dbInst_create $block $master $name]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$clone findITerm $pin] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      set xs 0
      set ys 0
      foreach iterm $group {
        set box [$iterm getBBox]
        incr xs [$box xMin]
        incr ys [$box yMin]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  puts "\[fcs\] split $split leaf gates of more than $size registers, $clones clones"
}

# Trunk repeaters apart from their drivers
# The global router gives trunk nets the clock range M6-M7, but route7 left
# trunk wires on M1 to M5 wherever a repeater on a trunk net sat within a few
# um of its driver: the tree builder's level-balancing delay chains, each
# buffer 2 to 3 um from the last, which the detailed router joined beside the
# cells on M1 to M3; and the ungated branch's first delay buffer 2 um from
# clkbuf_leaf_0_clk, with which the global router routed that whole net on M2
# to M5 (moved 12 um away in a trial on grt7's database, the net got M6-M7
# guides). Walking down from clk, each repeater on a trunk net that is nearer
# its driver than spread_um moves to spread_um from it along x, to the side
# nearer its own place, so that a chain zigzags between two columns. A side
# within edge_um of the core's west or east edge is taken only if the other
# is off the core: the first trial moved that ungated buffer to 9 um from the
# west edge, where the pins' M4/M6 escapes crowd the upper layers, and both
# routers joined it to its driver on M2 to M4 again (route8).
proc spread_trunk {block gates spread_um {edge_um 20.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set spread [expr {int(round($spread_um * $dbu))}]
  set edge [expr {int(round($edge_um * $dbu))}]
  set core [$block getCoreArea]
  set trunk [trunk_nets $block $gates]
  set port_net [[$block findBTerm clk] getNet]
  set queue [list $port_net]
  set moved 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set out [output_net $inst]
      # The tree builder's dummy loads drive nothing and stay put
      if {![is_repeater [$inst getMaster]] || $out eq "NULL"} {
        continue
      }
      if {$driver ne "NULL"} {
        lassign [$driver getLocation] driver_x driver_y
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) < $spread} {
          set width [[$inst getMaster] getWidth]
          set options {}
          foreach candidate [list [expr {$driver_x + $spread}] [expr {$driver_x - $spread}]] {
            if {$candidate >= [$core xMin] && $candidate + $width <= [$core xMax]} {
              set cost [expr {abs($candidate - $x)}]
              if {$candidate < [$core xMin] + $edge || $candidate + $width > [$core xMax] - $edge} {
                incr cost [expr {[$core dx]}]
              }
              lappend options [list $cost $candidate]
            }
          }
          if {[llength $options] > 0} {
            set new_x [lindex [lsort -integer -index 0 $options] 0 1]
            $inst setLocation $new_x $y
            $inst setPlacementStatus PLACED
            incr moved
          }
        }
      }
      if {[lsearch -exact $trunk [$out getName]] >= 0} {
        lappend queue $out
      }
    }
  }
  puts "\[fcs\] trunk: $moved repeaters moved $spread_um um from their drivers"
  return $moved
}

# Trunk guides onto M6/M7
# The global router does not hold the trunk's clock range in every case: on
# grt7's database clknet_leaf_0_clk ran on M2 to M5 and got no M6/M7 guide,
# and in a trial with the trunk repeaters spread it ran on M4/M5 in the very
# shape that the unspread route had laid on M6/M7. Each trunk guide on M2 to
# M5 that is longer than one gcell, or lies farther than reach_um from every
# pin of its net, moves to the trunk layer of its direction (M6 or M7); each
# pin's via-stack gcell gets a guide on every layer from M2 to M7, so the
# stacks meet the moved guides. Returns the number of guides moved.
proc trunk_guide_is_route {guide pins reach} {
  set box [$guide getBox]
  set level [[$guide getLayer] getRoutingLevel]
  if {$level >= 6 || $level < 2} {
    return 0
  }
  if {max([$box dx], [$box dy]) > min([$box dx], [$box dy]) * 3 / 2} {
    return 1
  }
  foreach pin $pins {
    if {[$box xMin] <= [$pin xMax] + $reach && [$box xMax] >= [$pin xMin] - $reach &&
        [$box yMin] <= [$pin yMax] + $reach && [$box yMax] >= [$pin yMin] - $reach} {
      return 0
    }
  }
  return 1
}

proc net_pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pins [$bpin getBBox]
    }
  }
  return $pins
}

proc trunk_guides_up {block gates reach_um} {
  set tech [[ord::get_db] getTech]
  set reach [expr {int(round($reach_um * [$block getDbUnitsPerMicron]))}]
  set top [dict create]
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    dict set top [$layer getDirection] $layer
  }
  set levels {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    lappend levels [$tech findLayer $name]
  }
  set moved 0
  set nets 0
  foreach name [trunk_nets $block $gates] {
    set net [$block findNet $name]
    set pins [net_pin_boxes $net]
    set entries {}
    set stacks {}
    set drop 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[trunk_guide_is_route $guide $pins $reach]} {
        set up [dict get $top [$layer getDirection]]
        lappend entries [list $up $rect $up]
        incr drop
      } else {
        lappend entries [list $layer $rect [$guide getViaLayer]]
        if {[$layer getRoutingLevel] < 6 && [$layer getRoutingLevel] >= 1} {
          lappend stacks $rect
        }
      }
    }
    if {$drop == 0} {
      continue
    }
    foreach rect [lsort -unique $stacks] {
      for {set index 0} {$index < [llength $levels]} {incr index} {
        set layer [lindex $levels $index]
        set via [lindex $levels [expr {min($index + 1, [llength $levels] - 1)}]]
        lappend entries [list $layer $rect $via]
      }
    }
    $net clearGuides
    set made [dict create]
    foreach entry $entries {
      lassign $entry layer rect via
      set key "[$layer getName] $rect"
      if {[dict exists $made $key]} {
        continue
      }
      dict set made $key 1
      set box [odb::Rect]
      $box init {*}$rect
      odb::dbGuide_create $net $layer $via $box 0
    }
    incr moved $drop
    incr nets
  }
  puts "\[fcs\] trunk guides: $moved guides on M2 to M5 moved to M6/M7 on $nets nets"
  return $moved
}

# Trunk guides off M6/M7
# Counts the trunk guides on M2 to M5 that trunk_guides_up would move: those
# are wires that the detailed router would lay off the trunk layers.
proc report_trunk_guides {block gates reach_um} {
  set reach [expr {int(round($reach_um * [$block getDbUnitsPerMicron]))}]
  set total 0
  set nets 0
  foreach name [trunk_nets $block $gates] {
    set net [$block findNet $name]
    set pins [net_pin_boxes $net]
    set stray 0
    foreach guide [$net getGuides] {
      if {[trunk_guide_is_route $guide $pins $reach]} {
        incr stray
      }
    }
    if {$stray > 0} {
      puts "\[fcs\] trunk guides: $name has $stray route guides on M2 to M5"
      incr total $stray
      incr nets
    }
  }
  puts "\[fcs\] trunk guides: $total route guides on M2 to M5, on $nets nets"
  return $total
}
