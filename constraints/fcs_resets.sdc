# fcs raw resets, for the chip

# Times in ps
# Set fcs_instance to the block's instance path before you source this file.

# Asynchronous resets in functional mode
# rst_n enters the two-stage reset synchroniser u_core_reset (clk), and
# cfg_rst_n the one of the register port, u_port_reset (cfg_clk), each at
# the D pin of the first stage. The wire from the block pin to that D pin is
# bounded to one core period regardless of clock latency, with no hold
# check, as in the block's own constraints. The Liberty views give each raw
# reset a setup arc of that wire and the first stage's setup time, with no
# credit for the clock tree, so it must be timed under this bound and not
# as a clocked input.
foreach raw_reset {rst_n cfg_rst_n} {
  set_max_delay 1176 -ignore_clock_latency -through [get_pins $fcs_instance/$raw_reset]
  set_false_path -hold -through [get_pins $fcs_instance/$raw_reset]
}
