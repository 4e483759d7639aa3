release-1.1: the release run from an empty build folder
========================================================

The run began at 02:43:39 as ``make signoff`` in a fresh clone of commit
5ab3fdb, with ``build`` a link to an empty cache folder; the flow ran on 8
threads and the detailed router on 12, as the Makefile pins them. Trial runs
of the clock trunk change (route8, route9) shared the machine with it from
03:06, so the global route and the detailed route ran beside them.

First attempt: stopped in the cell ECO
--------------------------------------

Every stage up to the threshold-voltage swap ran and passed. The cell ECO,
which had one slew pin to mend, stopped at the end of its router's second
iteration::

  [fcs] before the ECO: 1 slew and 0 capacitance violations
  [fcs] 4 nets to route again
  [INFO DRT-0199]   Number of violations = 41.
  [ERROR DRT-1231] Pin g_channel\[15\].u_channel.entry_age\[5\]\[1\]$_DFFE_PP_/D does not have access point
  Error: eco.tcl, 119 DRT-1231
  [fcs] eco failed with status 1 after 2076 s

The pin's net, ``g_channel[15].u_channel.age_next[37]``, was not one of the
four that the ECO had stripped. ``make signoff`` ended with status 2 at
07:04:00, 4 hours 20 minutes after its start, without a GDS.

Stage wall times of the first attempt
-------------------------------------

==============  =========  ==================================================
Stage           Time       Notes
==============  =========  ==================================================
libs            2 s
synth           388 s
floorplan       26 s
global_place    1,073 s
stitch          18 s
place           216 s
cts             4,035 s    setup 0.1 ps, hold -14.1 ps SS and -18.0 ps FF
                           before the skew stage's repair
skew            1,036 s
global_route    3,860 s    beside route8's detailed route (12 threads);
                           grt7 took 2,996 s alone. Kept round 1 at
                           -16.3 ps, as grt7
detail_route    2,713 s    0 violations after 6 iterations
extract_route   40 s
eco_vt          131 s      setup -5.4 to +13.0 ps (32 cells to SLVT),
                           1 slew pin left
eco             2,076 s    stopped (DRT-1231)
==============  =========  ==================================================

The stages up to ``eco_vt`` add up to 3 hours 46 minutes. The detailed route
did not repeat route7 exactly (setup before the swap -5.4 ps against
-8.8 ps), though the global route did.

Second attempt: the ECO fix
---------------------------

The cell ECO now strips the net of a pin that DRT-1231 names and routes
again, up to three times (commit a56eadb on the branch ``release-1.1``,
which is 5ab3fdb with that fix and the idle-power build change picked from
the main line; neither touches a stage before the ECO). At 07:20 the same
checkout was moved to that commit and ``make signoff`` ran again in the same
build folder: every stage up to ``eco_vt`` was up to date and was reused,
and the run went on from the cell ECO. So the release run is not one
unbroken ``make signoff``.

Second attempt: results
-----------------------

The ECO's router stopped again with DRT-1231 on the same pin; the stage
stripped ``g_channel[15].u_channel.age_next[37]`` and routed again, and the
second attempt finished::

  [fcs] DRT-1231 on g_channel\[15\].u_channel.entry_age\[5\]\[1\]$_DFFE_PP_/D: wires of g_channel\[15\].u_channel.age_next\[37\] stripped, route attempt 2
  [fcs] eco done in 5506 s
  [fcs] finish done in 318 s
  [fcs] gds done in 28 s
  [fcs] image_final done in 30 s
  [fcs] bumps done in 16 s

With the first attempt's stages, the GDS took 3 h 46 min (to the swap
stage) + 92 min (ECO, two routes) + 6 min = about 5 hours 24 minutes of
stage time, over the five-hour bound; the first attempt's failed ECO (35
minutes) and the restart come on top in wall time. Without the DRT-1231
retry (one ECO route, about 39 minutes as on route7) and the trial runs
beside it, the sum would be about 4 hours 35 minutes.

Sign-off (``signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 8
--record``, inside ``make signoff``, beside the own checks)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (the tool's line: the locked limits were not found, so nothing was compared)
  PASS  design       14 of 14 items passed, 94 s
  PASS  size         2 of 2 items passed, 95 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 149 s
  PASS  crossings    6 of 6 items passed, 299 s
  PASS  placement    4 of 4 items passed, 499 s
  PASS  equiv        6 of 6 items passed, 502 s
  PASS  grid         7 of 7 items passed, 779 s
  PASS  bench        16 of 16 items passed, 780 s
  PASS  coverage     3 of 3 items passed, 791 s
  PASS  lvs          7 of 7 items passed, 801 s
  PASS  electrical   13 of 13 items passed, 848 s
  PASS  parasitics   3 of 3 items passed, 848 s
  PASS  slack        36 of 36 items passed, 849 s
  PASS  corners      11 of 11 items passed, 849 s
  PASS  macros       11 of 11 items passed, 1232 s
  PASS  power        4 of 4 items passed, 1752 s
  PASS  gatesim      24 of 24 items passed, 2033 s
  PASS  ir           2 of 2 items passed, 2115 s
  PASS  rtl          6 of 6 items passed, 2256 s
  PASS  drc          3 of 3 items passed, 2303 s
  PASS  routing      6 of 6 items passed, 2349 s
  PASS  clocks       16 of 16 items passed, 2518 s
  PASS  exceptions   3 of 3 items passed, 2518 s
  PASS  constrained  19 of 19 items passed, 2518 s
  PASS  sdc          23 of 23 items passed, 2519 s
  PASS  mutants      2 of 2 items passed, 2547 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fcs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group did not run: the clone lay outside the project's working
folder, where the locked limits it compares against are not found. It passed
in signoff4 on the same limits file. Figures (``runs/signoff.csv``, from this
run): setup +13.0 ps at SS, hold +2.8 ps, 58.0 mW, 544,470 um of wire.

Own checks (inside ``make signoff``)::

  PASS  check_floorplan (every line PASS)
  rule_check FAIL: 100 trunk segments off M6/M7, 0 unpadded pin-dense instances, 0 shapes on reserved tracks
  slvt_share PASS: 1.00% SLVT (793 of 78997, limit 32%)
  clock_skew PASS: 57.7 ps worst skew (SS 57.7 ps, FF 42.8 ps; limit 80 ps)
  ir_offset FAIL: cannot run, no workload activity build/checks/power/workload.vcd (run scripts/idle_power.sh first, or give -vcd)
  scan_shift PASS: 16 of 16 chains shift correctly (9361 flops)
  reset_x_check PASS: 0 unknown control output values after reset
  idle_power PASS: idle is 10.34% of workload standard-cell power (limit 15%)

``make signoff`` ended with status 2 at 09:39:26 on the rule check and on
the IR check, which ran before the idle-power check whose activity file it
reads (the Makefile now orders them, commit 7ef8bd2). Run by hand after it,
``make ir-offset`` in the same build::

  ir_offset PASS: 1.56% worst static drop (10.90 mV on VSS at the shifted offset, limit 2.0%)

Views: ``make views-only`` on this database ended with status 0 at 09:44:40;
the read-back was started after it.

``signoff run --release`` was not run: the rule check fails, and the session
ended first.

Verdict
-------

Release 1.1 is the commit tagged ``v1.1`` (a56eadb, branch ``release-1.1``).
Sign-off says SIGNOFF PASS on its layout, but **the design is not signed
off**: the project's own rule check fails with 100 clock trunk segments off
M6/M7 (the trunk change on the main line is not in it), and the build was
not one unbroken ``make signoff`` within five hours.
