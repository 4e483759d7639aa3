route4: detailed route of grt5, one iteration, finish and GDS
==============================================================

The detailed route of grt5's database (the synthesis with RTL register names,
the falling track reserve of grt4, two repair rounds on global routes), on 14
threads with ``ROUTE_ITERATIONS=0``, which stops the router after its first
iteration so that the whole sign-off could run on it in this session. The
finish stage ran from the routed database without the ECO
(``FINISH_FROM=5_2_route.odb``), then the GDS, the picture and the bump file::

  make final bumps BUILD=build/fcs2 FINISH_FROM=5_2_route.odb ROUTE_THREADS=14 ROUTE_ITERATIONS=0

The first iteration took 69 minutes and left 20,675 violations, against
25,316 after the same iteration of grt2's routes (route2, route3)::

  [INFO DRT-0199]   Number of violations = 20675.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    185      0     33      0     97      0     98      0
  EOL                  0   1066      0    125      0     88      0     27      0     10      0      4
  Metal Spacing      162    455      0   1217      0    255      0    124      0    303      0     99
  Recheck             11   3398      0   2146      0    550      0    110      0     55      0      8
  Short                0   1022     28    255      7    140      8     24     19    204      7     82
  eolKeepOut           0   7194      0    457      0    425      0     99      0     54      0     24
  [INFO DRT-0267] cpu time = 15:03:44, elapsed time = 01:09:03, memory = 25157.42 (MB), peak = 28154.16 (MB)
  Total wire length = 493990 um.

=================  ============  ============  ============
After iteration 0  route3        route4        Change
=================  ============  ============  ============
All violations     25,316        20,675        -18%
M2 eolKeepOut      9,324         7,194         -23%
M2 shorts          2,070         1,022         -51%
M2 wire (um)       130,835       98,969        -24%
=================  ============  ============  ============

The falling track reserve moved wiring off M2 as grt4 predicted, and M2's
end-of-line and short counts fell with it. The layout is dirty: the router
was stopped after one pass, and a full route needs its later iterations.

The finish stage timed the extracted layout in 5 minutes::

  [fcs] final: setup wns ss -5.0 ps, tns -11.9 ps, hold wns ss 5.4 ps, ff 6.4 ps

Setup improved from -11.6 ps at global route to -5.0 ps on the extracted
routes. Three endpoints miss, all on the ``ptr_ready`` enables::

  u_ptr_stream.head_data[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1504.1 1509.1   -5.0 (VIOLATED)
  u_ptr_stream.head_data[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1504.8 1509.6   -4.8 (VIOLATED)
  u_ptr_stream.head_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1505.2 1507.4   -2.2 (VIOLATED)

=================  ============  ============
Timing             route3        route4
=================  ============  ============
Setup SS (ps)      -68.5         -5.0
TNS SS (ps)        -18,181.7     -11.9
Hold SS (ps)       +7.6          +5.4
Hold FF (ps)       -1.3          +6.4
=================  ============  ============

.. image:: route4_layout.png

Own checks
----------

``make -k own-checks BUILD=build/fcs2`` on route4's database, beside the
whole sign-off run (signoff1)::

  PASS: outline 1.25:1: 202.500 x 162.000 um, 1.2500
  PASS: utilisation near 52%: 52.3% with padding, 50.5% without
  rule_check FAIL: 89 trunk segments off M6/M7, 0 unpadded pin-dense instances, 159 shapes on reserved tracks
  clock_skew PASS: 69.1 ps worst skew (SS 69.1 ps, FF 44.3 ps; limit 80 ps)
  slvt_share PASS: 0.83% SLVT (686 of 82942, limit 32%)
  idle_power PASS: idle is 10.01% of workload standard-cell power (limit 15%)
  ir_offset PASS: 1.54% worst static drop (10.80 mV on VSS at the shifted offset, limit 2.0%)
  scan_shift PASS: 16 of 16 chains shift correctly (9361 flops)
  reset_x_check PASS: 0 unknown control output values after reset

The 89 trunk segments off M6/M7 lie on 11 of the trunk nets. On most of
them they are one short M5 jog between two M5/M6 vias, where the router left
M6 for a moment; on ``clknet_1_1_0_clk`` and ``delaynet_126_clk`` (25 and 28
shapes) they run down to M2 to M4 away from any pin. Some of these nets also
drive one of the tree builder's dummy load inverters and some do not, so
the dummy loads do not explain them; the cause is not traced. route3 had 69
on 4 nets.

Of the 159 shapes on reserved M7 tracks, the ten that the check lists are
M7 wires and vias of clock nets that sit on the tracks' routing
obstructions, which the router's later iterations would have to clear;
the other 149 were not read one by one. route3, after two iterations, had
none.
