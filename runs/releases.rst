Releases
========

Each release is named by the commit that its run built. The tags ``v1.0`` to ``v1.3`` are not carried with this
branch, so they are not used here. Releases 1.0 and 1.1, and commit a56eadb, are not in this repository's history,
and their records are what remains of them. The records give times of day only, so each date below is that of the
commit that added the record.

=======  =========  ==========  ==============  ==================
Release  Commit     Date        Signed off      Record
=======  =========  ==========  ==============  ==================
1.6      f4dd65a    2026-12-24  yes (build 3)   release-1.6
1.5      d347633    2026-12-23  yes             release-1.5
1.4      97bf103    2026-12-23  yes (build 3)   release-1.4
1.3      235f670    2026-12-22  yes             release-1.3
1.2      0f34640    2026-12-22  no              release-1.2
1.1      a56eadb    2026-12-22  no              release-1.1
1.0      561b19e    2026-12-21  no              release-1.0
=======  =========  ==========  ==============  ==================

Release 1.6
-----------

Commit f4dd65a, one unbroken ``make signoff`` from an empty build folder, 3 hours 25 minutes to the GDS on a shared
machine, gave ``SIGNOFF PASS fcs: 28 passed`` with every own check passing: setup +11.9 ps at SS, hold +8.7 ps at
FF, skew 54.2 ps. Its views read back within 5 ps at every corner, and the release bars passed (29 passed). The clock trunk routes alone on M6/M7 before any other net and is held through every later route,
and two last route passes, with the trunk's wires FIXED and then as ordinary nets, mend the corner and end-of-line
breaks that the held trunk hides from the router. The tree and skew stages no longer mirror cells, and every stage
repeats: the release build wrote the same bytes, the GDS included, as builds 1 (ac192c3) and 2 (ac6296d) up to the
ECO and as build 2's patch trial after it. Builds 1 and 2 failed sign-off in the routing and drc groups only, on 13
and 2 markers at the held trunk. The view generator writes early and late views with the derates in. Release 1.6
carries the RTL frozen at 55b1483, before the sweep and register-reset mend.

Release 1.5
-----------

Commit d347633, one unbroken ``make signoff`` from an empty build folder, 2 hours 56 minutes to the GDS on a shared
machine. Sign-off and the release bars of the same build::

  SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The swap stage and the ECO now read the extracted routes before the SDC, so the register that the port budgets
count from is picked on the routes, as sign-off picks it (design review C13). The flow's worst FF hold reads 0.4 ps
from sign-off's (10.1 against 9.7 ps), where release 1.4 read 2.8 ps apart. Every own check passed. The views were
built, and their LEF and GDS read back clean, while the Liberty read-back failed at every corner with release 1.3's
counts. The commits after d347633 change documents only.

A second ``make signoff`` of the same flow, at 9b05f86 from a fresh clone and an empty build folder on an otherwise
idle machine, gave ``SIGNOFF PASS fcs: 28 passed`` (setup +8.3 ps at SS, hold +8.8 ps at FF, skew 57.1 ps). Its
rule check failed with 3 trunk segments off M6/M7 on ``clknet_leaf_1_clk`` (an M5 wire between two M5/M6 vias near
(77.9, 88.6) um, away from any pin), so ``make signoff`` ended with status 2. The clock repair stage found 38 trunk
shapes off M6/M7 on 6 nets, then 19, and left 3 after its last retry. This build has no record of its own. Release
1.5's sign-off stands for its own build only, until a release routes the trunk on M6/M7 by construction and
repeats.

Release 1.4
-----------

Commit 97bf103, build 3, the first unbroken ``make signoff`` from an empty build folder that passed: 2 hours
38 minutes to the GDS, setup +11.0 ps at SS and hold +6.2 ps at FF::

  SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two ECO changes came from the failed builds. Build 1 (1757560) failed by 0.3 ps of SS slew, so the ECO now resizes
the driver of each net with a pin within 10 ps of the 320 ps limit on the extracted routes (ae93170). Build 2
(ae93170) failed by 0.3 ps of FF hold, so the ECO now repairs hold to an 8 ps margin (2959268). Build 2 continued at
2959268 passed, but not as one command. The record also holds the reference-register trial that led to release
1.5. The views were not built.

