# fcs synthesis

yosys -import
source [file dirname [info script]]/libs.tcl

set build $::env(FCS_BUILD)
set ss_libs [corner_libs SS]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Read cells as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$ss_libs {*}$macro_libs

# Read the RTL
read_slang -j 4 -D SYNTHESIS --compat=vcs --ignore-assertions --top fcs {*}$::env(FCS_RTL)
setattr -unset init
hierarchy -check -top fcs

# Map unpacked arrays to word registers
# This runs ahead of synth because its memory pass merges array words into
# wide words with new names (die_state[0][15] for die_state[3][3]), and the
# registers then no longer match the RTL.
memory -nordff -nowiden

# Elaborate and flatten
# FSM recoding and read-port merging are off, since both turn named registers
# into unnamed flops
synth -top fcs -flatten -nofsm -nordff -run :fine
synth -top fcs -flatten -nofsm -nordff -run fine: -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map latches and leaf clock gates
techmap -map $platform_dir/yoSys/cells_latch_$primary_vt.v
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Name the flops that opt_dff re-created
# A second pass is needed because opt_dff gives a flop a generated name when
# it folds in a reset (every die_state[N][3] of the channels).
yosys rename -wire t:*DFF*

# Map flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
# The adder map stays off and ABC gets the delay-oriented script, which met
# timing at this size where the stock full-adder map did not. ABC sees the
# LVT cells only, since with all three flavours it fills the netlist with RVT.
# SLVT is left to timing repair and RVT to hold buffers.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $constraints "set_load 3.898"
close $constraints
set abc_libs {}
foreach lib [lsearch -all -inline $ss_libs *_LVT_*] {
  lappend abc_libs -liberty $lib
}
abc -script [file dirname [info script]]/abc.script {*}$abc_libs {*}$dont_use_args \
  -constr $build/abc.constr -D 1176

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y

# Report and write
file mkdir $build/reports
tee -o $build/reports/synth_check.txt check
set liberty_args {}
foreach lib [concat $ss_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
