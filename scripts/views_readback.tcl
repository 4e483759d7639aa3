# fcs timing views read back in OpenSTA

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/libs.tcl
set build $::env(FCS_BUILD)
set views $::env(FCS_VIEWS)
set readback $::env(FCS_READBACK)
set corner $::env(FCS_CORNER)
set side $::env(FCS_SIDE)
file mkdir $readback

proc fail {message} {
  puts "\[fcs\] readback $::side $::corner FAIL: $message"
  exit 1
}

# Ports of the netlist, from its module header
set ports {}
set netlist [open $views/fcs.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $netlist
if {![llength $ports]} {
  fail "no port declarations in fcs.v"
}
puts "\[fcs\] readback $side $corner: [llength $ports] port declarations in fcs.v"

# The block as its late and early Liberty views, in a top that only connects it
# The macros' views are read too, so that the SDC's macro derates name cells.
if {$side eq "model"} {
  read_liberty -max $views/fcs_$corner.lib
  read_liberty -min $views/fcs_${corner}_early.lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
  set wrapper $readback/fcs_top_$corner.v
  set top [open $wrapper w]
  puts $top "module fcs_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $top "  $direction $range $name;"
  }
  puts $top "  fcs u_fcs ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $wrapper
  link_design fcs_top
} elseif {$side eq "flat"} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/fcs.v
  link_design fcs
  read_spef $views/fcs_$corner.spef
  set annotation [with_output_to_variable report {report_parasitic_annotation -report_unannotated}]
  puts $report
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $report \
      -> unannotated listed partial partly_listed]} {
    fail "report_parasitic_annotation printed no driver counts"
  }

  # Drivers of nets without a load need no parasitics
  set loaded {}
  foreach name [split [string trim "$listed\n$partly_listed"] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      fail "report_parasitic_annotation names $name, which is neither a port nor a pin"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  puts "\[fcs\] readback flat $corner: $unannotated unannotated and $partial partially unannotated drivers,\
    [llength $loaded] of them with a load"
  if {[llength $loaded]} {
    fail "drivers with a load but no parasitics: [lrange $loaded 0 9]"
  }
} else {
  fail "FCS_SIDE is $side, not model or flat"
}

# Port budgets from the clock edge at the port
# A black box has no registers to take a mean arrival from, so both sides
# count the budgets from the clock edge at the block's port.
set source [open $build/views_model.sdc]
set text [read $source]
close $source
set replaced [regsub -line {^source /opt/signoff/sdc.tcl$} $text \
  {proc at_mean_arrival {clock} { return [list -clock $clock] }} text]
if {$replaced != 1} {
  fail "views_model.sdc does not source the mean-arrival helper exactly once"
}

# Time the view's raw resets as a chip would
# The view side drops the SDC's own bound and hold exception on the raw
# resets and reads fcs_resets.sdc in their place.
if {$side eq "model"} {
  foreach pattern {{^set_max_delay 1176 -ignore_clock_latency -from \[get_ports \{rst_n cfg_rst_n\}\]$}
      {^set_false_path -hold -from \[get_ports \{rst_n cfg_rst_n\}\]$}} {
    if {[regsub -line $pattern $text {} text] != 1} {
      fail "views_model.sdc does not hold exactly one line matching $pattern"
    }
  }
}
set compare $readback/compare_${side}_$corner.sdc
set copy [open $compare w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $compare
puts "\[fcs\] readback $side $corner: read [file tail $compare]"
if {$side eq "model"} {
  set fcs_instance u_fcs
  source $views/fcs_resets.sdc
  puts "\[fcs\] readback $side $corner: read fcs_resets.sdc for instance $fcs_instance"
}

# Clock latency and skew of the flat layout
if {$side eq "flat"} {
  set latency {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e20} {
      fail "register clock pin [get_full_name $pin] has no clk arrival"
    }
    dict set latency [get_full_name $cell] [expr {($late + $early) / 2.0}]
  }
  set port_cells {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_cells -of_objects [[$path_end vertex] pin]]]
    if {[dict exists $latency $name]} {
      dict set port_cells $name [dict get $latency $name]
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 4] {
    set name [get_full_name [get_cells -of_objects [lindex [[$path_end path] pins] 0]]]
    if {[dict exists $latency $name]} {
      dict set port_cells $name [dict get $latency $name]
    }
  }
  set report [open $readback/latency_$corner.txt w]
  foreach {group values} [list registers [dict values $latency] port_registers [dict values $port_cells]] {
    if {![llength $values]} {
      fail "no clk $group found"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s %s count %d min %.1f mean %.1f max %.1f spread %.1f" \
      $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
    puts $report $line
    puts "\[fcs\] latency $line"
  }
  close $report
}

# Worst setup and hold slack at every port
proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }

    # An input that drives nothing has no check, although its slack reads as the input delay
    set direction [get_property $port direction]
    set net [get_nets -quiet $name]
    set unread [expr {$direction eq "input" && ($net eq "" || ![llength [get_pins -quiet -of_objects $net]])}]
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {$unread || $slack eq "" || abs($slack) > 1e20} {
        set slack none
      }
      lappend values $slack
    }
    dict set found $name [list $direction {*}$values]
  }
  return $found
}
set derated [port_slacks]
unset_timing_derate
set underated [port_slacks]
set table [open $readback/${side}_$corner.tsv w]
puts $table "# port\tdirection\tsetup_ps\thold_ps\tsetup_no_derate_ps\thold_no_derate_ps"
dict for {name values} $derated {
  puts $table [join [list $name {*}$values {*}[lrange [dict get $underated $name] 1 2]] \t]
}
close $table
puts "\[fcs\] readback $side $corner: slacks of [dict size $derated] ports in ${side}_$corner.tsv"
