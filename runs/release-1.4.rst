release-1.4: one unbroken ``make signoff`` from an empty build folder
=====================================================================

Release 1.3 was signed off on a build that was not one unbroken command (the
detailed route ran at one commit and the clock repair was added after it).
This record holds the single-command builds that followed: each a fresh
clone beside the project's working folder, with ``build`` a link to an empty
cache folder, started with ``make signoff`` and left alone to its end.
Nothing else ran on the machine beside builds 1 and 2 except the short ECO
trial below (12 threads, during the second build's synthesis and
placement); build 3 shared it with the reference-register trial and with
the next release's first build, as its section says. The flow ran on 8
threads and the detailed router on 12, as the Makefile pins them.

Build 1: commit 1757560 (SIGNOFF FAIL by 0.3 ps of slew)
---------------------------------------------------------

``make signoff`` ran from 21:58:26 to 00:48:41 and ended with status 2.
The GDS was written at 00:23:02, 2 hours 25 minutes after the start.

==================  =========  ================================================
Stage               Time       Notes
==================  =========  ================================================
libs                2 s
synth               217 s      release 1.3: 169 s
floorplan           10 s
global_place        537 s
stitch              6 s
place               131 s
cts                 2,143 s    release 1.3: 1,865 s
skew                586 s
global_route        1,609 s
detail_route        1,242 s    0 violations (18,383 at iteration 0)
extract_route       30 s
views_libs_TT       1 s
clock_slew          42 s       worst 61.6 ps at TT, 3 pins over 56 ps
clock_route         1,192 s    two attempts (below)
extract_clock       29 s
clock_slew_after    35 s       worst 54.8 ps
eco_vt              90 s       one driver to SLVT for slew
eco                 622 s      two pins over the slew limit, nothing repaired
finish              135 s
gds                 13 s
image_final         11 s
bumps               6 s
==================  =========  ================================================

The stages add up to 8,689 s, **2 hours 25 minutes**, to the bump file, within
the five-hour bound; sign-off and the own checks then took 25 minutes more.

The same commit did not give release 1.3's layout. Synthesis, the placement
and the tree's first database are byte for byte the same (the databases after
the tree differ only in the clone's folder name), but the global route's first
repair round wrote a different database (675 bytes longer), and the detailed
router's first iteration left 18,383 violations against 18,505; both routes
ended with 0. The clock repair stage then met a different layout: the worst
TT clock pin before it was 61.6 ps (release 1.3: 62.2 ps), on the same leaf
net; the trunk had 32 shapes off M6/M7 on 7 nets, the first attempt left 3
shapes on one net, and the second (wider guides) 0, with 0 router violations.
The stage took 1,192 s against 668 s.

The swap stage found 8 pins over the SS slew limit of 320 ps, all on one net:
``_039118_``, driven by ``_067764_`` (BUFx2, LVT) through a long wire to 10
loads. It took the driver to SLVT: the worst pin went from 354.2 to 320.3 ps,
and two pins stayed over, ``_074804_/A1`` at 320.33 ps and ``_074839_/A1`` at
320.06 ps. The ECO stage saw the two violations on the extracted routes,
called ``repair_design``, which times estimated wires, and that repaired
nothing; the router ran over the unchanged layout (0 violations).

