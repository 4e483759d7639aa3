release-1.6: trunk routed first, no mirroring, views that a chip can close with
===============================================================================

Release 1.5 was signed off on one build, and a second clean build of its flow
failed the rule check with 3 trunk segments off M6/M7. Commit ac192c3 changes
the flow in three ways (design review H2 and H6):

* The clock trunk (36 nets from ``clk`` to the 23 top-level gates) routes
  alone on its M6/M7 guides, each guide given a twin on the other trunk layer,
  with every other signal net hidden from the router (stage ``trunk_route``).
  The stage fails if the trunk has a shape off M6/M7 outside the pins' via
  stacks, by the rule check's own reading. Every later detailed route (the
  signal route, the clock repair and the ECO) holds the trunk's shapes as
  fixed special wiring of a net of their own and hides the trunk nets.
* The rule check runs on the detailed route's own output (stage
  ``route_rule_check``), and the clock repair mends slew only.
* The tree and skew stages no longer run ``optimize_mirroring``, and the GDS
  is written without timestamps.

The same commit carries the new view generator (run views5, design review
H1) and ``make check-mutant32`` (design review H5).

Two faults were met while the held route was built, on release 1.5's global
routes: the router stops on DRT-0218 when a special net keeps its guides, so
held and hidden nets' guides are kept aside and made again; and it crashed
(signal 11 in ``dbITerm::setAccessPoint``) when the trunk route's partial
access points were left in the database, so the signal route drops them
first. Special wires on the trunk nets themselves crashed the same way, and
static timing skips special nets, so the trunk is held only while a router
runs.

Trial on release 1.5's layout
-----------------------------

Release 1.5's ``5_1_grt.odb`` was routed with the new stages by hand, and the
stages after them ran with ``make gds -o detail-route``: trunk route 0
violations and 1,248 shapes, 0 off M6/M7; signal route 0 violations after its
last iteration (25 min 34 s, 29.2 GB peak), trunk unchanged; rule check PASS on
``5_2_route.odb`` and on ``6_final.odb``; the finish stage read setup +12.2 ps
at SS and hold +9.0 ps at FF. Sign-off did not run on this trial.

Build 1: commit ac192c3 (SIGNOFF FAIL)
--------------------------------------

A fresh clone, ``build`` a link to an empty cache folder, ``make signoff``
started at 17:57:26 and was left alone. It ended with status 2 at 21:14:26;
the GDS was written at 20:38:01, 2 hours 41 minutes after the start. The
flow ran on 8 threads and the detailed router on 12. The machine was shared:
the trial above ran its signal route and later stages during this build's
global placement to skew, and the repeat runs below ran beside it.

==================  =========  ================================================
Stage               Time       Notes
==================  =========  ================================================
synth               229 s
floorplan           14 s
global_place        773 s
stitch              6 s
place               156 s
cts                 2,225 s    no mirroring: legalised HPWL 473,053 um kept
skew                611 s      setup -0.1 ps, hold +15.0 ps at FF (estimates)
global_route        1,505 s    round 2 kept: setup -13.5 ps at SS
trunk_route         184 s      0 violations, 1,264 shapes, 0 off M6/M7
detail_route        1,482 s    17,681 violations at iteration 0, 0 at the end
route_rule_check    89 s       PASS: 0 trunk segments off M6/M7
extract_route       32 s
clock_slew          40 s       worst TT clock pin 62.5 ps, 6 over 56 ps
clock_route         779 s      2 leaf nets lifted, 0 violations, trunk held
extract_clock       34 s
clock_slew_after    41 s       worst TT clock pin 49.1 ps, 0 over 56 ps
eco_vt              98 s       1 driver to SLVT for slew; setup +11.8 ps
eco                 1,151 s    1 driver resized, 1 hold buffer, 0 violations
finish              155 s      setup +11.8 ps at SS, hold +8.7 ps at FF
gds                 19 s
==================  =========  ================================================

