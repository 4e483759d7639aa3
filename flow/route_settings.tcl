# fcs routing settings

# Clock trunk on M6 and M7
# The router gives its clock layer range to clock nets that drive no register,
# which after the tree are the trunk from clk to the top-level gates and the
# upper levels of each branch. Leaf nets keep the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7

# Track reserve for the detailed router
# At 0.5 on M2-M3 and 0.4 above, the global router overflowed and spent over
# 25 minutes in congestion iterations, taking the clock's rule off 61 nets.
# At 0.25 it routed without overflow (grt1).
set_global_routing_layer_adjustment M2-M7 0.25

set hold_margin 15
