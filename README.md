# Ingwiller-FCS

Ingwiller-FCS is the flash command scheduler of a datacenter SSD controller. It takes physically addressed reads
and 4 KB write units from the FTL engine, collects writes per die into four-plane program units, lets reads overtake
writes through per-channel queues, and issues read, program, suspend and resume commands to 16 channel sequencers
of 8 dies each. It is one flat block in ASAP7 at 850 MHz (1.176 ns), with eleven SRAM macros.

![Routed layout of release 1.5, M2 to M7](runs/release-1.5_layout.png)

## Status

The RTL is frozen at commit 55b1483. **Release 1.5 is signed off**: one unbroken `make signoff` of commit d347633
from an empty build folder in a fresh clone (`runs/release-1.5.rst`, build 1) reached the GDS in 2 hours 56 minutes,
on a machine shared with other runs, and ended with status 0:

    SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of the same run passed: rule check 0 trunk segments off M6/M7, 0 unpadded pin-dense cells, 0 shapes
on reserved M7 tracks; clock skew 55.1 ps; SLVT 1.07%; idle power 10.40%; shifted-offset IR 1.56%; scan shift 16
of 16 chains; reset X check; floorplan check. `runs/signoff.csv` holds that run's figures. No item is pending.

**Release 1.5 does not repeat.** A second `make signoff` of the same flow (commit 9b05f86, documents only after
d347633), from a fresh clone and an empty build folder on an otherwise idle machine, gave `SIGNOFF PASS fcs: 28
passed` (setup +8.3 ps at SS, hold +8.8 ps at FF, skew 57.1 ps), but the rule check failed with 3 trunk segments
off M6/M7 on `clknet_leaf_1_clk` (an M5 wire between two M5/M6 vias near (77.9, 88.6) um, away from any pin), so
`make signoff` ended with status 2. The trunk's layers are mended after the detailed router by a bounded number of
retries in the clock repair stage (38 shapes on 6 nets, then 19, then 3 in that build), not held by construction,
so the rule check holds on some builds and not on others. Until a release routes the trunk on M6/M7 by
construction and repeats, release 1.5's sign-off stands for its own build only.

Release 1.4 (97bf103, `runs/release-1.4.rst`, build 3) was the first unbroken `make signoff` that passed (setup
+11.0 ps, hold +6.2 ps at FF). Release 1.5 adds one flow change: the swap stage and the ECO read the extracted
routes before the SDC, so the register that the port budgets count from is picked on the routes as sign-off picks
it (design review C13). The flow's worst FF hold now reads 0.4 ps from sign-off's (10.1 against 9.7 ps), where
release 1.4 read 2.8 ps better than sign-off. The commits after d347633 change documents only.

The table is from release 1.5's build 1 (sign-off and the own checks of that `make signoff` run at d347633) unless
a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | func: setup +15.6 ps at SS on the extracted routes; shift: setup +485 ps (sign-off) | release-1.5 |
| Hold | met at SS and FF | func and shift: +19.0 ps at SS, +9.7 ps at FF (sign-off) | release-1.5 |
| Clock-pin slew at TT | at most 60 ps | 53.7 ps, 0 of 9,361 pins over (sign-off clocks) | release-1.5 |
| Reads issued | one every 2 cycles or faster (`cycles_per_read` at most 2.0) | 1.25 (the bench passes) | release-1.5 |
| Idle read latency | at most 8 cycles | 5 (the bench passes) | release-1.5 |
| Size | about 50,000 placed cells, eleven SRAMs | 68,688 cells after synthesis, 79,330 placed cells after the tree, repairs and ECOs, 8 + 3 SRAMs | release-1.5 |
| Macro area | at least 6,700 um2 | 6,701.4 um2 | release-1.3 |
| Outline | 1.25:1, 52% starting utilisation | 202.5 x 162.0 um die (32,805 um2); 52.8% with padding at placement (floorplan check), 55.2% after the tree and repairs (release-1.3) | release-1.5 |
| SLVT share | at most 32% of instances | 1.07% (848 of 79,330), SLVT script | release-1.5 |
| Skew in `clk` | at most 80 ps | 55.1 ps at SS and 37.2 ps at FF on the extracted routes, skew script | release-1.5 |
| Routing | no overflow, no DRC marker | detailed route, clock repair and ECO: 0 router violations; sign-off: 0 drc, 0 opens, 0 shorts | release-1.5 |
| Idle power | at most 15% of full load | 10.40% on the routed netlist with extracted parasitics, idle-power script | release-1.5 |
| Static IR drop | at most 2% per rail | nominal offset 1.755% (12.3 mV on VDD, sign-off ir, at 58.0 mW); shifted offset 1.56% (10.90 mV on VSS), IR script | release-1.5 |
| Manufacturability rule check | zero of each kind | 0 trunk segments off M6/M7; 0 unpadded pin-dense cells; 0 shapes on reserved M7 tracks | release-1.5 |
| Bench | 12 runs pass | 16 of 16 bench items; gate-level on the routed netlist passes (sign-off gatesim, 24 of 24) | release-1.5 |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | release-1.5 |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% (29 of 30) and 100% (20 of 20) | release-1.5 |

