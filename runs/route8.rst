route8: clock trunk spread and guides moved up, from the tree to the detailed route
==================================================================================

A trial of the trunk fix (design review C4) on the tree of the release
run's database (``4_cts.odb`` of route7's build, the same placement and
tree): the skew, global-route and detailed-route stages of the working
tree's flow, run by hand in a build folder of their own (``FCS_BUILD``
pointed at it; skew and global route on 8 threads, the router on 12), then
extraction and the threshold-voltage swap stage. The flow files are those
of commit 2f48b3f without its edge distance, which was added after this run.
The ECO, finish and sign-off were not run on this layout. The clean
``make signoff`` of the release run shared the machine with it, so the
times are longer than alone.

Diagnosis on route7's databases
-------------------------------

The rule check's 100 segments on route7 lay on 11 trunk nets. Read on
grt7's guides and with trial global routes (about 4 minutes each, scripts
outside the flow):

* The level-balancing delay chains of the tree builder (``delaybuf_141`` to
  ``146`` ahead of ``g_gate[22]``, ``92`` and ``93`` ahead of ``g_gate[9]``
  and others) stand 1.3 to 5 um apart. Their nets had M6/M7 guides, but the
  detailed router joined the buffers beside the cells on M1 to M3 (48 of the
  100 segments).
* ``clknet_leaf_0_clk`` had guides on M1 to M5 only. Taking off the pin of the
  ungated branch's first delay buffer (``ungated_delay_1_6_013468``, 2 um from
  the driver) gave the net M6/M7 guides; taking off the tree builder's dummy
  load did not; swapping the buffer to BUFx12f did not; moving it 12 um away
  did. A global route of the skew stage's database (before the repair rounds)
  gave the net M6/M7 guides, and the same route with the trunk repeaters
  spread gave it M4/M5 guides in the same shape, so the layer the global
  router gives this net is not held by its clock range in every case; why
  was not found in the router.

Flow change (commit 2f48b3f)
----------------------------

The skew stage moves each trunk repeater nearer than 10 um to its driver to
10 um from it, ahead of the trim. The global route moves each trunk guide on
M2 to M5 that is longer than one gcell or away from the pins to M6 or M7,
completes the pins' via stacks to M7, and counts such guides before moving::

  [fcs] trunk: 23 repeaters moved 10.0 um from their drivers
  [fcs] round 1: 124 leaves below the floor of 479.2 ps, 133 delay buffers at 24.0 ps each
  [fcs] round 2: 3 leaves below the floor of 479.2 ps, 3 delay buffers at 26.1 ps each
  [fcs] all branches: 8640 sinks, late arrival 479.2 to 529.3 ps, spread 50.2 ps
  [fcs] setup wns ss 0.7 ps, tns 0.0 ps
  [fcs] hold wns ss 17.0 ps, ff 12.5 ps
  [fcs] non-default rule taken off 1905 nets
  [fcs] trunk guides: clknet_leaf_0_clk has 12 route guides on M2 to M5
  [fcs] trunk guides: 12 guides on M2 to M5 moved to M6/M7 on 1 nets
  [fcs] global route: setup wns ss -43.4 ps, tns -4416.1 ps, hold wns ss 18.9 ps, ff 2.2 ps
  [fcs] repair round 1: setup wns ss -32.6 ps, tns -302.5 ps, hold wns ss 24.4 ps, ff 10.6 ps
  [fcs] repair round 2: setup wns ss -12.5 ps, tns -59.3 ps, hold wns ss 22.3 ps, ff 13.9 ps
  [fcs] keeping 5_1_grt_round2.odb, setup wns ss -12.5 ps

The trim put in 136 delay buffers (69 in the release run's skew stage) to
even out the latency that the spread added; the leaves' spread after the
trim is 56.9 ps, as before. The global route ended without overflow, and
every trunk net had guides on M6/M7.

Detailed route
--------------

Zero violations after 8 iterations (18,152, 2,335, 1,552, 32, 2, 1, 1, 0) in
3,315 s and 9.0 CPU hours on 12 threads, beside the clean run's global
route.

Results
-------

Rule check on the detailed-routed database (``scripts/rule_check.py``)::

  rule_check: trunk: 1257 shapes read, 880 off M6/M7, 849 of them in pin via stacks (within 1.0 um of the pin)
  rule_check FAIL: 31 trunk segments off M6/M7, 0 unpadded pin-dense instances, 0 shapes on reserved tracks

100 on route7. By net: 21 on ``clknet_leaf_0_clk``, 7 on ``delaynet_148_clk``
and 3 on ``delaynet_123_clk``; none on the delay chains. The spread had put
the ungated branch's buffer on the west side of its driver, 9 um from the
core's west edge, where the west pins' M4/M6 escapes run, and the detailed
router joined it to its driver on M2 to M4 along the row, outside its M6
guides. The other two are the router's jogs between M6 tracks through M5
(a 0.15 um M5 piece between two M5/M6 vias, and a 0.6 um M4 detour).

Extraction and the swap stage (``extract_route`` 48 s, ``eco_vt`` 146 s)::

  [fcs] before the swap: setup wns ss 12.7 ps, tns 0.0 ps, hold wns 5.0 ps
  [fcs] 14 pins over the slew limit, 14 by count
  [fcs] slew: 2 drivers to SLVT, 5 pins over the limit remain, setup wns ss 12.7 ps, hold wns 5.0 ps
  [fcs] after the swap: 2 cells swapped, setup wns ss 12.7 ps, tns 0.0 ps, hold wns ss 10.7 ps, ff 5.0 ps

Clock skew on the extracted routes (``scripts/clock_skew.tcl``)::

  clock_skew PASS: 53.3 ps worst skew (SS 53.3 ps, FF 38.8 ps; limit 80 ps)

route7 had 58.3 ps, setup -8.8 ps before its swap and 1 slew pin after it;
route8 has 5 slew pins left for the cell ECO, which was not run.

Next
----

The spread now keeps 20 um from the core's west and east edges (route9).
The router's M5 jogs between M6 tracks are not addressed by this change.
