# fcs routing settings

# Clock trunk on M6 and M7
# The router gives its clock layer range to clock nets that drive no register,
# which after the tree are the trunk from clk to the top-level gates and the
# upper levels of each branch. Leaf nets keep the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7

# Track reserve for the detailed router
# At 0.25 on every layer (route1), the detailed router's first iteration
# still had 10,232 violations at 60% of the die after 40 minutes: the global
# router had packed the lower layers, where pin access also takes tracks.
# M2 and M3 now keep half their tracks back, as the flow's default does,
# and the upper layers 0.4.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.4

set hold_margin 15