Release 1.3
-----------

Commit 235f670. The layout is the build of c3b1153, whose detailed route ran at 9284721, so it is not one unbroken
command. It took 2 hours 1 minute to the bump file. The first sign-off failed only on a stale pending row, and after
235f670 removed both rows::

  SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A clock repair stage now runs between the detailed route and the extraction that the timing ECOs read (8dd8a9f,
c3b1153). It times the clock pins at TT with the TT views alone and routes the leaf net of every pin over 56 ps
again on M6/M7 guides. It also strips every trunk net with shapes off M6/M7 outside its pin stacks and routes it
again with an M7 guide beside each M6 guide, and the reverse. On this build the worst clock pin went from 62.2 to
54.3 ps and the trunk shapes off M6/M7 from 29 to 0, in 11 minutes. A first version moved the leaf buffer to its
sinks' centre, the router laid the net on M2/M3, and the slew went to 75.5 ps, so it was replaced in the same build.
Hold at FF had 0.5 ps of margin. The views were built, and the Liberty read-back failed at every corner.

Release 1.2
-----------

Commit 0f34640, one unbroken ``make signoff`` from an empty build folder, 3 hours 39 minutes to the GDS::

  SIGNOFF FAIL fcs (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The trunk repeaters are spread from their drivers and every trunk guide is moved up to M6/M7, and the ECO retries
on DRT-1231. One clock pin's slew at TT was 62.2 ps against 60 ps, and the rule check failed with 29 trunk segments
off M6/M7. The views were built, their Liberty read-back failed at every corner, and ``signoff run --release``
was not run.

Release 1.1
-----------

Commit a56eadb on the branch ``release-1.1``, which is 5ab3fdb with the ECO's DRT-1231 retry and the idle-power
build change picked from the main line. Sign-off on its layout::

  SIGNOFF PASS fcs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It is not signed off. The rule check failed with 100 clock trunk segments off M6/M7, because the trunk change is
not in it. The build stopped in its cell ECO on DRT-1231 and was resumed with the retry, and its stage time to the
GDS, about 5 hours 24 minutes, is over the five-hour bound. This was the first release with a finished detailed
route (setup +13.0 ps at SS, hold +2.8 ps). ``signoff run --release`` was not run.

Release 1.0
-----------

Release 1.0's own commit is not in this history. Its stages ran on the files of 561b19e, which is, and no flow,
constraint, RTL, bench or sign-off file changed from 561b19e to the release commit. The run began as ``make signoff`` at
134141d, its detailed route was stopped, and its last steps were run by hand, so it is not one unbroken command::

  SIGNOFF FAIL fcs (not signed off): 23 passed; failed: record; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its layout is route6, a one-iteration detailed route with 19,667 router violations, finished without the ECO, so
its GDS is not for tape-out. The views of route6 were built and read back (views3).

Builds of one commit
--------------------

Release 1.3's build, release 1.4's builds 1 to 3 and release 1.5's build wrote the same bytes up to the clock tree
(``4_0_tree.odb``) and differ from the tree stage's output on. Release 1.4's build 3 came out with release 1.3's
global and detailed routes again, and the others wrote routes of their own. The first line of their logs that
differs is OpenROAD's ``optimize_mirroring`` after the hold repair's legalization, which mirrored 31,237, 31,238 or
31,240 instances from the same legalized placement at the same thread count. OpenROAD's change "dpl: make
optimize_mirroring deterministic" (June 2026) addresses this, but on the installed OpenROAD 26Q2 the counts differ.
Dropping the call (1.7% of wire length at that step) was not tried, and whether the later stages repeat on equal
inputs was not tested.

Earlier closure changes (the tree's non-default rules off for the global route, the best repair round kept,
extraction in a session of its own, the threshold-voltage swap stage, the trunk repeater spread and guides moved
up, and the ECO's DRT-1231 retry) are described in the records route7, route8, release-1.1 and release-1.2.
