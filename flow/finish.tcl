# fcs fill and final views

set input_db $::env(FCS_FINISH_FROM)
# The tree is built, so the SDC propagates the clocks
set ::clock_tree_built 1
# The SDC is read after the extraction below
set defer_sdc 1
source [file dirname [info script]]/load.tcl
set reports $build/reports
file mkdir $reports

# Fill every row, taps stay
# The filler placer matches each cell's Vt implant, so every flavour needs
# its own fillers.
set fillers {}
foreach name {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t} {
  foreach vt $vt_flavours {
    lappend fillers ${name}_[dict get $vt_suffix $vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the layout before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
# The netlist leaves the fillers out, which carry no pins
write_verilog -remove_cells $fillers $build/6_final.v

# Time the extracted layout, one SPEF for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
read_constraints
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/final_paths.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 > $reports/final_endpoints.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 > $reports/final_hold_endpoints.txt
puts "\[fcs\] final: setup wns ss [format %.1f [sta::worst_slack -max -scene ss]] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene ss]] ps,\
  hold wns ss [format %.1f [sta::worst_slack -min -scene ss]] ps, ff [format %.1f [sta::worst_slack -min -scene ff]] ps"
