release-1.2: one unbroken make signoff from an empty build folder
==================================================================

``make signoff`` ran at 11:25:01 in a fresh clone of commit 0f34640 beside
the project's working folder, with ``build`` a link to an empty cache folder,
and nothing else ran on the machine beside it. The flow ran on 8 threads and
the detailed router on 12, as the Makefile pins them. It ended with status 2
at 15:48:55 (rule check, below); ``make views-only`` followed with status 0
and ``make views-readback`` with status 2.

Stage wall times
----------------

==============  =========  =============================================
Stage           Time       Notes
==============  =========  =============================================
libs            3 s
synth           367 s
floorplan       21 s
global_place    869 s
stitch          14 s
place           194 s
cts             3,593 s
skew            1,118 s
global_route    3,173 s    alone on the machine
detail_route    3,139 s    0 violations
extract_route   48 s
eco_vt          172 s
eco             175 s      one route, no DRT-1231
finish          250 s
gds             25 s
image_final     20 s
bumps           8 s
==============  =========  =============================================

The stages to the GDS add up to 13,161 s, **3 hours 39 minutes**, within the
five-hour bound; the GDS was written at about 15:05, 3 h 40 min after the
start. Sign-off and the own checks then ran side by side to 15:48:55.

Sign-off (``signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 8
--record``, inside ``make signoff``)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 64 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 79 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  crossings    6 of 6 items passed, 188 s
  PASS  grid         7 of 7 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 275 s
  PASS  placement    4 of 4 items passed, 301 s
  PASS  macros       11 of 11 items passed, 600 s
  PASS  bench        16 of 16 items passed, 679 s
  PASS  lvs          7 of 7 items passed, 695 s
  PASS  parasitics   3 of 3 items passed, 949 s
  PASS  electrical   13 of 13 items passed, 950 s
  PASS  slack        36 of 36 items passed, 954 s
  PASS  corners      11 of 11 items passed, 956 s
  PASS  power        4 of 4 items passed, 1171 s
  PASS  coverage     3 of 3 items passed, 1382 s
  PASS  ir           2 of 2 items passed, 1681 s
  PASS  routing      6 of 6 items passed, 2039 s
  PASS  rtl          6 of 6 items passed, 2084 s
  PASS  gatesim      24 of 24 items passed, 2215 s
  PASS  drc          3 of 3 items passed, 2345 s
  PASS  mutants      2 of 2 items passed, 2556 s
  PASS  constrained  19 of 19 items passed, 2604 s
  FAIL  clocks       14 of 16 items passed, 2604 s
          fail slew/func/TT: 62.182 ps (at most 60), u_issue.suspend_issued$_SDFF_PN0_/CLK; 1 of 9361 pins over
          fail slew/shift/TT: 62.182 ps (at most 60), u_issue.suspend_issued$_SDFF_PN0_/CLK; 1 of 9361 pins over
  PASS  exceptions   3 of 3 items passed, 2604 s
  PASS  sdc          23 of 23 items passed, 2605 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fcs (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock group ran and passed (the clone lay beside the working folder). The
one failing item is the clock slew at one register's clock pin at TT,
62.2 ps against 60 ps; the flow's ECO stages judge data slew at SS and do not
look at clock-pin slew at TT, so nothing repaired it. Not diagnosed further
in this session (no time for another run). Figures (``runs/signoff.csv``,
from this run): setup +10.9 ps at SS, hold +1.3 ps (FF), +1.8 ps (SS), skew
51.9 ps, clock slew 62.2 ps, 58.0 mW, IR 1.75%, 79,327 placed cells,
544,332 um of wire, 0 router violations, 0 drc.

Own checks (inside ``make signoff``)::

  rule_check FAIL: 29 trunk segments off M6/M7, 0 unpadded pin-dense instances, 0 shapes on reserved tracks
  slvt_share PASS: 1.07% SLVT (848 of 79327, limit 32%)
  clock_skew PASS: 55.5 ps worst skew (SS 55.5 ps, FF 37.2 ps; limit 80 ps)
  scan_shift PASS: 16 of 16 chains shift correctly (9361 flops)
  reset_x_check PASS: 0 unknown control output values after reset
  check_floorplan: every line PASS
  idle_power PASS: idle is 10.40% of workload standard-cell power (limit 15%)
  ir_offset PASS: 1.56% worst static drop (10.90 mV on VSS at the shifted offset, limit 2.0%)

The IR check ran after the idle-power check, as the Makefile now orders it.

Rule check: the 29 trunk segments
---------------------------------

The first ten offenders that the check prints are on ``clknet_leaf_1_clk``
(an M5 run of 0.93 um with M4/M3 below it at x 90.1 um, y 88.1 to 89.3 um,
away from the pin stacks) and ``delaynet_123_clk`` (the same 0.15 um M5 step
between two M6 tracks as on route8); the other 19 were not listed in this
session. On route8's routed database the two jog nets were read in full
(their wires and guides): ``delaynet_123_clk`` changes M6 track through a
0.15 um M5 piece, and ``delaynet_148_clk`` passes under an M6 obstacle on a
0.6 um M4 piece. In both places the net's guides give M6 alone; M7 is in
the guides only where the trunk turns, so the router has no layer inside its
guides for a track change or a detour and takes M5/M4 outside them. The
trunk change (spread and guides moved up) therefore does not hold the layers
by construction. Not yet tried: an M7 guide beside every M6 guide of a trunk
net (and M6 beside M7), and a pass in the cell ECO that strips and routes
again any trunk net with a segment off M6/M7.

Views
-----

``make views-only`` on this database: status 0 at 16:00:38.
``make views-readback``: status 2 at 16:04:31::

  [fcs] readback lef PASS: 0 problems
  [fcs] readback gds PASS: 0 problems
  [fcs] readback timing SS FAIL: 788 problems
  [fcs] readback timing TT FAIL: 788 problems
  [fcs] readback timing FF FAIL: 715 problems

The timing read-back fails for the cause recorded in views4 (the view
generator leaves the derates out); its differences for this run were not
tabulated in this session. ``signoff run --release`` was not run, since the
verdict is SIGNOFF FAIL.

Verdict
-------

Release 1.2 is commit 0f34640, tagged ``v1.2``. **It is not signed off**:
sign-off says SIGNOFF FAIL (one clock pin's slew at TT), and the project's
rule check fails with 29 clock trunk segments off M6/M7. The build itself
met the five-hour bound in one unbroken ``make signoff`` from an empty build
folder (3 h 39 min of stage time to the GDS).