Sign-off (``signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 8
--record``, from ``make signoff``) failed in two groups::

  FAIL  routing      5 of 9 items passed, 1563 s
        fail rules/Corner_Spacing/M3: 2 ... delaynet_123_clk and net10619 at 161.487 102.667 um
        fail rules/Corner_Spacing/M4: 7 ... _018113_ and clk at 81.625 85.332 um ...
        fail rules/Lef58EolKeepOut/M4: 3 ... _019293_ and clknet_leaf_2_clk at 29.353 101.952 um ...
        fail rules/Lef58SpacingEndOfLine/M4: 1 ... _019293_ and clknet_leaf_2_clk at 29.353 101.964 um
  FAIL  drc          3 of 5 items passed, 1599 s
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (161.49, 102.67)
        fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (29.34, 101.96), (29.36, 101.96)
  SIGNOFF FAIL fcs (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Every other group passed: lock, size, structure, design, crossings, equiv,
lvs, placement, coverage, bench, grid, power, electrical, parasitics, slack,
corners, ir, macros, rtl, gatesim, mutants, constrained, clocks, exceptions,
sdc and goals. Its figures: setup +11.8 ps at SS, hold +8.5 ps at FF and
+13.8 ps at SS, TT clock-pin slew 49.1 ps, IR drop 1.755% (12.3 mV), 58.04
mW, 0 of 79,733 signal nets open, 0 shorts, 79,251 placed cells. Every own
check passed: rule check 0 trunk segments off M6/M7, 0 unpadded pin-dense
instances, 0 shapes on reserved tracks; clock skew 54.2 ps (SS) and 39.5 ps
(FF); SLVT 0.97% (766 of 79,251); idle power 10.41%; shifted-offset IR 1.56%;
scan shift 16 of 16 chains; reset X check; floorplan check 33 of 33.
``runs/signoff.csv`` keeps release 1.5's figures, since this run did not pass.
The layout picture is ``runs/release-1.6_layout.png``.

Cause. All 13 routing markers pair a trunk net with another net, on M3 or
M4, where the trunk's via stacks climb from the cell pins to M6. While the
trunk was held as special wiring, the detailed router kept the other nets off
its shapes (0 shorts) but did not apply corner spacing and the end-of-line
rules against them, and its own check counted 0 violations. The flow's held
route therefore leaves rule breaks that only sign-off sees. The trial on
release 1.5's layout did not run sign-off, so this was first seen here. The
next step is a last detailed route with the trunk released, so that the
router checks these rules against the trunk's own shapes, judged by the rule
check on its output; it was not run in this session.

Trunk layers. The rule check on the detailed route's own output, before any
repair, passed with 0 trunk segments off M6/M7, as did the trunk route, the
clock repair (before and after its route) and the rule check on the final
database.

Timing and wire length against release 1.5. Without mirroring the
legalised HPWL after the tree stays at 473,053 um, where release 1.5's pass
took it to 465,149 um (-1.7%); the routed wire length is 545,085 um against
544,446 um (+0.1%). Setup on the extracted routes before the swap was +11.8
ps against release 1.5's +15.6 ps; the trial on release 1.5's own placement
with the new route read +12.2 ps, so the route order, not the dropped
mirroring, accounts for most of the 3.8 ps. The two were not separated further.

Views
-----

``make views`` (status 0, 21:14 to 21:30) and ``make views-readback``
(status 0, 21:33) ran in the same clone on this build, with the view
generator of run views5. The views now include an early view per corner
(``fcs_SS_early.lib`` and so on) and ``fcs_resets.sdc``::

  [fcs] readback lef PASS: 0 problems
  [fcs] readback gds PASS: 0 problems
  [fcs] readback timing SS PASS: 0 problems
  [fcs] readback timing TT PASS: 0 problems
  [fcs] readback timing FF PASS: 0 problems

======  ===========================  ===========================  ==============================
Corner  Most optimistic, derates     Most pessimistic, derates    Most pessimistic, no derates
======  ===========================  ===========================  ==============================
SS      +1.5 ps, ``cfg_rdata[20]``   -1.3 ps, ``cfg_rdata[20]``   -42.3 ps, ``ftl_data[127]``
TT      +1.4 ps, ``cfg_rdata[20]``   -1.2 ps, ``cfg_rdata[20]``   -31.3 ps, ``ftl_data[127]``
FF      +1.3 ps, ``cfg_rdata[20]``   -1.2 ps, ``cfg_rdata[20]``   -25.0 ps, ``ftl_data[127]``
======  ===========================  ===========================  ==============================

The optimistic residual is output setup at ``cfg_rdata[20]``, 1.5 ps at SS,
within the 5 ps tolerance but not pessimistic: the clock-to-output table is
taken at the model's load and reads low at the SDC's 5 fF (run views5). The
release bars (``signoff run --release``) were started after the read-back
and stopped, since the sign-off run had already failed.

Repeat runs
-----------

Each stage ran a second time on build 1's own input database, in a folder of
its own, at the same pinned thread counts, with
``scripts/repeat_stage.sh BUILD REPEAT STAGE``; its outputs were compared
with build 1's byte for byte (a SPEF without its ``*DATE`` line). The repeat
runs started as build 1 finished each stage, one at a time and only with
memory to spare, so the heavy routes waited for the end of build 1's
``make signoff``. The first 16 hex digits of each SHA-256:

================  ==========================  ==================  ========
Stage             Output                      SHA-256 (16)        Result
================  ==========================  ==================  ========
synth             ``1_synth.v``               902120b7d425731d    same
floorplan         ``2_floorplan.odb``         63a78c7aba8b2f9d    same
global_place      ``3_1_global.odb``          dad05d35b8eaf27e    same
stitch            ``3_2_stitched.odb``        925ddde83f5559dc    same
place             ``3_place.odb``             9d37ec3117cf033b    same
cts               ``4_0_tree.odb``            4e2cbfca08321d97    same
cts               ``4_cts.odb``               b725265f1a6758b3    same
skew              ``4_1_skew.odb``            dc5836b91b05d4cd    same
global_route      ``5_1_grt.odb``             020c9234fb9e08d0    same
trunk_route       ``5_2_trunk.odb``           fb61ada91bc9da7a    same
detail_route      ``5_2_route.odb``           916ea225200cf23d    same
extract_route     ``5_2_route.spef``          ad2715a9abbe6759    same
clock_slew        ``clock_slew_tt.txt``       cee6e89da63a3d5f    same
clock_route       ``5_2_clock.odb``           a02077c29879098f    same
extract_clock     ``5_2_clock.spef``          88a29e429512d853    same
eco_vt            ``5_3_vt.odb``              b294015585651436    same
eco               ``5_4_eco.odb``             e902a9e6038653e4    same
finish            ``6_final.odb``             38ccba23d0adf64b    same
finish            ``6_final.def``             310157f03285d830    same
finish            ``6_final.v``               3e8c47e04c3144ab    same
finish            ``6_final.spef``            ace4c72e9698b4ae    same
gds               ``6_final.gds``             e0e58e86861b59c5    same
================  ==========================  ==================  ========

The tree stage, which differed between every two builds of release 1.5's
flow, now repeats, and so does every later stage that ran twice, the clock
repair's and the ECO's held routes on 12 and 8 threads among them, through
to the GDS. The repeat of ``detail_route`` was stopped twice by the runner's
memory guard (its 29 GB route met build 1's sign-off and then the release
bars); its third run, alone among the heavy stages, took 1,585 s and wrote
the same bytes. Every stage of the flow has now run twice on one input with
the same result.

Build 2: commit ac6296d (SIGNOFF FAIL)
--------------------------------------

Commit ac6296d adds the stage ``route_clean`` after the ECO: one more
detailed route with nothing held or hidden and the trunk's 36 nets written
with FIXED wiring, which the router keeps as it is, checks against, and
does not rip up (``scripts/detail_route.py``). The trunk's wires are
re-encoded op by op, compared op by op and shape by shape, written back as
ROUTED after the route, and the stage fails if any trunk wire changed.
Before the build, the re-encoding was tried on a small routed block (the
ASAP7 example design of the installed flow scripts, routed for this): five
nets written FIXED came back unchanged after the router, and a net left free
and stripped was reported changed (``tests/fixed_wire_probe.py``, ``good``
and ``bad``, both as expected).

A fresh clone of ac6296d, ``build`` a link to an empty cache folder, ``make
signoff`` started at 23:02:35 and was left alone. It ended with status 2 at
02:09:37; the GDS was written at 01:45:03, 2 hours 42 minutes after the
start. The machine was otherwise idle, apart from the two probe runs above
(4 threads, a few minutes, during synthesis).

After the patch pass was added, the probe was extended with the patch
stage's own reading (wires and vias shape for shape, patches not fewer) and
run again on the same small block with 2 threads: ``good`` reported no
change in either reading and ``bad`` reported the stripped net in both, as
expected (exit 0 both).

==================  =========  ================================================
Stage               Time       Notes
==================  =========  ================================================
synth               247 s
floorplan           10 s
global_place        582 s
stitch              7 s
place               108 s
cts                 1,965 s
skew                619 s
global_route        1,797 s
trunk_route         159 s      0 violations, 1,264 shapes, 0 off M6/M7
detail_route        1,255 s    0 violations at the end
route_rule_check    70 s       PASS: 0 trunk segments off M6/M7
extract_route       26 s
clock_slew          32 s
clock_route         716 s
extract_clock       26 s
clock_slew_after    34 s
eco_vt              92 s       1 driver to SLVT for slew; setup +11.8 ps
eco                 1,077 s
route_clean         769 s      4 violations at iteration 0, 0 at the end;
                               8 nets changed, the trunk unchanged; 28.4 GB
finish              134 s
gds                 13 s
==================  =========  ================================================

Every output from synthesis to the ECO's ``5_4_eco.odb`` has the same
SHA-256 as build 1's (the table under Repeat runs; the SPEFs without their
``*DATE`` line): two clean builds of the flow, on two commits that differ
only in the stage after the ECO, wrote the same bytes to that point.

