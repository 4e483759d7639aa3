release-1.3: make signoff from an empty build folder, with the clock repair stage
==================================================================================

The machine had been replaced since release 1.2; the build folder was empty.
A fresh clone of commit 9284721 (the release-1.2 record, whose flow files
are those of 0f34640) was laid beside the project's working folder, with
``build`` a link to an empty cache folder, and nothing else ran on the
machine beside the flow except short trial sessions of the new stage's
parts on 2 to 4 threads, on copies of the run's databases. The flow ran on 8 threads and the detailed router on 12, as the
Makefile pins them.

How the run went
----------------

1. ``make detail-route`` ran from 17:53:02 to 19:35:57 (status 0) on
   9284721. While it ran, the clock repair stage was written on the main
   line (commit 8dd8a9f). It changes no input of the stages up to the
   detailed route, so those stages are what a build of the later commits
   gives as well (each stage reruns only when the content of its inputs
   changes; none did).
2. A watcher script then fast-forwarded the clone to 8dd8a9f and ran
   ``make signoff``. Its first clock repair (moving the leaf buffer to its
   sinks' centre, below) made the TT clock-pin slew worse, 75.5 ps, and the
   run was stopped by hand in the cell ECO at 19:54:00.
3. Commit c3b1153 replaced the move with M6/M7 guides for the leaf net. The
   clone was fast-forwarded to it at 19:58:38 and ``make signoff`` ran again;
   it reran the stages from ``clock_route`` on and ended at 20:39:30 with
   status 2: sign-off failed only on a pending row under which nothing
   failed any more.
4. ``make views-only`` (status 0, 20:45:28) and ``make views-readback``
   (status 2, 20:47:36) followed.
5. Commit 235f670 removed both pending rows. The clone was fast-forwarded to
   it at 20:47:39 and ``make signoff`` ran a third time: every stage was up
   to date, so only sign-off and the own checks ran again, on the same
   layout.

The layout is therefore the build of commit c3b1153 (and of 235f670, which
changes only the pending list). The repository at 235f670 rebuilds it with
one ``make signoff`` from an empty build folder.

Stage wall times
----------------

==================  =========  ================================================
Stage               Time       Notes
==================  =========  ================================================
libs                2 s
synth               169 s
floorplan           9 s
global_place        535 s
stitch              6 s
place               114 s
cts                 1,865 s
skew                534 s
global_route        1,521 s
detail_route        1,417 s    0 violations
extract_route       29 s
views_libs_TT       0 s        TT Liberty files for the clock-pin slew
clock_slew          32 s       worst 62.2 ps at TT, 3 pins over 56 ps
clock_route         668 s      second version; the first took 742 s
extract_clock       26 s       first version: 28 s
clock_slew_after    30 s       worst 54.3 ps; first version: 75.5 ps
eco_vt              72 s       first version: 89 s
eco                 69 s       passed through unchanged (no violation)
finish              105 s
gds                 12 s
image_final         12 s
bumps               5 s
==================  =========  ================================================

The stages of the kept path add up to 7,232 s, **2 hours 1 minute**, to the
bump file; with the discarded first clock repair (742 + 28 + 30 + 89 s
and the stopped ECO) about 2 hours 16 minutes. The GDS was written at 20:15,
2 hours 22 minutes after the start, the gap included. The replaced machine
is faster than release 1.2's: the same stages took 1,865 against 3,593 s
(cts), 1,521 against 3,173 s (global route) and 1,417 against 3,139 s
(detailed route). The stages up to the detailed route gave the same layout as
release 1.2's (the same 29 trunk shapes at the same places and the same
62.2 ps pin), as the pinned thread counts should.

The clock repair stage
----------------------

``clock_slew`` (``flow/clock_slew.tcl``) times the extracted routes with the
TT views alone. Its figure on the routed layout, 62.2 ps at
``u_issue.suspend_issued$_SDFF_PN0_/CLK``, is sign-off's figure on release
1.2 to the tenth of a ps. All three pins over 56 ps hang on one leaf buffer,
``clkbuf_1_0__f_u_clock_ctrl.g_gate[20].u_gate.gated_clk_regs``
(BUFx12f, the largest tree buffer), whose ten registers lie up to 75 um away
(``runs/release-1.3_clock_slew_before.txt``).