## Closed and open

Closed: specification, models, reference model, full RTL and bench, constraints for both modes, the flow from
synthesis to GDS with a finished route, the hand-off views with their LEF and GDS read-back (release 1.3), every
sign-off group and every own check on releases 1.4 and 1.5, each from one unbroken `make signoff` from an empty
build folder, and the flow's reading of the port budgets' reference register (release 1.5).

Changed for closure in release 1.3 (commits 8dd8a9f and c3b1153), judged by its run:

* A clock repair stage runs between the detailed route and the extraction that the timing ECOs read. It times
  the clock pins at TT with the TT views alone (62.2 ps on the routed layout, sign-off's own figure on release
  1.2), and routes the leaf net of every pin over 56 ps again on M6/M7 guides; it strips every trunk net with
  shapes off M6/M7 outside its pin stacks and routes it again with an M7 guide beside each M6 guide and the
  reverse. Release 1.3: worst clock pin 54.3 ps, 29 trunk shapes off M6/M7 to 0, 0 router violations, 11 minutes.
* A first version moved the leaf buffer to its sinks' centre; the router laid the net on M2/M3 and the slew went to
  75.5 ps. It was replaced in the same build.

Earlier closure changes (the tree's non-default rules off for the global route, the best repair round kept,
extraction in a session of its own, the threshold-voltage swap stage, the trunk repeater spread and guides moved
up, the ECO's DRT-1231 retry) are described in `runs/route7.rst`, `runs/route8.rst`, `runs/release-1.1.rst` and
`runs/release-1.2.rst`.

Open:

* The Liberty views' read-back fails at every corner by its 5 ps tolerance: up to 42.4 ps optimistic at clocked
  inputs at SS, since the view generator leaves the derates out (without derates they agree within 0.05 ps), and
  up to 29.6 ps at the outputs' hold, since a view keeps the latest clock-to-output only (release 1.3's read-back).
  Release 1.5's views fail with the same counts (788, 788 and 715 problems at SS, TT and FF); their LEF and GDS
  read back clean.
* The trunk's layers are not held by construction: the clean-checkout build of 9b05f86 left 3 trunk segments off
  M6/M7 after the clock repair's last retry, and the rule check failed there (see Status).
* Hold at FF has 9.7 ps of margin on release 1.5 (6.2 ps on release 1.4), from the ECO's 8 ps repair in its own
  timing.
* A two-corner session of the flow picks one register for the port budgets of SS and FF, where sign-off picks one
  at each corner (design review C13); on release 1.4's build 2 layout that read one input path 1.5 ps better than
  sign-off, and on release 1.5 the worst FF hold read 0.4 ps better. The ECO's 8 ps hold margin covers it.
* The same commit does not build the same layout twice. Release 1.3's build, release 1.4's builds 1 to 3 and
  release 1.5's build wrote the same bytes up to the clock tree (`4_0_tree.odb`) and differ from the tree stage's
  output on (release 1.4's build 3 came out with release 1.3's global and detailed routes again; the others wrote
  routes of their own). The first line of their logs that differs is OpenROAD's `optimize_mirroring` after the
  hold repair's legalization, which mirrored 31,237, 31,238 or 31,240 instances from the same legalized placement
  at the same thread count. OpenROAD's change "dpl: make optimize_mirroring deterministic" (June 2026) addresses
  this; on the installed OpenROAD 26Q2 the counts differ. Dropping the call (1.7% of wire length at that step) was
  not tried, and whether the later stages repeat on equal inputs was not tested.

## Release 1.5

