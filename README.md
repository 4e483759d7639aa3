# Ingwiller-FCS

Ingwiller-FCS is the flash command scheduler of a datacenter SSD controller. It takes physically addressed reads
and 4 KB write units from the FTL engine, collects writes per die into four-plane program units, lets reads overtake
writes through per-channel queues, and issues read, program, suspend and resume commands to 16 channel sequencers
of 8 dies each. It is one flat block in ASAP7 at 850 MHz (1.176 ns), with eleven SRAM macros.

![Routed layout of route7, M2 to M7](runs/route7_layout.png)

## Status

The RTL is frozen at commit 55b1483. The latest layout is release 1.2's: one unbroken `make signoff` from an empty
build folder on commit 0f34640 (tagged `v1.2`), with nothing else running on the machine. Its stages reached the
GDS in 3 hours 39 minutes, within the five-hour bound (`runs/release-1.2.rst`). Sign-off's verdict on it:

    SIGNOFF FAIL fcs (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

**The design is not signed off.** The one failing item is the clock slew at one register's clock pin at TT
(62.2 ps against 60 ps, in both modes), and the project's own rule check fails with 29 clock trunk segments off
M6/M7 (both listed in `signoff/pending`). Every other own check passes on that run: clock skew 55.5 ps, SLVT
1.07%, idle power 10.40%, shifted-offset IR 1.56%, scan shift 16 of 16 chains, reset X check, floorplan check.

The table below is from route7 and signoff4 unless it names another run; release 1.2's figures are in
`runs/release-1.2.rst` and `runs/signoff.csv` (setup +10.9 ps at SS, hold +1.3 ps at FF, skew 51.9 ps in sign-off,
58.0 mW, IR 1.75%, 79,327 placed cells, 0 router violations, 0 drc).

Earlier: route7 (signoff4: `SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`) was built from reused stages, not from an empty folder; release 1.1 (`runs/release-1.1.rst`) stopped in
its cell ECO once and was resumed.

The figures below come from signoff4 and signoff3 (the same layout; they differ only in the exception count),
unless the table names another run. Records are under [runs/](runs/) (`runs/route7.rst`, `runs/signoff3.rst`,
`runs/signoff4.rst`, `runs/views4.rst`), with the run table in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | func: setup +14.0 ps at SS on the extracted routes; shift: setup +458 ps (sign-off) | signoff4 |
| Hold | met at SS and FF | func: +8.2 ps at SS, +3.1 ps at FF; shift: +8.2 ps at SS, +3.1 ps at FF (sign-off) | signoff4 |
| Reads issued | one every 2 cycles or faster (`cycles_per_read` at most 2.0) | 1.25 (the bench passes) | signoff3 bench |
| Idle read latency | at most 8 cycles | 5 (the bench passes) | signoff3 bench |
| Size | about 50,000 placed cells, eleven SRAMs | 70,755 placed cells after placement, 78,997 standard cells after the tree, repairs and ECOs, 8 + 3 SRAMs | place6, signoff3 |
| Macro area | at least 6,700 um2 | 6,701.4 um2 | signoff3 |
| Outline | 1.25:1, 52% starting utilisation | 202.5 x 162.0 um die (32,805 um2); 55.1% utilisation after the tree and repairs | floorplan check, signoff3 |
| SLVT share | at most 32% of instances | 1.01% (796 of 78,997), SLVT script | route7 |
| Skew in `clk` | at most 80 ps | 58.3 ps at SS and 42.8 ps at FF on the extracted routes, skew script; 55.9 ps (sign-off) | route7, signoff3 |
| Routing | no overflow, no DRC marker | global route: 0 overflow; detailed route: 0 router violations; sign-off: 0 shorts, 0 opens, 0 judged drc markers in 72 sampled windows | grt7, route7, signoff3 |
| Idle power | at most 15% of full load | 10.34% on route7's routed netlist with extracted parasitics, idle-power script | route7 |
| Static IR drop | at most 2% per rail | nominal offset 1.75% (12.3 mV on VDD) and 1.06% on VSS (sign-off ir, at 58.0 mW); shifted offset 1.56% (10.90 mV on VSS), IR script | signoff4, route7 |
| Manufacturability rule check | zero of each kind | 100 trunk segments off M6/M7; 0 unpadded pin-dense cells; 0 shapes on reserved M7 tracks | route7 |
| Bench | 12 runs pass | 12 of 12; gate-level on route7's netlist passes (sign-off gatesim) | signoff3 |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | signoff3 |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% (29 of 30) and 100% (20 of 20); survivor 32 | signoff3 |

## Closed and open

Closed: specification, models, reference model, full RTL and bench, constraints for both modes, the flow from
synthesis to GDS with a finished route, the hand-off views with their read-back (views4), and every sign-off group
(signoff4: lock, size, structure, design, placement, equiv, crossings, grid, lvs, parasitics, electrical, slack,
corners, coverage, macros, rtl, bench, power, routing, ir, gatesim, constrained, exceptions, clocks, sdc, drc,
mutants and goals pass). `signoff run --release` has not been run on route7.

Changed for closure since release 1.0's run, each judged by route7, signoff3 and signoff4:

* The global route takes the clock tree's non-default rules off. They cost the detailed router about three
  times its work: its first iteration took 62 minutes and 11.9 CPU hours with them and 18.6 minutes and 3.3 CPU
  hours without them on the same global routes (ndr1). The full route then reached zero violations in 43
  minutes on 12 threads (route7).
* The global route keeps its best repair round (round 1 of 2 in grt7), and the stage took 50 minutes, against
  80.
* Extraction of the routed layout runs in a session of its own. In the ECO's own session it had dropped the
  router's patches from the database, and the ECO's router then counted two million violations.
* A threshold-voltage swap stage times the extracted routes and swaps the data cells of every path within 5 ps of
  a miss, and the drivers of nets over the slew limit, to their SLVT twins, which keep the footprint and the
  wires (35 cells; setup at SS from -8.8 to +13.8 ps; slew pins from 14 to 1). The cell ECO then buffered the last
  slew pin and repaired nothing else.
* In shift mode, hold from the raw resets into the two synchronisers' first-stage D pins is waived, since with
  `scan_en` high those scan flops capture their scan input; the scan-shift check toggles both raw resets through
  the shift to back this.

Changed on the main line after the release run's commit, judged by route8 and route9 only:

* The skew stage moves each clock trunk repeater nearer than 10 um to its driver to 10 um from it (at least 20 um
  from the core's west and east edges), ahead of the trim, and the global route moves each trunk guide on M2 to
  M5 that is longer than one gcell or away from the pins to M6/M7. route8: 31 trunk segments off M6/M7 against
  100, none on the delay chains; clock skew 53.3 ps and setup +12.7 ps at SS on the extracted routes before any
  swap.
* The cell ECO strips the net of a pin that the router reports without access point (DRT-1231) and routes again.
* `make signoff` runs the sign-off run beside the own checks, and the idle-power check compiles its gate-level bench
  without C++ optimisation: 14 minutes for the whole check on route7's netlist, against about 73, with the same
  figure (10.34%).

Open:

* The rule check's clock trunk (listed in `signoff/pending`): 100 segments off M6/M7 on route7. With the trunk
  change, route8 left 31: 21 on `clknet_leaf_0_clk`, whose ungated buffer the spread had put beside the west edge
  (now kept 20 um away; route9 has every trunk guide on M6/M7 but was not routed in detail), and 10 on two nets
  where the detailed router jogs between M6 tracks through M5 or M4, which the change does not address.
* Clock slew at TT (sign-off clocks, release 1.2): 62.2 ps against 60 ps on one register's clock pin; the ECO
  stages do not judge clock-pin slew at TT.
* The trunk on release 1.2: 29 segments off M6/M7. Where a trunk net's guides give M6 alone, the detailed router
  changes track or passes an obstacle on M5/M4 outside its guides (read on route8's database). Not yet tried: M7
  guides beside every M6 guide of a trunk net, and a trunk reroute pass in the cell ECO.
* `signoff run --release` has not been run, since no layout has SIGNOFF PASS with nothing pending.
* The Liberty views' read-back fails at every corner: up to 42.6 ps optimistic at clocked inputs at SS, since
  the view generator leaves the derates out (views4).

## Release 1.2

Release 1.2 is commit 0f34640, tagged `v1.2`, built by one unbroken `make signoff` from an empty build folder in
3 hours 39 minutes to the GDS. **It is not signed off**: `SIGNOFF FAIL fcs (not signed off): 27 passed; failed:
clocks` (one clock pin's slew at TT), and the own rule check fails with 29 trunk segments off M6/M7. The views were
built by `make views-only` (status 0); their read-back passed for the LEF and the GDS and failed for the Liberty
timing at every corner (views4's cause). `signoff run --release` was not run. The record is `runs/release-1.2.rst`.

## Release 1.1

Release 1.1 is commit a56eadb, tagged `v1.1`. **It is not signed off**: sign-off said SIGNOFF PASS on its layout
(setup +13.0 ps at SS, hold +2.8 ps, skew 57.7 ps, 58.0 mW), but the project's rule check fails with 100 clock
trunk segments off M6/M7, the build was stopped in its cell ECO once and resumed, and its stage time to the GDS
(about 5 hours 24 minutes) is over the five-hour bound. `signoff run --release` was not run. The record is
`runs/release-1.1.rst`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, whose build files are those of commit 561b19e. It is **not signed off**:
`signoff run signoff/fcs.toml` on its layout said `SIGNOFF FAIL` with record failed and routing, drc, lvs, slack
and electrical open. Its layout is route6, a one-iteration route with 19,667 router violations, so its GDS is not
for tape-out. The views of route6 were built by `make views-only` and read back (views3). The record is
`runs/release-1.0.rst`. route7, above, supersedes it on the main line; no later release has been tagged.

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
* The global router does not hold the clock trunk's layer range for every trunk net: `clknet_leaf_0_clk` got
  guides on M2 to M5 only in grt6 and grt7 and on M4/M5 in a trial with the repeaters spread (route8); the global
  route stage now moves such guides to M6/M7. The detailed router follows guides loosely: it joined buffers 2 to 5
  um apart on M1 to M3 (route7) and a buffer 10 um from its driver along the row on M2 to M4 (route8) outside
  their M6 guides, and it jogs between M6 tracks through M5 (route7, route8).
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
| `make final FINISH_FROM=5_2_route.odb` | Fill, extraction and GDS from the routed database without the ECO stages (`5_3_vt.odb`: after the swap only) |
| `make views` | Hand-off views: GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC, pin order, rule-check report |
| `make views-only BUILD=...` and `make views-readback BUILD=...` | The views of a build's final database, and their read-back in OpenROAD, OpenSTA and KLayout |
| `make check-status-queue` | The status queue's bound, asserted inside the design on all 12 bench runs |
| `make model` | The two Murphi models (outside CI) |

The flow runs on 8 threads and the detailed router on 12 (`FLOW_THREADS`, `ROUTE_THREADS`); results repeat only
at the same counts. `build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.
