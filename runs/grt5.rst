grt5: the synthesis with RTL register names through the tree and global route
==============================================================================

``make global-route`` in a build folder of its own, from place5's placement
(the synthesis with word-by-word array mapping, whose netlist passes
sign-off's ``rtl`` check), with the track reserve of grt4 and the two repair
rounds on global routes. Stage times: tree 70 minutes, leaf trim 17 minutes,
global route with both rounds 57 minutes, on 4 threads.

Tree (cts7)::

  [fcs] all branches: 8640 sinks, late arrival 470.4 to 545.1 ps, spread 74.7 ps
  [fcs] setup wns ss 1.5 ps, tns 0.0 ps
  [fcs] hold wns ss -3.1 ps, ff -26.3 ps

Leaf trim (skew2), placement parasitics::

  [fcs] all branches: 8640 sinks, late arrival 485.9 to 545.2 ps, spread 59.3 ps
  [fcs] setup wns ss 3.7 ps, tns 0.0 ps
  [fcs] hold wns ss 15.7 ps, ff 4.2 ps

Global route, then two rounds of repair with a full reroute each::

  [fcs] global route: setup wns ss -52.7 ps, tns -8161.6 ps, hold wns ss 16.3 ps, ff -0.7 ps
  [fcs] repair round 1: setup wns ss -30.7 ps, tns -1558.5 ps, hold wns ss 24.0 ps, ff 10.2 ps
  [fcs] repair round 2: setup wns ss -11.6 ps, tns -80.4 ps, hold wns ss 25.4 ps, ff 11.8 ps

The first route ended without overflow (M2 49.2%, M3 36.5%, M4 34.0%, M5
9.6%, M6 15.8%, M7 4.3% of their reserved capacity; 620,542 um). The
router took the clock's non-default rule off one net (``delaynet_250_clk``,
GRT-0273). The rounds inserted 37 and 5 setup buffers and 216 hold buffers
in the first; the block ends with 82,942 cells. The worst path after the
second round runs from ``ptr_ready`` to the load enables of the pointer
stream's output buffer::

  u_ptr_stream.head_data[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1529.8 1541.4  -11.6 (VIOLATED)
  u_ptr_stream.head_data[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1525.4 1536.6  -11.1 (VIOLATED)
  g_channel[4].u_channel.aged_q[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1555.7 1559.3   -3.5 (VIOLATED)

That is the port budget case that the design review (R1) sized at 551 ps
for about 100 enables. Setup is within 12 ps at global route, against
-74.1 ps in grt2, so detailed routing was started from this database
(route4).

=================  ============  ============  ============
Step               Setup (ps)    TNS (ps)      Hold FF (ps)
=================  ============  ============  ============
tree               +1.5          0             -26.3
leaf trim          +3.7          0             +4.2
global route       -52.7         -8,161.6      -0.7
repair round 1     -30.7         -1,558.5      +10.2
repair round 2     -11.6         -80.4         +11.8
=================  ============  ============  ============
