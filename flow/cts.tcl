# fcs clock tree

set input_db 3_place.odb
source [file dirname [info script]]/load.tcl
source $flow_dir/clock_tools.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unhook the SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. They go back on their own branches once the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set net_name [[[$inst findITerm clk] getNet] getName]
    dict set macro_clocks [$inst getName] $net_name
    disconnect_pin $net_name [get_pins [$inst getName]/clk]
  }
}
puts "\[fcs\] unhooked [dict size $macro_clocks] SRAM clock pins"

# Move the top-level gates to the clock entry
set gates [top_gates $block]
set entry [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set core_top [[$block getCoreArea] yMax]
set columns 8
set pitch_x [expr {4 * $dbu}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set index 0
foreach gate $gates {
  set column [expr {$index % $columns}]
  set row [expr {$index / $columns}]
  set x [expr {$entry_x + ($column - ($columns - 1) / 2.0) * $pitch_x}]
  set y [expr {$core_top - (6 + 3 * $row) * $row_height}]
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  incr index
}
puts "\[fcs\] moved [llength $gates] top-level gates beside the clock entry"

# Clone the large leaf gates next to their registers
clone_gates $block $gates $clone_size

# Legalise the moved gates and the clones
detailed_placement
check_placement

# Build the tree on M5-class wires
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -sink_clustering_enable -balance_levels
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Hang the SRAMs on their branches
# Each gate's SRAMs hang on the top of its branch behind one buffer of their
# own. Hung on a leaf net, they came about 100 ps after the registers, with no
# way to take the delay out again.
dict for {name net_name} $macro_clocks {
  connect_pin $net_name [get_pins $name/clk]
}
estimate_parasitics -placement
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set macro_pins {}
  set macro_iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [get_pins [pin_name $iterm]]
      lappend macro_iterms $iterm
    }
  }
  if {[llength $macro_pins] > 0} {
    set centre [pins_centre $block $macro_iterms]
    add_buffer -net [$net getName] -load_pins $macro_pins -buffer_cell $root_buffer -location $centre \
      -buffer_name [clean_name [$gate getName]]_macro_buffer -net_name [clean_name [$gate getName]]_macro_clock
    puts "\[fcs\] [llength $macro_pins] SRAMs of [$gate getName] behind one buffer at $centre"
  }
}
detailed_placement
estimate_parasitics -placement

# Balance the branches
# Propagated latencies are needed for the balance, so the SDC is read again
# with the built tree before the delay buffers go in.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
balance_branches $block $gates 4
balance_ungated $block $gates 3
balance_macros $block 3
separate_trunk $block $gates
detailed_placement
estimate_parasitics -placement
report_branches $block $gates

# Keep the balanced tree before repair for clock analysis
write_db $build/4_0_tree.odb

# Repair setup at SS and hold at both corners
repair_design
repair_timing -setup -repair_tns 100 -max_passes 500
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# Legalise
# The placer's mirroring pass is left out here: from one legalised placement
# it mirrored 31,237, 31,238 or 31,240 cells at the same thread count, so no
# two builds of release 1.5's flow had the same layout after the tree.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_branches $block $gates
puts "\[fcs\] setup wns ss [format %.1f [sta::worst_slack -max -scene ss]] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps"
puts "\[fcs\] hold wns ss [format %.1f [sta::worst_slack -min -scene ss]] ps,\
  ff [format %.1f [sta::worst_slack -min -scene ff]] ps"
write_db $build/4_cts.odb
