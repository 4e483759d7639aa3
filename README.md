# Ingwiller-FCS

Ingwiller-FCS is the flash command scheduler of a datacenter SSD controller. It takes physically addressed reads
and 4 KB write units from the FTL engine, collects writes per die into four-plane program units, lets reads overtake
writes through per-channel queues, and issues read, program, suspend and resume commands to 16 channel sequencers
of 8 dies each. It is one flat block in ASAP7 at 850 MHz (1.176 ns), with eleven SRAM macros.

![Routed layout, route4](runs/route4_layout.png)

## Status

The design is **not signed off**. The RTL is frozen at commit 55b1483. The layout figures below come from route4 and
from the whole sign-off run on it (signoff1, `signoff run signoff/fcs.toml --record`, both modes, with the flow of
commit 220d76f), recorded under [runs/](runs/) and in `runs/signoff.csv`. The bench gained two reset checks after signoff1, and
bench, coverage, gatesim and mutants were run again on it (mutants2, `signoff run --only` on commit 1f6475e). route4 is the synthesis with RTL register
names, taken through the tree, the global route with two repair rounds and one iteration of the detailed router
(`make final bumps BUILD=build/fcs2 FINISH_FROM=5_2_route.odb ROUTE_THREADS=14 ROUTE_ITERATIONS=0`). A plain
`make signoff` runs the router to its default end (64 iterations) and the timing ECO stage, so it takes longer and
does not give route4's figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | func: setup +3.5 ps at SS on the extracted routes (sign-off); shift: -123.2 ps at SS on the raw `rst_n` bound | signoff1 |
| Hold | met at SS and FF | +0.4 ps at SS, +5.3 ps at FF in both modes (sign-off) | signoff1 |
| Reads issued | one every 2 cycles or faster (`cycles_per_read` at most 2.0) | 1.248 | signoff1 bench |
| Idle read latency | at most 8 cycles | 5 | signoff1 bench |
| Size | about 50,000 placed cells, eleven SRAMs | 69,124 placed cells (RQ_DEPTH 12), 82,942 after the tree and repair, 8 + 3 SRAMs | place5, grt5 |
| Macro area | at least 6,700 um2 | 6,701.4 um2 | place3 |
| Outline | 1.25:1, 52% starting utilisation | 202.5 x 162.0 um die, 52.3% placed with padding, 50.5% without | place5, floorplan check |
| SLVT share | at most 32% of instances | 0.83% (686 of 82,942), SLVT script | route4 |
| Skew in `clk` | at most 80 ps | 69.1 ps at SS and 44.3 ps at FF on the extracted routes, skew script | route4 |
| Routing | no overflow, no DRC marker | global route: 0 overflow; detailed route stopped after one iteration: 20,675 router violations, 13,232 markers in sign-off's routing check, 926 shorts in lvs | grt5, route4, signoff1 |
| Idle power | at most 15% of full load | 10.01% on route4's routed netlist with extracted parasitics, in the quiet window of the idle run (10.23% on route3) | route4, power3 |
| Static IR drop | at most 2% per rail | nominal bump offset: 1.73% (12.1 mV on VDD), sign-off ir; shifted offset: 1.54% (10.80 mV on VSS), IR script | signoff1, route4 |
| Manufacturability rule check | zero of each kind | 89 trunk segments off M6/M7; 0 unpadded pin-dense cells; 159 shapes on reserved M7 tracks | route4 |
| Bench | 12 runs pass | 12 of 12 pass; gate-level on route4's netlist passes (sign-off gatesim) | signoff1, mutants2 |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches (400 of 401) | signoff1, mutants2 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%) and 20 of 20 caught; survivor 32 changes nothing reachable at the ports | mutants2 |

## Closed and open

Closed: specification, models, reference model, full RTL and bench, constraints for both modes, the flow through
placement, the clock tree with its leaf trim, global routing without overflow and with setup repair, the CI checks,
and a first whole `signoff run` on a routed GDS in both modes (signoff1). In that run lock, size, design, structure,
crossings, placement, equiv, bench, coverage, grid, macros, parasitics, corners, power, gatesim, ir, mutants,
exceptions, clocks, constrained, sdc and goals pass, and `rtl` now matches the netlist (its only fail is a stale
pending row, since removed). Setup and hold in func mode pass at every corner on the extracted routes.

Open, each listed in `signoff/pending` with its figure:

