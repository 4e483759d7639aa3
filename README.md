# Ingwiller-FCS

Ingwiller-FCS is the flash command scheduler of a datacenter SSD controller. It takes reads and 4 KB write units
from the FTL engine, collects writes per die into four-plane program units, lets reads overtake writes, and issues
read, program, suspend and resume commands to 16 channel sequencers of 8 dies each. It is one flat ASAP7 block at
850 MHz with eleven SRAM macros.

![Routed layout of release 1.5, M2 to M7](runs/release-1.5_layout.png)

## Status

The RTL is frozen at 55b1483. Release 1.5, commit d347633, is the last release that is signed off: one unbroken
`make signoff` from an empty build folder gave `SIGNOFF PASS fcs: 28 passed`, the release bars passed, and every
own check passed (record `runs/release-1.5.rst`). That stands for its own build only, because a later clean build
of the same flow failed the rule check.

Release 1.6 is not signed off yet. Build 1 (ac192c3) routed the trunk alone on M6/M7 first (0 segments off M6/M7
on the detailed route's own output) but failed sign-off's routing and drc groups on 13 corner-spacing and
end-of-line breaks against the held trunk. Build 2 (ac6296d) adds a last route with the trunk's wires FIXED and
failed on 2 M3 corner breaks at trunk vias, which the router mends only with a patch on the trunk's own wire. The
stage `route_patch` (7347f63) adds those patches; run on build 2's layout it gave `SIGNOFF PASS fcs: 29 passed`
with every own check that ran passing (all but the floorplan check), but that trial is not one unbroken build (record `runs/release-1.6.rst`). Two clean
builds wrote the same bytes from synthesis to the ECO. The figures below are those of run release-1.5 unless a row
names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz at SS, 5% OCV | setup +15.6 ps (func), +485 ps (shift) | release-1.5 |
| Hold | met at SS and FF | +19.0 ps at SS, +9.7 ps at FF | release-1.5 |
| Clock-pin slew, TT | at most 60 ps | 53.7 ps | release-1.5 |
| Reads issued | `cycles_per_read` at most 2.0 | 1.25 | release-1.5 |
| Idle read latency | at most 8 cycles | 5 | release-1.5 |
| Size | about 50,000 placed cells | 68,688 after synthesis, 79,330 placed | release-1.5 |
| Macro area | at least 6,700 um2 | 6,701.4 um2 | place3 |
| Outline | 1.25:1 | 202.5 x 162.0 um | release-1.5 |
| Utilisation | 52% with padding at the start | 52.8% at placement | release-1.0 |
| SLVT share | at most 32% | 1.07% | release-1.5 |
| Skew in `clk` | at most 80 ps | 55.1 ps at SS, 37.2 ps at FF | release-1.5 |
| Routing | no overflow, no DRC marker | 0 router violations, drc, opens and shorts | release-1.5 |
| Idle power | at most 15% of full load | 10.40% | release-1.5 |
| Static IR drop | at most 2% per rail | 1.755% nominal, 1.56% shifted | release-1.5 |
| Rule check | zero of each kind | 0 of each | release-1.5 |
| Bench | 12 runs pass | 16 of 16, gate-level 24 of 24 | release-1.5 |
| Coverage | 90% of lines and branches | 100%, 99.75% | release-1.5 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | release-1.5 |

## Closed and open

Closed: the specification, models, RTL, bench, constraints, the flow to GDS, sign-off with every own check on
releases 1.4 and 1.5, the views' read-back within 5 ps at every corner with early and late views (run views5, on
release 1.5's database), the trunk on M6/M7 at the detailed route's own output (release 1.6), and a proof that
mutant 32 changes nothing at the channel's ports. What the chip team must allow for is
listed in the integration guide. Open in the flow and the bench:

* Release 1.6 needs one unbroken `make signoff` of a commit with `route_patch`, its views and the release bars.
* The held trunk hides corner and end-of-line breaks from the router; two last route passes mend them afterwards.
* Release 1.5's trunk layers were mended by retries; a clean build of 9b05f86 failed the rule check on them.
* Release 1.5's builds differ from the tree stage on (`optimize_mirroring`); release 1.6's flow repeats.
* A flow session picks one reference register for SS and FF, sign-off one per corner (design review C13).
* The top-level clock gates share the `clk` port net, so paths between branches get no reconvergence credit.
* The detailed router's first iteration leaves about 18,000 violations, and an ECO re-checks the whole block.
* The global route keeps the repair round of best worst slack, which can have more total negative slack.
* The clock repair stage keeps its own copy of `trunk_guides_up` for leaf nets, to be kept alike with `flow/clock_tools.tcl`.
* The TT clock-pin slew is judged once, after the detailed route, and a leaf that spreads too far is not split.
* The ECO's router can stop with DRT-1231, and the retry costs one more whole-block route.
* The tree stage spends about 45 of its 78 minutes on setup at the cloned clock gates' enables.
* The ECO's own repair times estimated wires and missed 8.8 ps of setup that the extraction showed (route7).
* The bench's stimulus bounds `cycles_per_read`, so 1.25 is not the block's ceiling.
* Mutant 32 survives in sign-off's mutants group; `make check-mutant32` proves it equal at the channel's ports.
* The channel pick model checks two and one suspends per program, not four.
* The store row's extra M8 halves the M8 pitch over the whole block (one stripe set per grid).
* The idle-power bench is built by Verilator unoptimised and needs the project's own flop models.

## Documents

`doc/interface.rst` gives the ports and registers, `doc/plan.rst` the implementation, `doc/design_review.rst`
the faults found, and `doc/integration.rst` the chip integration. `runs/releases.rst` lists the releases.

## Tools

`signoff` is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/fcs.toml` signs the design off.
The flow uses OpenROAD 26Q2, Yosys 0.69 with its `read_slang`, and KLayout 0.30.8. The checks use Verilator 5.046,
Icarus Verilog 13 and pytest. `make model` also needs `rumur`, which this machine lacks.

## Build and test

| Command | What it does |
|---|---|
| `make -j 4 ci BUILD=build/ci` | The test command that `.ci/run` calls: bench, mutants, flow to global placement |
| `make signoff` | Every stage to the GDS, then `signoff run --record` and the own checks |
| `make views` | Hand-off views of the final database |
| `make views-only BUILD=...` | Views of a build's final database alone |
| `make views-readback BUILD=...` | Read-back of the views in OpenROAD, OpenSTA and KLayout |
| `make check-status-queue` | White-box check of the status queue's bound |
| `make check-mutant32` | Proof that mutant 32 is equal at the channel's ports, 3 to 5 minutes, outside CI |
| `make model` | The Murphi models, outside CI |

The flow runs on 8 threads and the detailed router on 12, and `build/` may be a link to a cache folder.