Release 1.5 is commit d347633. **It is signed off**: one unbroken `make signoff` from an empty build folder gave
`SIGNOFF PASS fcs: 28 passed` with every own check passing; its stages took 2 hours 56 minutes to the GDS, on a
machine shared with other runs. `signoff run signoff/fcs.toml --release` on the same build gave `SIGNOFF PASS fcs:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. The views were built by `make views-only` (status 0); their read-back passed for
the LEF and the GDS and failed for the Liberty timing at every corner by its 5 ps tolerance, as on release 1.3. The
record is `runs/release-1.5.rst`, with the layout picture `runs/release-1.5_layout.png`.

## Release 1.4

Release 1.4 is commit 97bf103. **It is signed off**: one unbroken `make signoff` from an empty build folder (build
3) gave `SIGNOFF PASS fcs: 28 passed` with every own check passing; its stages took 2 hours 38 minutes to the GDS,
on a machine shared with other runs, and `signoff run signoff/fcs.toml --release` on the same build gave `SIGNOFF
PASS fcs: 29 passed`. Builds 1 (1757560) and 2 (ae93170) failed sign-off by 0.3 ps each, and build 2 continued at
2959268 passed. The record is `runs/release-1.4.rst`, with the layout picture
`runs/release-1.4_layout.png`. The views were not built for it.

## Release 1.3

Release 1.3 is commit 235f670, tagged `v1.3`. **It is signed off**: `make signoff` gave `SIGNOFF PASS fcs: 28
passed` with every own check passing, and `signoff run signoff/fcs.toml --release` on the same build gave
`SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Its stages took 2 hours
1 minute to the GDS. The views were built by `make views-only` (status 0); their read-back passed for the LEF and
the GDS and failed for the Liberty timing at every corner by its 5 ps tolerance (the derates and the single
clock-to-output, as in views4). The record is `runs/release-1.3.rst`, with the layout picture
`runs/release-1.3_layout.png`.

## Release 1.2

