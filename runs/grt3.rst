grt3: repair on global routes, trial
====================================

A trial on skew1's database, outside the flow, of what grt1 could not do:
setup and hold repair on global-route parasitics. Instead of incremental
routing, which stopped grt1 with GRT-0228, the block was routed again in
full after the repair::

  [fcs] before repair: setup wns ss -74.1 ps, tns -18498.1 ps
  [INFO RSZ-0094] Found 852 endpoints with setup violations.
      final |       2 |     217 |       15 |      1 |    57 |    +0.0% |    0.248 | ...
  [fcs] after repair, before reroute: setup wns ss 0.2 ps, tns 0.0 ps
  [fcs] after reroute: setup wns ss -23.0 ps, tns -1434.5 ps, hold ss 17.3 ff 12.3

The repair needed only 217 resized cells, 15 buffers and 57 pin swaps. The
new routes then took back 23 ps, since the repair was judged on the old
ones. The global-route stage now does two such rounds. route2 and route3
were started before this and carry grt2's -74.1 ps.

=========================  ============  ============
Global route               Setup (ps)    TNS (ps)
=========================  ============  ============
grt2, no repair            -74.1         -18,498
grt3, one round            -23.0         -1,434
=========================  ============  ============
