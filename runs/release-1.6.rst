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

Build 1: commit ac192c3
-----------------------

A fresh clone, ``build`` a link to an empty cache folder, ``make signoff``
started at 17:57:26 and left alone. Its figures follow here once the run has
ended.