First version (8dd8a9f): the buffer moved 18.6 um to the centre of its sinks'
box. Its net was read on both layouts: before, 188 um of wire, 2 um on M2,
36 on M3, 64 on M4, 50 on M5, 36 on M6; after the incremental global route
and the router, 196 um, 41 um on M2, 84 on M3, 29 on M4, 5 on M5, 36 on M6.
The centre hardly shortens the longest branch (70 against 75 um), and the
thin layers raised the resistance: the worst pin went to 75.5 ps.

Second version (c3b1153): the buffer stays, and 29 route guides of its net on
M2 to M5 move to M6/M7, as the global route stage does for the trunk. The
net and the six trunk nets route again together. After the stage the worst
clock pin is 54.3 ps at ``u_intake.skid_data[48]$_DFFE_PP_/CLK``, none over
56 ps (``runs/release-1.3_clock_slew_after.txt``).

The trunk part of the stage found 29 shapes off M6/M7 on six trunk nets
(``clknet_leaf_1_clk`` and five delay-chain nets: single M5 steps between
M6 tracks, and on ``delaynet_148_clk`` an M4 piece under an M6 obstacle),
stripped the six nets, gave each of their 62 M6/M7 guides a twin on the other
trunk layer and routed them again. Both versions gave the same result: the
router left 0 violations, and 0 trunk shapes were off M6/M7, so the second
attempt (wider guides) did not run (``runs/release-1.3_clock_route.txt``).

The threshold-voltage swap then swapped 18 cells (setup at SS +3.0 to
+11.0 ps; hold at FF +3.3 ps before and after), and the cell ECO found no
violation and passed the layout through unchanged.

Sign-off
--------

