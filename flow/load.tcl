# Stage session setup

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
set build $::env(FCS_BUILD)
set_thread_count 4

# Read SS for setup and FF for hold
define_corners ss ff
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat [corner_libs FF] $macro_libs] {
  read_liberty -corner ff $lib
}
read_db [file join $build $input_db]

# Functional constraints, kept in the log for the checks
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, on the parasitics loaded then. A stage
# that times extracted routes names them in input_spef, so that they are read
# first and the pick is made on them, as sign-off makes it; a stage that
# extracts in its own session sets defer_sdc and calls read_constraints after.
# Release 1.4's ECO read the SDC before the SPEF, picked its register on cell
# delays alone, and read one FF hold path 3.2 ps better than sign-off.
set sdc_file $root/constraints/fcs_func.sdc
if {[info exists ::env(FCS_SDC)]} {
  set sdc_file $::env(FCS_SDC)
}
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set ::sdc_log [utl::teeStringEnd]
}
if {[info exists input_spef]} {
  read_spef -corner ss [file join $build $input_spef]
  read_spef -corner ff [file join $build $input_spef]
}
if {![info exists defer_sdc] || !$defer_sdc} {
  read_constraints
}

# Parasitics and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Cells the repair may not use
# Scan flops and clock gates may be resized here, since the netlist now holds
# them on purpose.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN*}

# One site each side of scan flops, clock gates and cells of five or more pins
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    set name [$master getName]
    set named 0
    foreach pattern $padding_patterns {
      if {[string match $pattern $name]} {
        set named 1
      }
    }
    if {$named || $pins >= $padding_min_pins} {
      lappend padded_masters $name
    }
  }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
puts "Padding $padding_sites site each side on [llength $padded_masters] masters"