Sign-off (``signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 8
--record``), the tool's lines for the failing group and the verdict::

  FAIL  electrical   11 of 13 items passed, 717 s
          fail slew/func/SS: 2 pins over; worst _074804_/A1 0.3203 ns (at most 0.32), _074839_/A1 0.3201 ns (at most 0.32)
          fail slew/shift/SS: 2 pins over; worst _074804_/A1 0.3203 ns (at most 0.32), _074839_/A1 0.3201 ns (at most 0.32)
  SIGNOFF FAIL fcs (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed: setup +15.7 ps at SS (func), hold +3.4 ps at SS
and +1.3 ps at FF, shift setup +485 ps, TT clock-pin slew 54.8 ps (0 of
9,361 pins over), IR drop 1.755% on VDD and 1.06% on VSS, 58.0 mW, drc 0.
The own checks all passed: rule check 0/0/0, skew 55.1 ps (SS) and 37.2 ps
(FF), SLVT 1.07% (848 of 79,327), idle power 10.40%, shifted-offset IR 1.56%,
scan shift 16 of 16, reset X check, floorplan check.

Cause and fix (commit ae93170)
------------------------------

The swap stage judges slew at the limit itself and can only change the
threshold voltage, and the ECO's ``repair_design`` judges estimated wires,
which put this net under the limit. Nothing in the flow judged the
extracted routes with a margin, or resized a driver on them.

The ECO stage now tightens the slew limit by 10 ps (to 310 ps) on the
extracted routes, and resizes the driver of each net with a pin over it: the
larger cells of the driver's family and threshold voltage, with the same
pins and outside the flow's dont-use list, are tried in order of drive, and
the first that brings every pin of the net under 310 ps is kept
(``reports/eco_resized.txt``). Clock nets, clock gates, ports and macros are
left alone and named in the log. What remains goes to ``repair_design`` as
before. The resized cell is the only one that may move, and its nets are
routed again.

Trial on build 1's databases (the ECO stage alone, same inputs, 12 threads):
``_067764_`` BUFx2 SLVT to BUFx3 SLVT, worst pin of the net 320.3 to
257.3 ps on the old routes; 0 cell displacement, 2 nets routed again, the
router 16 violations at iteration 0 and 0 after the first optimization
iteration. The result was extracted in a session of its own and timed with
SS and FF: 0 slew violations, ``_074804_/A1`` 256.3 ps, ``_074839_/A1``
255.9 ps, setup +15.7 ps at SS and hold +3.7 ps at FF, as before the ECO.
Sign-off was not run on the trial.

Build 2: commit ae93170 (SIGNOFF FAIL by 0.3 ps of hold at FF)
----------------------------------------------------------------

``make signoff`` ran in a new clone with an empty build folder from 01:11:04
to 03:49:28 and ended with status 2. The GDS was written at 03:25:34,
2 hours 14 minutes after the start.

==================  =========  ================================================
Stage               Time       Notes
==================  =========  ================================================
libs                2 s
synth               179 s
floorplan           9 s
global_place        478 s
stitch              7 s
place               122 s
cts                 1,916 s
skew                475 s
global_route        1,295 s
detail_route        1,295 s    0 violations (18,488 at iteration 0)
extract_route       26 s
views_libs_TT       1 s
clock_slew          35 s       worst 62.2 ps at TT, 3 pins over 56 ps
clock_route         820 s
extract_clock       29 s
clock_slew_after    36 s       worst 54.6 ps
eco_vt              85 s       one driver to SLVT for slew, 0 pins over 320 ps
eco                 1,106 s    one driver resized for slew (below)
finish              135 s
gds                 12 s
image_final         11 s
bumps               5 s
==================  =========  ================================================

The stages add up to 8,079 s, **2 hours 15 minutes**, to the bump file.

The global route's first repair round gave release 1.3's database this time
(equal in size, 328 bytes apart, against 9.4 million for build 1's), while
the detailed route again differed from both earlier builds (18,488 violations
at iteration 0; 0 at the end). The swap stage took the net of build 1 under
the limit (341.7 ps to under 320 ps with its driver in SLVT). The ECO found
two pins over its 310 ps margin on another net, and resized its driver:
``_090528_`` BUFx2 to BUFx3 (LVT), 311.2 to 252.9 ps on the old routes; the
router left 19 violations at iteration 0 and 0 after the first optimization
iteration. Sign-off's worst SS slew was then 308.9 ps (0 pins over).

Sign-off, the failing group and the verdict::

  FAIL  slack        34 of 36 items passed, 338 s
          fail hold/func/FF: -0.000322 ns (at least 0), ftl_data[126] to u_intake.skid_data[94]$_DFFE_PP_/D; 1 of 20292 endpoints miss, by 0.000322 ns in all
          fail hold/shift/FF: -0.000322 ns (at least 0), ftl_data[126] to u_intake.skid_data[94]$_DFFE_PP_/D; 1 of 20292 endpoints miss, by 0.000322 ns in all
  SIGNOFF FAIL fcs (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed: setup +12.3 ps at SS, hold +1.7 ps at SS, shift
setup +487 ps, TT clock-pin slew 54.6 ps, IR drop 1.755% (VDD) and 1.06%
(VSS), 58.0 mW, drc 0. The own checks all passed: rule check 0/0/0, skew
55.6 ps (SS) and 37.5 ps (FF), SLVT 1.07%, idle power 10.40%,
shifted-offset IR 1.56%, scan shift 16 of 16, reset X check, floorplan check.

Cause and fix (commit 2959268)
------------------------------

The ECO passes hold through when its own worst hold is at least 0. Its own
figure for the failing endpoint was +2.8 ps at FF; sign-off read -0.3 ps.
On build 1 the same endpoint read +3.7 ps in the ECO and +1.3 ps in
sign-off, and on release 1.3 sign-off read +0.5 ps. The flow's timing of
this input path is 2.4 to 3.1 ps more optimistic than sign-off's, and the
path has had 3 to 4 ps in the flow's timing on every build, so it passes or
fails by chance. The cause of the gap (port budget from the tree's mean
arrival, or the extraction) was not traced.

The ECO now repairs hold when its worst hold is under 8 ps, to a margin of
8 ps (``repair_timing -hold -hold_margin 8``); a worst hold under 0 is
repaired to the flow's 15 ps as before. A trial on build 2's databases
found 3 endpoints within the margin and inserted 2 hold buffers (worst hold
8.4 ps in the repair's own timing); it was stopped in its detailed route
so that the build below could use the machine.

Build 2 continued at commit 2959268
-----------------------------------

The clone was fast-forwarded to 2959268 at 04:00:37 and ``make signoff``
ran again. Only the ECO stage's script changed, so the stages up to
``eco_vt`` were up to date and it reran the ECO, the finish, the GDS and
sign-off on build 2's layout.

``make signoff`` at 2959268 ended with status 0 at 04:47:36. The ECO took
1,274 s: the same slew resizing, then 3 endpoints within the 8 ps hold
margin and 2 hold buffers (``RSZ-0032``); the router left 25 violations at
iteration 0 and 0 after the first optimization iteration. The finish
stage's own figures: setup +12.3 ps at SS, hold +20.9 ps at SS and +8.4 ps
at FF. finish 153 s, gds 18 s.

Sign-off (``signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 8
--record``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 35 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 75 s
  PASS  crossings    6 of 6 items passed, 96 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  placement    4 of 4 items passed, 287 s
  PASS  lvs          7 of 7 items passed, 382 s
  PASS  coverage     3 of 3 items passed, 410 s
  PASS  parasitics   3 of 3 items passed, 438 s
  PASS  electrical   13 of 13 items passed, 438 s
  PASS  slack        36 of 36 items passed, 439 s
  PASS  corners      11 of 11 items passed, 439 s
  PASS  grid         7 of 7 items passed, 446 s
  PASS  bench        16 of 16 items passed, 499 s
  PASS  power        4 of 4 items passed, 800 s
  PASS  macros       11 of 11 items passed, 802 s
  PASS  rtl          6 of 6 items passed, 874 s
  PASS  routing      6 of 6 items passed, 1067 s
  PASS  gatesim      24 of 24 items passed, 1083 s
  PASS  ir           2 of 2 items passed, 1141 s
  PASS  constrained  19 of 19 items passed, 1158 s
  PASS  clocks       16 of 16 items passed, 1158 s
  PASS  exceptions   3 of 3 items passed, 1158 s
  PASS  sdc          23 of 23 items passed, 1159 s
  PASS  drc          3 of 3 items passed, 1190 s
  PASS  mutants      2 of 2 items passed, 1323 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +12.3 ps at SS; hold +15.1 ps at SS and +5.2 ps at FF, both
now at ``iss_credit[1]`` to ``u_status.credit_pulse[1]``; shift setup +487
ps; TT clock-pin slew 54.6 ps; worst SS slew 308.9 ps; IR drop 1.755% (VDD)
and 1.06% (VSS); 58.0 mW; drc 0. The own checks all passed: rule check
0/0/0, skew 55.6 ps (SS) and 37.5 ps (FF), SLVT 1.07% (848 of 79,329),
idle power 10.40%, shifted-offset IR 1.56%, scan shift 16 of 16, reset X
check, floorplan check. ``runs/signoff.csv`` holds this run's figures; the
layout picture is ``runs/release-1.4_layout.png`` and the ECO's resizing
report ``runs/release-1.4_eco_resized.txt``.

This is a signed-off layout of commit 2959268, but like release 1.3 it is not
one unbroken command: the stages up to ``eco_vt`` ran at ae93170, whose
inputs to them are the same. An unbroken ``make signoff`` of 2959268 has not
run; with the build-to-build differences seen here, its hold and slew
margins are what that run would judge.


Build 3: commit 97bf103 (SIGNOFF PASS)
--------------------------------------

Commit 97bf103 has the flow of 2959268 (the commits between add records
only). A fresh clone, ``build`` a link to an empty cache folder, ``make
signoff`` started at 05:01:09 and left alone to its end. It ended with
status 0 at 08:05:23; the GDS was written at 07:39:09, 2 hours 38 minutes
after the start. Other runs shared the machine: the reference-register
trial below (05:14 to 06:12: 8 and 12 threads, then sign-off on 6 jobs)
and the first build of release 1.5 from 06:14 on (8 and 12 threads), whose
detailed route began after this build's ECO. The stage times are longer
than build 2's for that reason (8,079 s to the GDS there).

==================  =========  ================================================
Stage               Time       Notes
==================  =========  ================================================
libs                2 s
synth               197 s
floorplan           10 s
global_place        599 s
stitch              12 s
place               138 s
cts                 2,289 s    ``optimize_mirroring``: 31,240 instances
skew                634 s
global_route        1,682 s    round 2 kept: setup -7.9 ps at SS
detail_route        1,520 s    18,505 violations at iteration 0, 0 at the end
extract_route       29 s
clock_slew          34 s       worst TT clock pin 62.2 ps, 3 over 56 ps
clock_route         774 s      1 leaf net and 6 trunk nets routed again
extract_clock       28 s
clock_slew_after    32 s       worst TT clock pin 54.3 ps, 0 over 56 ps
eco_vt              95 s       1 driver to SLVT for slew
eco                 1,255 s    1 driver resized, 3 hold endpoints, 2 buffers
finish              129 s
gds                 15 s
bumps               6 s
==================  =========  ================================================

The stages add up to 9,475 s to the GDS. The ECO resized ``_067764_``
(BUFx2 SLVT to BUFx3 SLVT, 318.4 to 254.2 ps), the driver of build 1's
failing net, and found 3 endpoints within its 8 ps hold margin (worst hold
+3.3 ps at FF in its own timing). The finish stage's own figures: setup
+11.0 ps at SS, hold +21.2 ps at SS and +9.0 ps at FF.

Build 3's global and detailed routes (``5_1_grt.odb``, ``5_2_route.odb``)
are the same bytes as release 1.3's, though its tree-stage output is not;
builds 1 and 2 wrote other routes. Its layout is thus release 1.3's up to
the clock repair, with the ECO of 2959268 on it.

Sign-off (``signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 8
--record``, from ``make signoff``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 26 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 52 s
  PASS  placement    4 of 4 items passed, 53 s
  PASS  crossings    6 of 6 items passed, 82 s
  PASS  grid         7 of 7 items passed, 105 s
  PASS  equiv        6 of 6 items passed, 210 s
  PASS  bench        16 of 16 items passed, 236 s
  PASS  coverage     3 of 3 items passed, 252 s
  PASS  lvs          7 of 7 items passed, 327 s
  PASS  macros       11 of 11 items passed, 362 s
  PASS  electrical   13 of 13 items passed, 363 s
  PASS  parasitics   3 of 3 items passed, 366 s
  PASS  corners      11 of 11 items passed, 367 s
  PASS  slack        36 of 36 items passed, 367 s
  PASS  power        4 of 4 items passed, 606 s
  PASS  rtl          6 of 6 items passed, 824 s
  PASS  ir           2 of 2 items passed, 917 s
  PASS  gatesim      24 of 24 items passed, 1140 s
  PASS  exceptions   3 of 3 items passed, 1254 s
  PASS  constrained  19 of 19 items passed, 1254 s
  PASS  clocks       16 of 16 items passed, 1254 s
  PASS  sdc          23 of 23 items passed, 1255 s
  PASS  drc          3 of 3 items passed, 1353 s
  PASS  routing      6 of 6 items passed, 1385 s
  PASS  mutants      2 of 2 items passed, 1531 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +11.0 ps at SS (``u_intake.in_data[91]`` to ``_125110_/ENA``);
hold +6.2 ps at FF and +15.4 ps at SS, both at ``iss_credit[1]`` to
``u_status.credit_pulse[1]``; shift setup +487 ps; TT clock-pin slew
54.3 ps (0 of 9,361 pins over 60 ps); worst SS slew 305.2 ps, 0 pins over
320 ps; IR drop 1.755% (VDD) and 1.06% (VSS); 58.0 mW; 0 of 79,811 signal
nets open, 0 shorts, drc 0. The own checks of the same run all passed:
rule check 0 trunk segments off M6/M7, 0 unpadded pin-dense instances, 0
shapes on reserved tracks; clock skew 55.3 ps (SS) and 37.2 ps (FF); SLVT
1.07% (848 of 79,329); idle power 10.40%; shifted-offset IR 1.56% (10.90
mV on VSS); scan shift 16 of 16 chains; reset X check; floorplan check 33
of 33. ``runs/signoff.csv`` holds this run's figures; the layout picture
``runs/release-1.4_layout.png`` and the ECO's resizing report
``runs/release-1.4_eco_resized.txt`` are this build's.

Release bars: ``signoff run signoff/fcs.toml --release --out <own folder>
-j 4`` in the same clone on the same build. A first start at 08:10 was
stopped at 08:17 so that its memory would not meet the next build's
detailed route (28 GB); the second ran from 09:09 and ended with status 0
at 09:47:58::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group's line was PASS or the same N/A as above. The views were
not built for this build.

This is the first unbroken ``make signoff`` from an empty build folder that
passed sign-off. The FF hold margin that the ECO's 8 ps repair left is
6.2 ps in sign-off; the flow's finish stage read 9.0 ps (C13's gap).

The flow's hold reading of the input path (design review C13)
-------------------------------------------------------------

The SDC counts every port budget from the register nearest the mean clock
arrival, which it picks when it is read, on the parasitics loaded at that
moment. Sign-off reads the extracted routes first and picks the register
at each corner alone (FF: ``u_coalesce.table_data[42]``). The swap stage
and the ECO read the SDC before the extracted routes, so they picked it on
cell delays alone and as one register for SS and FF together
(``g_channel[13].u_channel.entry_die[3][0]``). Sessions on build 2's
routed layout (``5_2_clock.odb`` with its SPEF), timing the hold of
``ftl_data[126]`` to ``u_intake.skid_data[94]`` at FF:

====================================  ===========  ==============================
Session                               FF hold      Register picked
====================================  ===========  ==============================
SDC, then SPEF; SS and FF (the flow)  +2.83 ps     ``entry_die[3][0]``
SPEF, then SDC; SS and FF             +1.18 ps     ``entry_starved[10]``
SPEF, then SDC; FF alone              -0.32 ps     ``table_data[42]``
sign-off (build 2)                    -0.3 ps      ``table_data[42]``
====================================  ===========  ==============================

On the final layout of build 2 continued the same three sessions read the
path at +14.3, +12.7 and +11.2 ps, and the worst FF hold at +8.4, +6.7 and
+5.2 ps; sign-off read +5.2 ps. The session at FF alone gives sign-off's
figures, so the pick of the register is the whole of the gap that C12
names.

The change: ``flow/load.tcl`` reads the SPEF that a stage names before the
SDC, the swap stage and the ECO name the routed layout's, and the finish
stage reads the SDC after its own extraction. A two-corner session still
picks one register for both corners, which read the path 1.5 ps better
than FF alone on build 2's layout; the ECO's 8 ps hold margin covers that.

Trial on build 2's layout: the clone of build 2, with the change, ran the
swap stage, the ECO, the finish, the GDS and the bump file by hand (the
change is in ``flow/load.tcl``, which every stage from the global placement
reads, so ``make`` would have rebuilt from there), beside build 3's
synthesis to clock tree stages, 05:14 to 05:41:

* eco_vt 113 s: worst hold at FF +1.2 ps before and after (+2.8 ps without
  the change); 1 driver to SLVT for slew, as before.
* eco 1,276 s: 1 driver resized for slew, 4 hold endpoints, 3 hold buffers.
* finish 167 s: setup +12.3 ps at SS, hold +21.8 ps at SS and +9.9 ps at FF.

Sign-off on that layout (``signoff run signoff/fcs.toml --out <own folder>
-j 6``, 05:41 to 06:12)::

  SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +12.3 ps at SS; hold +8.4 ps at FF (``iss_credit[6]`` to
``u_status.credit_pulse[6]``) and +19.6 ps at SS; shift setup +487 ps;
58.0 mW. The flow's own final figures read FF hold 1.5 ps and SS hold
2.2 ps better than sign-off. This trial is not a build: an unbroken
``make signoff`` with the change is what judges it.