Sign-off, from ``make signoff``::

  FAIL  drc          3 of 4 items passed, 1262 s
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (161.49, 102.67) in fcs
  FAIL  routing      5 of 6 items passed, 1314 s
        fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt:
        clknet_4_9_0_u_clock_ctrl.g_gate[22].u_gate.gated_clk and delaynet_144_clk at 104.715 143.083 um,
        delaynet_123_clk and net10619 at 161.487 102.667 um
  SIGNOFF FAIL fcs (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Every other group passed: lock, size, structure, placement, design,
crossings, equiv, grid, lvs, parasitics, electrical, corners, slack, bench,
macros, power, coverage, ir, gatesim, rtl, exceptions, clocks, constrained,
sdc, mutants and goals. Its figures: setup +11.9 ps at SS, hold +8.7 ps at
FF, +11.1 ps at SS and +14.6 ps at TT, TT clock-pin slew 49.1 ps, skew 53.1
ps, IR drop 1.755% (12.3 mV), 58.04 mW, wire length 544,248 um, 79,251
placed cells. Every own check passed: rule check 0 trunk segments off M6/M7,
0 unpadded pin-dense instances, 0 shapes on reserved tracks; clock skew 54.2
ps (SS) and 39.5 ps (FF); SLVT 0.97% (766 of 79,251); idle power 10.41%;
shifted-offset IR 1.56%; scan shift 16 of 16 chains; reset X check;
floorplan check. ``runs/signoff.csv`` keeps release 1.5's figures, since
this run did not pass.

The clean route took the routing markers from build 1's 13 to 2 and the drc
markers from 3 to 1; the nets it moved include ``_018113_`` and
``_019293_``, two of build 1's marker nets (``runs/release-1.6_route_clean.txt``).
The 2 left are M3 corner-spacing breaks where a trunk via's M3 pad meets
another net's M3 wire. The clean route did not count them.

Cause of the 2, and the patch pass
----------------------------------

The clean route's output was routed once more by hand, with the trunk as
ordinary ROUTED nets (no hold, no FIXED wiring). The router's first
iteration ended with 0 violations, and it changed two nets only, the two
trunk nets of the markers, ``delaynet_123_clk`` and ``delaynet_144_clk``:
their wires and vias are the same shape for shape, and each gained one
patch, an 18 x 1 nm M3 rectangle (``rect -9 -18 9 -17`` from its point),
which fills the corner. The router mends such corners with a patch on the
net's own wire, and it writes nothing back to a net whose wiring is FIXED,
so the FIXED pass cannot mend a corner of the trunk's own shapes, and the
held route (trunk as special wiring of another net) could not either. The
trunk's shape count and its shapes off M6/M7 (0) did not change.

The flow therefore gains a last stage, ``route_patch``: the same route with
the trunk ordinary, which fails if a trunk wire or via changes or a trunk
net loses a patch, or if the trunk has shapes off M6/M7 (commit after
ac6296d, see below).

Trial of the patch pass on build 2 (SIGNOFF PASS, not a release)
-----------------------------------------------------------------

Build 2's folder was copied, and in a clone with the ``route_patch`` stage
(the change committed as 7347f63) ``make gds -o route-clean`` ran the new
stage on build 2's ``5_5_clean.odb``, then the finish stage and the GDS
(route_patch 472 s: 0 violations at the end; 2 nets changed, the two trunk
nets, one patch each; 0 trunk wires or vias changed; 0 shapes off M6/M7;
``runs/release-1.6_route_patch.txt``). Its ``5_6_patch.odb`` has the same
SHA-256 (8fd6957424e2b498) as the hand run above, on the same input.
Then ``signoff run signoff/fcs.toml --out build/signoff/trial -j 8`` (no
``--record``) and the own checks but the floorplan check, which the copied
folder would have rebuilt from synthesis::

  PASS  routing      6 of 6 items passed, 1075 s
  PASS  drc          3 of 3 items passed, 1095 s
  SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed, record included. Figures: setup +11.9 ps at SS (+489 ps
in shift), hold +8.7 ps at FF, +11.1 ps at SS, +14.6 ps at TT, TT clock-pin
slew 49.1 ps, skew 53.1 ps, IR drop 1.755% (12.3 mV), 58.04 mW, 0 router
violations, 0 drc markers, 544,248 um of wire, 79,251 placed cells. Own
checks: rule check PASS (0 trunk segments off M6/M7, 0 unpadded pin-dense
instances, 0 shapes on reserved tracks), clock skew 54.2 ps (SS) and 39.5 ps
(FF), SLVT 0.97%, idle power 10.41%, shifted-offset IR 1.56%, scan shift 16
of 16 chains, reset X check, all PASS. The layout picture
drawn from this trial's GDS is byte for byte build 1's
``runs/release-1.6_layout.png``, at its 1,200 pixel width.

This is not release 1.6: the layout was not made by one unbroken ``make
signoff`` of one commit, the views were not built on it, and ``--release``
was not run. The next build of the commit that carries ``route_patch``,
from a clean checkout, is the release candidate. Its stages up to the ECO
are expected to write build 1's and build 2's bytes again, and its clean
route build 2's (see Repeat runs).

Repeat runs of the new stages
-----------------------------

``scripts/repeat_stage.sh`` on build 2's folder: ``route_clean`` ran again in
826 s on build 2's ``5_4_eco.odb`` and wrote the same ``5_5_clean.odb``
(32b8bf6459f7ed48). The patch pass on that database, by hand and as the
stage, wrote the same ``5_6_patch.odb`` (above), and the stage run again on
the trial's folder wrote it once more (432 s). The finish stage and the GDS
run again on the trial's inputs wrote the same bytes:

================  ==========================  ==================  ========
Stage             Output                      SHA-256 (16)        Result
================  ==========================  ==================  ========
route_clean       ``5_5_clean.odb``           32b8bf6459f7ed48    same
route_patch       ``5_6_patch.odb``           8fd6957424e2b498    same
finish            ``6_final.odb``             b47ef99161a7ba6a    same
finish            ``6_final.def``             e426a46c92ecac6f    same
finish            ``6_final.v``               3e8c47e04c3144ab    same
finish            ``6_final.spef``            289030954317046d    same
gds               ``6_final.gds``             941bcdc3ccd68676    same
================  ==========================  ==================  ========

Views of the trial layout
-------------------------

``make views-only`` and ``make views-readback`` in the trial's clone, on
its final database (status 0 both): the views' rule check PASS, and::

  [fcs] readback lef PASS: 0 problems
  [fcs] readback gds PASS: 0 problems
  [fcs] readback timing SS PASS: 0 problems
  [fcs] readback timing TT PASS: 0 problems
  [fcs] readback timing FF PASS: 0 problems

The extremes are build 1's to 0.1 ps: most optimistic with the derates +1.5
ps at SS, +1.4 ps at TT, +1.3 ps at FF, all output setup at
``cfg_rdata[20]``; most pessimistic with the derates -1.3, -1.2 and -1.2 ps
(output hold, ``cfg_rdata[20]``); without derates -42.3, -31.3 and -25.0 ps
at ``ftl_data[127]``.

Release build: commit f4dd65a (SIGNOFF PASS)
--------------------------------------------

A fresh clone of f4dd65a (flow of 7347f63), ``build`` a link to an empty
cache folder, ``make signoff`` started at 15:36:56 and was left alone. It
ended with status 0 at 19:28:26; the GDS was written at 19:01:49, 3 hours 25
minutes after the start. The machine was shared with a build of the mended
RTL (run rtl2) from synthesis to global route, a bench and mutant run and
one CI run, and the release build was run at nice 10 from the clean route
on.

==================  =========  ================================================
Stage               Time       Notes
==================  =========  ================================================
synth               238 s
floorplan           13 s
global_place        569 s
stitch              7 s
place               127 s
cts                 2,312 s
skew                589 s
global_route        1,868 s
trunk_route         195 s
detail_route        1,948 s
route_rule_check    110 s      PASS: 0 trunk segments off M6/M7
extract_route       40 s
clock_slew          56 s
clock_route         1,163 s
extract_clock       40 s
clock_slew_after    44 s
eco_vt              107 s
eco                 1,366 s
route_clean         853 s      0 violations at the end; 8 nets changed, the
                               trunk unchanged
route_patch         468 s      0 violations; one patch on each of
                               ``delaynet_123_clk`` and ``delaynet_144_clk``,
                               0 trunk wires or vias changed
finish              153 s      setup +11.9 ps at SS, hold +8.7 ps at FF
gds                 15 s
==================  =========  ================================================

Every output from synthesis to the GDS has the SHA-256 of build 1 and build 2
to the ECO (the table under Repeat runs), and of build 2's clean route and
the patch trial from there on (the table under Repeat runs of the new
stages), the SPEF without its ``*DATE`` line included: ``5_4_eco.odb``
e902a9e6038653e4, ``5_5_clean.odb`` 32b8bf6459f7ed48, ``5_6_patch.odb``
8fd6957424e2b498, ``6_final.odb`` b47ef99161a7ba6a, ``6_final.gds``
941bcdc3ccd68676. Three clean builds of the flow thus wrote one layout, and
the trial that sign-off passed is that layout. The layout picture is
``runs/release-1.6_layout.png`` again, byte for byte.

Sign-off, from ``make signoff`` (``--record``)::

  PASS  routing      6 of 6 items passed, 1321 s
  PASS  drc          3 of 3 items passed, 1420 s
  PASS  mutants      2 of 2 items passed, 1558 s
  SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passed. Figures: setup +11.9 ps at SS (+489 ps in shift), hold
+8.7 ps at FF, +11.1 ps at SS, +14.6 ps at TT, TT clock-pin slew 49.1 ps,
skew 53.1 ps, port skew 27.4 ps, IR drop 1.755% (12.3 mV), 58.04 mW, 0 drc
markers, 544,248 um of wire, 68,688 cells after synthesis and 79,251 placed.
Own checks, all PASS: floorplan check, rule check (0 trunk segments off
M6/M7, 0 unpadded pin-dense instances, 0 shapes on reserved tracks), clock
skew 54.2 ps (SS) and 39.5 ps (FF), SLVT 0.97% (766 of 79,251), idle power
10.41%, shifted-offset IR 1.56% (10.90 mV on VSS), scan shift 16 of 16
chains (9,361 flops), reset X check.

``make views`` (status 0, 19:28 to 19:42) and ``make views-readback``
(status 0, 19:44) ran in the same clone on this build, at nice 10. The
views' rule check passed (0 trunk segments off M6/M7, 0 unpadded pin-dense
instances, 0 shapes on reserved tracks), and::

  [fcs] readback lef PASS: 0 problems
  [fcs] readback gds PASS: 0 problems
  [fcs] readback timing SS PASS: 0 problems
  [fcs] readback timing TT PASS: 0 problems
  [fcs] readback timing FF PASS: 0 problems

======  ===========================  ===========================  ==============================
Corner  Most optimistic, derates     Most pessimistic, derates    Most pessimistic, no derates
======  ===========================  ===========================  ==============================
SS      +1.5 ps, ``cfg_rdata[20]``   -1.3 ps, ``cfg_rdata[20]``   -42.3 ps, ``ftl_data[127]``
TT      +1.4 ps, ``cfg_rdata[20]``   -1.2 ps, ``cfg_rdata[20]``   -31.3 ps, ``ftl_data[127]``
FF      +1.3 ps, ``cfg_rdata[20]``   -1.2 ps, ``cfg_rdata[20]``   -25.0 ps, ``ftl_data[127]``
======  ===========================  ===========================  ==============================

The release bars, ``signoff run signoff/fcs.toml --release --out
build/signoff/fcs-release -j 8``, then ran on the same build (19:45 to
20:09, status 0)::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.6 is this build of f4dd65a. Its RTL is the one frozen at 55b1483,
before the sweep and register-reset fixes of run rtl2.