First sign-off run of this build (inside ``make signoff`` at c3b1153,
``signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 8 --record``)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 25 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 38 s
  PASS  placement    4 of 4 items passed, 43 s
  PASS  design       14 of 14 items passed, 70 s
  PASS  grid         7 of 7 items passed, 71 s
  PASS  crossings    6 of 6 items passed, 82 s
  PASS  equiv        6 of 6 items passed, 151 s
  PASS  lvs          7 of 7 items passed, 286 s
  PASS  coverage     3 of 3 items passed, 487 s
  PASS  bench        16 of 16 items passed, 517 s
  PASS  macros       11 of 11 items passed, 581 s
  PASS  electrical   13 of 13 items passed, 607 s
  PASS  parasitics   3 of 3 items passed, 607 s
  PASS  slack        36 of 36 items passed, 608 s
  PASS  corners      11 of 11 items passed, 608 s
  PASS  rtl          6 of 6 items passed, 850 s
  PASS  power        4 of 4 items passed, 921 s
  PASS  routing      6 of 6 items passed, 1098 s
  PASS  gatesim      24 of 24 items passed, 1174 s
  PASS  drc          3 of 3 items passed, 1180 s
  PASS  ir           2 of 2 items passed, 1222 s
  PASS  mutants      2 of 2 items passed, 1378 s
  FAIL  clocks       16 of 17 items passed, 1426 s
          fail pending/slew/*: nothing fails under the pending row fcs:clocks:slew/*: remove the row
  PASS  constrained  19 of 19 items passed, 1426 s
  PASS  exceptions   3 of 3 items passed, 1426 s
  PASS  sdc          23 of 23 items passed, 1426 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fcs (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every clocks item passed: ``slew/func/TT`` and ``slew/shift/TT`` 54.292 ps
(at most 60), 0 of 9,361 pins over; the only failing item was the stale
pending row.

Third ``make signoff`` of the build, at 235f670 (no pending rows; every stage
and the floorplan check up to date, so sign-off and the other own checks
ran again on the same layout), status 0 at 21:13:15::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 26 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 34 s
  PASS  placement    4 of 4 items passed, 55 s
  PASS  design       14 of 14 items passed, 73 s
  PASS  crossings    6 of 6 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  grid         7 of 7 items passed, 196 s
  PASS  lvs          7 of 7 items passed, 361 s
  PASS  bench        16 of 16 items passed, 512 s
  PASS  coverage     3 of 3 items passed, 567 s
  PASS  parasitics   3 of 3 items passed, 596 s
  PASS  electrical   13 of 13 items passed, 596 s
  PASS  slack        36 of 36 items passed, 598 s
  PASS  corners      11 of 11 items passed, 598 s
  PASS  power        4 of 4 items passed, 647 s
  PASS  macros       11 of 11 items passed, 648 s
  PASS  rtl          6 of 6 items passed, 965 s
  PASS  ir           2 of 2 items passed, 1024 s
  PASS  routing      6 of 6 items passed, 1167 s
  PASS  gatesim      24 of 24 items passed, 1228 s
  PASS  drc          3 of 3 items passed, 1293 s
  PASS  mutants      2 of 2 items passed, 1459 s
  PASS  exceptions   3 of 3 items passed, 1509 s
  PASS  clocks       16 of 16 items passed, 1509 s
  PASS  constrained  19 of 19 items passed, 1509 s
  PASS  sdc          23 of 23 items passed, 1509 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's. Its own checks gave the same lines as
below (rule check, SLVT, skew, scan shift, reset X, idle power, shifted IR,
all PASS).

Figures (the same in both reports, up to the last digit of power): setup +11.0 ps at SS (func), hold +0.5 ps at FF and +2.3 ps at SS,
shift setup +487 ps at SS, clock skew 51.9 ps, clock slew 54.3 ps at TT,
port skew 26.9 ps at SS, mean clock arrival at the port registers 447 ps at
SS, 58.0 mW, IR 1.75% (12.3 mV), 79,327 placed cells, 544,334 um of wire,
807,553 vias, 0 router violations, 0 drc.

Own checks (inside ``make signoff`` at c3b1153)::

  rule_check PASS: 0 trunk segments off M6/M7, 0 unpadded pin-dense instances, 0 shapes on reserved tracks
  slvt_share PASS: 1.07% SLVT (848 of 79327, limit 32%)
  clock_skew PASS: 55.3 ps worst skew (SS 55.3 ps, FF 37.2 ps; limit 80 ps)
  scan_shift PASS: 16 of 16 chains shift correctly (9361 flops)
  reset_x_check PASS: 0 unknown control output values after reset
  check_floorplan: every line PASS
  idle_power PASS: idle is 10.40% of workload standard-cell power (limit 15%)
  ir_offset PASS: 1.56% worst static drop (10.90 mV on VSS at the shifted offset, limit 2.0%)

The rule check's report is ``runs/release-1.3_rule_check.txt`` (1,301 trunk
shapes read, 872 off M6/M7, all 872 in pin via stacks).

Views
-----

``make views-only`` (status 0) wrote, under ``build/fcs/views``:

=====================  ============
File                   Size (bytes)
=====================  ============
fcs.gds                131,102,274
fcs.lef                120,925
fcs.pins               19,893
fcs.v                  9,947,006
fcs_SS.lib             342,099
fcs_TT.lib             341,665
fcs_FF.lib             341,316
fcs_SS.spef            132,110,221
fcs_TT.spef            132,110,221
fcs_FF.spef            132,110,221
fcs_func.sdc           209,595
fcs_shift.sdc          198,104
fcs_rule_check.txt     1,059
=====================  ============

``make views-readback`` (status 2)::

  [fcs] macro fcs: class BLOCK, 202.500 x 162.000 um
  [fcs] 467 signal pins in fcs.lef, 467 in fcs.pins, 467 port bits in fcs.v
  [fcs] reserved M7 tracks: 791 at x = 0.016 + k * 0.256 um, 791 open from edge to edge, 0 blocked
  [fcs] readback lef PASS: 0 problems
  [fcs] top cells: fcs; 166 cells, database unit 0.00025 um
  [fcs] outline of fcs: (0.000, 0.000) to (202.500, 162.000) um
  [fcs] readback gds PASS: 0 problems
  [fcs] readback timing SS FAIL: 788 problems
  [fcs] readback timing TT FAIL: 788 problems
  [fcs] readback timing FF FAIL: 715 problems

The Liberty views against the flat netlist and SPEF of the same corner
(view slack less flat slack; positive means the view is optimistic), from
the read-back's own lines:

======  ==============  ============  ===========  ============  ============  =============
Corner  Setup, clocked  Setup,        Setup,       Hold,         Hold,         Setup,
        inputs          ``rst_n``     cfg_rst_n    inputs        outputs       outputs
======  ==============  ============  ===========  ============  ============  =============
SS      +42.4 ps        +409.2 ps     +90.9 ps     +32.2 ps      +29.6 ps      +1.4 ps
TT      +31.0 ps        +308.1 ps     +69.1 ps     +24.2 ps      +19.8 ps      +1.4 ps
FF      +24.0 ps        +250.7 ps     +57.2 ps     +19.4 ps      +14.1 ps      +1.3 ps
======  ==============  ============  ===========  ============  ============  =============

Without derates on either side, setup and hold at the clocked inputs agree
within 0.05 ps at every corner (the largest figures printed are +0.0 and
-0.0 ps): the input differences above are the 5% derates, which the view
generator leaves out. Hold at the outputs stays optimistic without derates
(+31.1 ps at SS at ``scan_out[0]``), since a view keeps one, the latest,
clock-to-output per output. The raw resets' figures are the clock latency
that a view cannot express. These causes are those of views4; the check
fails by its 5 ps tolerance and stays a listed miss.

Release bars
------------

``signoff run signoff/fcs.toml --release --out build/signoff/fcs-release -j 8``
in the clone at 235f670, on the same build, after the third ``make signoff``;
status 0 at 21:39:01::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 27 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 37 s
  PASS  placement    4 of 4 items passed, 55 s
  PASS  design       14 of 14 items passed, 84 s
  PASS  crossings    6 of 6 items passed, 87 s
  PASS  equiv        6 of 6 items passed, 213 s
  PASS  bench        16 of 16 items passed, 217 s
  PASS  lvs          7 of 7 items passed, 339 s
  PASS  coverage     3 of 3 items passed, 445 s
  PASS  grid         7 of 7 items passed, 450 s
  PASS  power        4 of 4 items passed, 492 s
  PASS  macros       11 of 11 items passed, 655 s
  PASS  rtl          6 of 6 items passed, 740 s
  PASS  routing      6 of 6 items passed, 814 s
  PASS  parasitics   3 of 3 items passed, 844 s
  PASS  electrical   13 of 13 items passed, 845 s
  PASS  slack        36 of 36 items passed, 846 s
  PASS  corners      11 of 11 items passed, 846 s
  PASS  ir           2 of 2 items passed, 966 s
  PASS  gatesim      24 of 24 items passed, 983 s
  PASS  drc          3 of 3 items passed, 1111 s
  PASS  mutants      2 of 2 items passed, 1264 s
  PASS  clocks       16 of 16 items passed, 1530 s
  PASS  constrained  19 of 19 items passed, 1530 s
  PASS  exceptions   3 of 3 items passed, 1530 s
  PASS  sdc          23 of 23 items passed, 1530 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Among its notes: the drc deck ran on 72 of the die's 357 windows, and 32,040
markers in 13 rules that stock blocks break too are not judged; mutants 10
and 18 were set aside by rule, without proof, and mutant 32 survives (as in
earlier runs).

Verdict
-------

Release 1.3 is commit 235f670, tagged ``v1.3``: SIGNOFF PASS, with the
release bars passed too, and every own check passing. Listed misses that
remain: the Liberty views' read-back fails at every corner by its 5 ps
tolerance (causes above), and hold at FF has 0.5 ps of margin.
