# Ingwiller-FCS

Ingwiller-FCS is the flash command scheduler of a datacenter SSD controller. It takes reads and 4 KB write units
from the FTL engine, collects writes per die into four-plane program units, lets reads overtake writes, and issues
read, program, suspend and resume commands to 16 channel sequencers of 8 dies each. It is one flat ASAP7 block at
850 MHz with eleven SRAM macros.

![Routed layout of run rtl2, the mended RTL, M2 to M7](runs/rtl2_layout.png)

## Status

The RTL was frozen at 55b1483 for releases 1.0 to 1.6. Commits 17718f8, 4dfbcbf and 33b13bf changed it after
sign-off to mend two faults: the deadline sweep could drop a due force or aged mark, and a register read cut by a
core reset could return cleared data. The testbench checks both. The mended RTL's layout, built by `make signoff`
at e459ecd, gave `SIGNOFF PASS fcs: 28 passed` with every own check passing (run rtl2, record `runs/rtl2.rst`).
It is not a release: its stages up to the global route ran at 33b13bf, whose flow inputs are the same, and no
build from an empty folder at e459ecd has run. The figures below are run rtl2's unless a row names another run.

Release 1.6, commit f4dd65a, is the last release, and it carries the RTL before the mend. One unbroken
`make signoff` from an empty build folder gave `SIGNOFF PASS fcs: 28 passed` with every own check passing, its
views read back within 5 ps at every corner, the release bars passed (`29 passed`), and every stage's output, the
GDS included, has the same bytes as two earlier builds of the flow (record `runs/release-1.6.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz at SS, 5% OCV | setup +22.3 ps (func), +512 ps (shift) | rtl2 |
| Hold | met at SS and FF | +13.6 ps at SS, +8.6 ps at FF | rtl2 |
| Clock-pin slew, TT | at most 60 ps | 52.6 ps | rtl2 |
| Reads issued | `cycles_per_read` at most 2.0 | 1.25 | rtl2 |
| Idle read latency | at most 8 cycles | 5 | rtl2 |
| Size | about 50,000 placed cells | 69,951 after synthesis, 83,818 placed | rtl2 |
| Macro area | at least 6,700 um2 | 6,701.4 um2 | rtl2 |
| Outline | 1.25:1 | 202.5 x 162.0 um | rtl2 |
| Utilisation | 52% with padding at the start | 53.0% at placement (floorplan check) | rtl2 |
| SLVT share | at most 32% | 1.55% | rtl2 |
| Skew in `clk` | at most 80 ps | 62.3 ps at SS, 37.0 ps at FF | rtl2 |
| Routing | no overflow, no DRC marker | 0 router violations, drc, opens and shorts | rtl2 |
| Idle power | at most 15% of full load | 10.05% | rtl2 |
| Static IR drop | at most 2% per rail | 1.778% nominal, 1.54% shifted | rtl2 |
| Rule check | zero of each kind | 0 of each | rtl2 |
| Bench | 12 runs pass | 16 of 16, gate-level 24 of 24 | rtl2 |
| Coverage | 90% of lines and branches | 100%, 99.75% | rtl2 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | rtl2 |

## Closed and open

Closed: the specification, models, RTL, bench, constraints, the flow to GDS, sign-off with every own check on
releases 1.4, 1.5 and 1.6 and on run rtl2, a build that repeats byte for byte from synthesis to the GDS (release
1.6), the views' read-back within 5 ps at every corner with early and late views (release 1.6's and run rtl2's),
the trunk on M6/M7 at the detailed route's own output, and the sweep and register-reset faults in the RTL, the
bench and a signed-off layout (run rtl2). What the chip team must allow for is listed in the integration guide.
Open in the flow and the bench:

* No release carries the mended RTL: no build of it has run from an empty folder, none has been compared byte for
  byte, and the integration guide's figures are release 1.6's.
* Where two pins of one trunk net leave no room for a wall between their windows, the trunk route only logs it;
  the stage's count of shapes off M6/M7 then decides (run rtl2 had none).
* The held trunk hides corner and end-of-line breaks from the router; two last route passes mend them afterwards.
* A stage's stamp lists its inputs by path, so a build folder copied under another name runs again from synthesis.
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
* On the mended RTL, mutant 24 (`|force_pending` stuck at 1 in the sweep's gate request) survives. It holds the
  die-state table's gate open. Read from the RTL, not simulated: the sweep then takes a tick that comes while the
  block is idle at once, not when work next opens the gate, which moves its pass within the microsecond, a timing
  that the interface guide leaves free. No test catches it and no proof was run.
* `make check-mutant32` proves the earlier draw's mutant 32, a channel term that the mended RTL's draw no longer holds.
* A write is held while a sweep force for its die is offered, even one then dropped; the interface guide omits it.
* The interface guide's table of meeting requests shows each wrapped case cell as a row of its own.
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
| `make check-mutant32` | Proof that the earlier draw's mutant 32 is equal at the channel's ports, 3 to 5 minutes, outside CI |
| `make model` | The Murphi models, outside CI |

The flow runs on 8 threads and the detailed router on 12, and `build/` may be a link to a cache folder.