* The detailed route. route4 stopped the router after its first iteration (69 minutes on 14 threads) so that the
  whole sign-off could run in the time at hand. It left 20,675 violations, and sign-off counts 13,232 routing
  markers, 926 shorts (VDD to VSS among them) and spacing, bend and enclosure breaks in 17 drc rules. A clean
  route needs the router's later iterations, about two hours each at this size (route3).
* Shift-mode setup: -123.2 ps at SS on 945 endpoints, from the raw `rst_n`, which reaches the flops through the
  core reset synchroniser's scan bypass under a 1,176 ps bound. The flow repairs only func timing.
* 21 pins over the 0.32 ns slew limit at SS, worst 0.366 ns.
* The rule check: 89 trunk segments off M6/M7 and 159 shapes on the reserved M7 tracks (route4).

The hand-off views were built from route4 by `make views` (views1): abstract LEF, netlist, SPEF, SDC, pin order,
GDS, and a Liberty view for SS and for FF, each written in a session with one corner loaded. They are rough, since
the layout is, and nothing reads them back yet.

## Known weaknesses

These were found by the models, the bench work, the flow runs or by reading the RTL, and are not fixed:

* The top-level clock gates sit beside the clock entry and all hang on the `clk` port net, so registers in different
  branches share no clock cell. The 5% derate then applies in full to both clock paths of every path between
  branches, about 45 ps at the tree's 450 ps of insertion, and the clock reconvergence credit is zero (grt2).
* The detailed router leaves about 20,000 violations after its first iteration, mostly end-of-line keep-out and
  shorts on M2 where cell pins are reached, and a second iteration took over two hours on route3's database. The
  track reserve that falls from M2 to M5 cut M2's share by a third (grt4, route4).
* The detailed router leaves some clock trunk segments off M6/M7: short M5 jogs between M6 pieces on several trunk
  nets, and longer runs down to M2 on a few (11 nets on route4, 4 on route3). The cause is not traced yet.
* The architecture lets each raw reset enter only its synchroniser, but in scan mode the core reset bypasses the
  synchroniser and reaches every flop. That bypass sets the shift-mode setup miss on `rst_n`.
* The drc deck reports V7 enclosure breaks on the north edge (signoff1). On route4's database the top M8 strap
  (y 158.96 to 160.56 um) ends exactly where the M7 straps end, so the top row of its V7 cuts has no M7 beyond it.
  The grid script needs the M7 straps to run past that strap, or the strap to stop short of their ends. The deck's
  V6 spacing breaks (29 in the sampled windows) may come from the grid's via arrays and are not traced yet.
* A channel can pick a program while the pointer stream's queue is full. The program then waits in the channel's
  next-command register and holds back that channel's other commands until the queue has room.
* Status events wait in one four-entry queue. By construction it holds at most two, but an overflow would drop
  an event without a trace.
* A read's age counts from its entry into the channel queue, so time spent waiting at the intake is not counted.
* The bench drives `tick_us` every 100 to 250 cycles, below the 256-cycle spacing that the interface guide
  requires, to keep runs short. Its `cycles_per_read` is bounded by its own stimulus (four reads in five
  descriptors), so 1.248 shows that the block keeps up, not its ceiling. It does not check round-robin fairness,
  the ranking of SUSPEND and RESUME above starved reads, age saturation, the 16-bit time wrap or counter wraps.
* The channel pick model checks two and one suspends per program, not four (the die protocol model checks four).
* The store row's extra M8 is a halved M8 pitch over the whole block, because the grid generator drew only one of
  two M8 stripe sets in one grid.
* In shift mode the raw `rst_n` bypasses its synchroniser and reaches every flop, under one 1,176 ps bound.
* The idle-power script builds the gate-level bench in Verilator, which takes about 30 minutes, and Verilator needs
  the project's own non-blocking flop models, since the kit's UDP tables lose a stage there.
* Detailed routing is slow: the first iteration took 86 minutes on 8 threads, 72 on 12 and 69 on 14.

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
| `make -j 4 ci BUILD=build/ci` | The test command that `.ci/run` calls: specification checks, bench, coverage and mutants, the flow through global placement with its checks, `signoff run --early` on the placed database, and the project's own script tests |
| `make place` | Synthesis, floorplan, power grid, placement and timing repair, into build/fcs |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make views` | Hand-off views: GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC, pin order |
| `make model` | The two Murphi models (outside CI) |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.
