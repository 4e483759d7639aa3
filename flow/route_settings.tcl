# fcs routing settings

# Clock trunk on M6 and M7
# The router gives its clock layer range to clock nets that drive no register,
# which after the tree are the trunk from clk to the top-level gates and the
# upper levels of each branch. Leaf nets keep the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7
# Trunk repeaters stand this far (um) from their drivers, and at least the
# edge distance (um) from the core's west and east edges; trunk guides on M2
# to M5 longer than one gcell or farther than the reach (um) from every pin
# move to M6/M7 (spread_trunk and trunk_guides_up in clock_tools.tcl)
set trunk_spread 10.0
set trunk_edge 20.0
set trunk_guide_reach 2.0

# Track reserve for the detailed router
# At 0.5 on M2-M3 and 0.4 above, the global router overflowed and spent over
# 25 minutes in congestion iterations, taking the clock's rule off 61 nets.
# At 0.25 on every layer it routed without overflow (grt1), but loaded M2 to
# 41% and M3 to 32% of their tracks against 4 to 11% on M5 to M7 (grt2), and
# the detailed router then left 25,316 violations after its first iteration,
# 9,324 of them end-of-line keep-out on M2 where it reaches cell pins (route2).
# The reserve now falls from M2 to M5, so that the global routes leave M2 to
# pin access and climb to the empty upper layers.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15

set hold_margin 15
