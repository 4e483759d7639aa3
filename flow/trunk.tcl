# fcs trunk wiring held around the detailed router

# The detailed router rips up and reroutes any regular net, the trunk too,
# and every build up to release 1.5 had trunk pieces on M4 or M5 after it.
# It never changes special wiring, so the trunk's routed shapes are copied
# into the special wires of a net of their own while the router runs, and the
# trunk nets are hidden from it. Special wires on the trunk nets themselves
# crashed the router as it wrote its access points back (signal 11 in
# dbITerm::setAccessPoint).
# Static timing skips special nets, so release before timing anything. The
# router reads the guides of special nets too and stops on them (DRT-0218),
# so a held or hidden net's guides are kept aside, with their flags, and made
# again when it is released.

# Take a net's guides off, returning them
proc stash_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  return $guides
}

# Make the guides again, in their first order
proc restore_guides {net guides} {
  foreach guide [lreverse $guides] {
    lassign $guide layer via x0 y0 x1 y1 congested to_term jumper
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set made [odb::dbGuide_create $net $layer $via $box $congested]
    $made setIsConnectedToTerm $to_term
    $made setIsJumper $jumper
  }
}

# Copy the trunk's wiring into the special wires of a net of its own
proc hold_trunk {block names} {
  set ::trunk_guides [dict create]
  set ::trunk_wires [dict create]
  set ::trunk_hold [odb::dbNet_create $block fcs_trunk_hold]
  $::trunk_hold setSpecial
  set special [odb::dbSWire_create $::trunk_hold ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set shapes 0
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk net $name is not routed"
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }

    # Hide the net itself, as the trunk route hides the others
    dict set ::trunk_guides $name [stash_guides $net]
    dict set ::trunk_wires $name $wire
    $wire detach
    $net setSpecial
  }
  puts "\[fcs\] trunk held: $shapes shapes of [llength $names] nets"
}

# Drop the copy and give the nets their wiring back
proc release_trunk {block names} {
  odb::dbNet_destroy $::trunk_hold
  foreach name $names {
    set net [$block findNet $name]
    $net clearSpecial
    [dict get $::trunk_wires $name] attach $net
    restore_guides $net [dict get $::trunk_guides $name]
  }
  puts "\[fcs\] trunk released: [llength $names] nets"
}

# Hide every other signal net from the router
proc hide_signal_nets {block keep} {
  set hidden {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $keep [$net getName]]} {
      continue
    }
    set guides [stash_guides $net]
    $net setSpecial
    lappend hidden [list $net $guides]
  }
  return $hidden
}

proc show_signal_nets {hidden} {
  foreach entry $hidden {
    lassign $entry net guides
    $net clearSpecial
    restore_guides $net $guides
  }
}

# Route with the trunk held
# The router can stop with DRT-1231 on a pin of a net that was not stripped,
# when a new or moved cell beside it takes the pin's access points (seen in
# a release run's ECO, at the end of its second iteration). That net's wires are
# stripped as well and the route runs again, up to three times. The error's
# text names the pin only in the log, so the router's output is kept.
proc detailed_route_held {block trunk drc} {
  hold_trunk $block $trunk
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      release_trunk $block $trunk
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
  release_trunk $block $trunk
  return $attempt
}
