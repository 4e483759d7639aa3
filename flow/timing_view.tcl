# fcs Liberty view of one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
set build $::env(FCS_BUILD)
set views $::env(FCS_VIEWS)
set corner $::env(FCS_CORNER)
set work $build/timing_view
set_thread_count 4
file mkdir $work

# One corner only
# With several corners loaded, the fast view took the slow clock-to-output.
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build/6_final.odb

# Functional constraints without the input driving cells
set ::clock_tree_built 1
read_sdc $build/views_model.sdc
read_spef $views/fcs_$corner.spef

# Model as the tool writes it
write_timing_model -library_name fcs_$corner -cell_name fcs $work/fcs_$corner.lib
puts "\[fcs\] wrote $work/fcs_$corner.lib"

proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

# Checks at the inputs, with the SDC's derates
# write_timing_model sets the derates aside while it measures, so each
# check is measured again here as it would come out of the model:
# data delay less the capture clock's latency plus the register's own
# setup, or the reverse for hold. A path bounded by set_max_delay
# -ignore_clock_latency (the raw resets) gets no latency credit, since
# the bound does not count the capture clock's tree.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set margins {}
set ports 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources} {
    continue
  }
  incr ports
  foreach rf {rise fall} {
    foreach side {max min} {
      foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000 \
          -endpoint_path_count 1] {
        if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
          continue
        }
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} {
          continue
        }
        set start [[$path_end path] start_path]
        set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
        set check [$path_end margin]
        if {[$path_end is_path_delay]} {
          set latency 0.0
        } else {
          set latency [$path_end target_clk_delay]
        }
        if {$side eq "max"} {
          set margin [expr {$data - $latency + $check}]
        } else {
          set margin [expr {$latency - $data + $check}]
        }
        set key [list [expr {$side eq "max" ? "setup" : "hold"}] $name [get_name [$edge clock]] \
          [$edge transition] $rf]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
}
puts "\[fcs\] [dict size $margins] derated input checks at $ports inputs"

# Clock-to-output, earliest and latest
# As in the model, without derates and without the outputs' loads: a
# reader's derates scale a delay arc, and the arc's table adds the load.
unset_timing_derate
set_load 0 [all_outputs]
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach side {min max} {
      set path_end [lindex [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] 0]
      if {$path_end eq "" || [$path_end is_unconstrained]} {
        continue
      }
      set clock [get_property $path_end startpoint_clock]
      set launch [$clock time rise]
      dict set outputs [list $side $name [get_name $clock] $rf] [expr {[$path_end data_arrival_time] - $launch}]
    }
  }
}
puts "\[fcs\] [dict size $outputs] clock-to-output delays at [llength [all_outputs]] outputs"

# Measurements for the Liberty step
set table [open $work/arcs_$corner.tsv w]
puts $table "# kind\tpin\tclock\tclock_edge\tpin_edge\tvalue_ps"
dict for {key value} $margins {
  puts $table [join [list {*}$key [ps $value]] \t]
}
dict for {key value} $outputs {
  lassign $key side name clock rf
  puts $table [join [list [expr {$side eq "min" ? "early" : "late"}] $name $clock rise $rf [ps $value]] \t]
}
close $table
puts "\[fcs\] wrote $work/arcs_$corner.tsv"