Release 1.2 is commit 0f34640, tagged `v1.2`, built by one unbroken `make signoff` from an empty build folder in
3 hours 39 minutes to the GDS. **It is not signed off**: `SIGNOFF FAIL fcs (not signed off): 27 passed; failed:
clocks` (one clock pin's slew at TT), and the own rule check fails with 29 trunk segments off M6/M7. The views were
built by `make views-only` (status 0); their read-back passed for the LEF and the GDS and failed for the Liberty
timing at every corner (views4's cause). `signoff run --release` was not run. The record is `runs/release-1.2.rst`.

## Release 1.1

Release 1.1 is commit a56eadb, tagged `v1.1`; neither that commit nor the tag is in this repository's history, so
the record is what remains of it. **It is not signed off**: sign-off said SIGNOFF PASS on its layout
(setup +13.0 ps at SS, hold +2.8 ps, skew 57.7 ps, 58.0 mW), but the project's rule check fails with 100 clock
trunk segments off M6/M7, the build was stopped in its cell ECO once and resumed, and its stage time to the GDS
(about 5 hours 24 minutes) is over the five-hour bound. `signoff run --release` was not run. The record is
`runs/release-1.1.rst`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, whose build files are those of commit 561b19e; the tag is not in this
repository. It is **not signed off**:
`signoff run signoff/fcs.toml` on its layout said `SIGNOFF FAIL` with record failed and routing, drc, lvs, slack
and electrical open. Its layout is route6, a one-iteration route with 19,667 router violations, so its GDS is not
for tape-out. The views of route6 were built by `make views-only` and read back (views3). The record is
`runs/release-1.0.rst`. Releases 1.1 to 1.3, above, supersede it.

## Known weaknesses

These were found by the models, the bench work, the flow runs or by reading the RTL, and are not fixed:

* The top-level clock gates sit beside the clock entry and all hang on the `clk` port net, so registers in different
  branches share no clock cell. The 5% derate then applies in full to both clock paths of every path between
  branches, about 45 ps at the tree's 450 ps of insertion, and the clock reconvergence credit is zero (grt2).
* The detailed router's first iteration leaves about 18,000 violations whatever the placement density, mostly
  end-of-line keep-out and shorts on M2 where cell pins are reached; the later iterations clear them (route7).
  Any detailed route after an ECO re-checks the whole block, which took 33 minutes for four nets (route7).
* The global route's repair rounds each route the whole block again; the stage keeps the best round by worst
  slack, which can keep a round with more total negative slack (grt7 kept round 1 at -16.3 ps and -172 ps
  against round 2's -18.2 ps and -121 ps).
* The global and detailed routers do not hold the clock trunk's layer range by themselves: on release 1.2's
  layout (and release 1.3's, the same up to the detailed route) the router changed M6 track through short M5
  pieces and passed an M6 obstacle on M4 on six trunk nets, outside their M6-only guides. The clock repair stage
  finds and reroutes those nets after the fact; a net that its second attempt could not mend would stay off
  M6/M7, and the rule check would fail.
* The clock repair stage carries its own copy, for one net, of the global route stage's guide move
  (`trunk_guides_up` in `flow/clock_tools.tcl`), as a Tcl procedure inside `scripts/clock_route.py`. It was not
  factored into the shared file because that file is an input of the tree and route stages, which would then
  rebuild; the two copies must be kept alike by hand.
* The clock-pin slew at TT is judged once, after the detailed route; the timing ECOs after it do not judge it
  again (on release 1.3 they touched no clock net). The repair lifts a leaf net to M6/M7 but does not split a leaf
  whose registers lie too far apart for that to suffice.
* The cell ECO's router can stop with DRT-1231 on an untouched net (release run); the ECO then strips that net and
  routes again, which costs another whole-block route.
* The tree stage spends about 45 of its 78 minutes repairing setup at the enables of cloned clock gates, whose
  clock comes about 200 ps ahead of the registers that drive them (place6).
* The architecture lets each raw reset enter only its synchroniser, but in scan mode the resets bypass their
  synchronisers and reach every flop. Shift mode times them as tester inputs, with hold into the synchronisers'
  first stages waived (their scan flops capture the scan input while `scan_en` is high).
* The threshold-voltage swap stage and the cell ECO time the layout on OpenROAD's extraction of the routes. The
  ECO's own repair, on estimated wires, found no setup violation where the extraction showed 8.8 ps (route7).
* A channel can pick a program while the pointer stream's queue is full. The program then waits in the channel's
  next-command register and holds back that channel's other commands until the queue has room. The interface
  guide states how long a read can wait behind it, and the bench checks that bound.
* Status events wait in one four-entry queue that by construction holds at most two. The sign-off bench cannot
  reach inside the design, so the bound is checked by a separate white-box run (`make check-status-queue`).
* A read's age counts from its entry into the channel queue, so time spent waiting at the intake is not counted.
* The bench's `cycles_per_read` is bounded by its own stimulus (four reads in five descriptors), so 1.25 shows that
  the block keeps up, not its ceiling.
* Mutant 32 of sign-off's draw survives. It holds one channel's "die has a read" term at 1, which was worked out
  from the RTL to change nothing reachable at the ports, not proved.
* The channel pick model checks two and one suspends per program, not four (the die protocol model checks four).
* The store row's extra M8 is a halved M8 pitch over the whole block, because the grid generator drew only one of
  two M8 stripe sets in one grid.
* The idle-power script builds the gate-level bench in Verilator without C++ optimisation (6 minutes; 67 minutes
  optimised), and Verilator needs the project's own non-blocking flop models, since the kit's UDP tables lose a
  stage there.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, encodings, registers, resets, and the outcome wherever requests meet |
| [doc/plan.rst](doc/plan.rst) | Implementation plan: pipelines, memories, clocks, floorplan, power grid, DFT, sizing |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan and by the models, with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration |
| [runs/](runs/) | Run table and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run
signoff/fcs.toml` signs the design off. The flow uses Yosys with its built-in `read_slang`, OpenROAD, KLayout,
Verilator and Icarus Verilog as installed on the machine, and the ASAP7 kit and platform files in place.
`make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make -j 4 ci BUILD=build/ci` | The test command that `.ci/run` calls: specification checks, bench, coverage and mutants, the status queue check, the flow through global placement with its checks, `signoff run --early` on the placed database, and the project's own script tests |
| `make place` | Synthesis, floorplan, power grid, placement and timing repair, into build/fcs |
| `make report-place` | Placement report and picture, cells coloured by RTL unit (`reports/place.png`) |
| `make image-congestion` | Congestion map of the global route (`reports/congestion.png`) |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run --record` (its main figures go to `runs/signoff.csv`, to be committed) beside the project's own checks |
| `make final FINISH_FROM=5_2_clock.odb` | Fill, extraction and GDS from the routed database after the clock repair, without the timing ECOs (`5_3_vt.odb`: after the swap only; `5_2_route.odb`: without the clock repair either) |
| `make clock-slew-after` | The detailed route, the clock repair stage, and the clock-pin slew at TT before and after it (`reports/clock_slew_tt.txt`, `reports/clock_slew_tt_after.txt`, `reports/clock_route.txt`) |
| `make views` | Hand-off views: GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC, pin order, rule-check report |
| `make views-only BUILD=...` and `make views-readback BUILD=...` | The views of a build's final database, and their read-back in OpenROAD, OpenSTA and KLayout |
| `make check-status-queue` | The status queue's bound, asserted inside the design on all 12 bench runs |
| `make model` | The two Murphi models (outside CI) |

The flow runs on 8 threads and the detailed router on 12 (`FLOW_THREADS`, `ROUTE_THREADS`); results repeat only
at the same counts. `build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.
