# Ingwiller-FCS

Ingwiller-FCS is the flash command scheduler of a datacenter SSD controller. It takes physically addressed reads
and 4 KB write units from the FTL engine, collects writes per die into four-plane program units, lets reads overtake
writes through per-channel queues, and issues read, program, suspend and resume commands to 16 channel sequencers
of 8 dies each. It is one flat block in ASAP7 at 850 MHz (1.176 ns), with eleven SRAM macros.

![Routed layout, route3](runs/route3_layout.png)

## Status

The design is **not signed off**. The RTL is frozen at commit 55b1483. The figures below come from the runs named
in the last column, recorded under [runs/](runs/), from `signoff run signoff/fcs.toml --only design,bench` on
commit f1ea951 (bench, latency and workload figures), and from the CI run on commit ec5a9de (coverage and mutants,
`make -j 4 ci` in a fresh clone, exit 0 after 21 minutes). The layout in progress was synthesised before commit
ec5a9de.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | routed and extracted, flow's own timing: -68.5 ps, TNS -18.2 ns; global route -74.1 ps; -23.0 ps after one round of repair on global routes | route3, grt2, grt3 |
| Hold | met at SS and FF | routed and extracted, flow's own timing: +7.6 ps at SS, -1.3 ps at FF | route3 |
| Reads issued | one every 2 cycles or faster (`cycles_per_read` at most 2.0) | 1.248 | bench workload |
| Idle read latency | at most 8 cycles | 5 | bench latency |
| Size | about 50,000 placed cells, eleven SRAMs | 69,511 placed cells (RQ_DEPTH 12), 80,906 after the tree, 8 + 3 SRAMs | place4, route3 |
| Macro area | at least 6,700 um2 | 6,701.4 um2 | place3 |
| Outline | 1.25:1, 52% starting utilisation | 202.5 x 162.0 um die, 51.7% planned, 50.6% placed | place3 |
| SLVT share | at most 32% of instances | 0.54% (440 of 80,906), SLVT script | route3 |
| Skew in `clk` | at most 80 ps | 75.1 ps at SS and 56.7 ps at FF on the extracted routes, skew script | route3 |
| Routing | no overflow, no DRC marker | global route: 0 overflow; detailed route: 4,166 router violations after two iterations (25,316 after one) | grt2, route3 |
| Idle power | at most 15% of full load | 10.23% on route3's routed netlist with extracted parasitics, in the quiet window of the idle run; 9.37% on the placed netlist (power2) | power3 |
| Static IR drop | at most 2% per rail | 1.53% (10.70 mV on VSS) at the shifted bump offset on route3, IR script; sign-off's nominal-offset run had not ended | power3 |
| Manufacturability rule check | zero of each kind | 69 trunk segments off M6/M7; 0 unpadded pin-dense cells; 0 shapes on reserved M7 tracks | route3 |
| Bench | 12 runs pass | 12 of 12 pass; gate-level on route3's netlist passes (sign-off gatesim) | bench, route3 |
| Coverage | 90% of lines and branches | passes | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 20 of 20 | CI on ec5a9de |

## Closed and open

Closed: specification, models, reference model, full RTL and bench, constraints for both modes, the flow through
placement, the clock tree with its leaf trim, global routing without overflow, the CI checks, and the function groups
of sign-off that run without a layout (lock, design, bench, coverage, mutants). On the placed netlist, sign-off's
gatesim, size, equiv, structure, crossings, placement, macros and grid pass.

Open: a clean detailed route and a whole `signoff run`. route3 wrote a routed database with 4,166 router violations
after two iterations (3 hours 18 minutes on 12 threads), and its GDS was streamed. Sign-off was then run on it in
four groups (`--only`, so each verdict is partial): placement, macros, grid, size, structure, crossings, equiv,
gatesim, power, corners and parasitics pass, and antenna is not applicable on ASAP7. slack fails (setup -68.5 ps at
SS in func, -145.3 ps in shift from `rst_n`, hold -1.2 ps at FF on two `iss_credit` inputs), electrical fails on four
slew pins, and lvs on 182 shorts, VDD to VSS among them. The routing, IR, drc and the remaining timing checks had
not ended when this was written. Of the own checks on route3, skew (75.1 ps), SLVT share (0.54%) and the scan shift
(16 of 16 chains, 9,361 flops) pass, and the rule check fails on 69 trunk segments off M6/M7. Idle power (10.23%) and
IR at the second bump offset (1.53%) pass on route3's routed layout (power3). The hand-off views were written
from route3 by hand with the flow's view scripts, each timing view in a session of its own; `make views` has not
run as a target. Each miss is listed in
`signoff/pending`. The design is not signed off.

Sign-off's `rtl` check failed on the placed netlist, because Yosys's memory pass renamed the registers of unpacked
arrays (rtl1). Synthesis now maps the arrays word by word, and `rtl` passed on a test synthesis. That netlist adds
128 clock gates on the `die_state` flops, and its flow run through the tree and the global route with the new
repair rounds (grt3) had not ended when this was written. Every database so far comes from the synthesis before the
fix.

## Known weaknesses

These were found by the models, the bench work, the flow runs or by reading the RTL, and are not fixed:

* The top-level clock gates sit beside the clock entry and all hang on the `clk` port net, so registers in different
  branches share no clock cell. The 5% derate then applies in full to both clock paths of every path between
  branches, about 45 ps at the tree's 450 ps of insertion, and the clock reconvergence credit is zero (grt2).
* Setup repair on global routes is new in the flow (two rounds, each with a full reroute). One round in a trial
  took -74.1 to -23.0 ps (grt3); the two-round stage has not yet finished a run.
* Sign-off's `rtl` check fails on the layout in progress, which was synthesised before the naming fix (rtl1).
* The detailed router leaves about 25,000 violations after its first iteration, two thirds of them end-of-line
  keep-out and spacing on M2 where cell pins are reached, and a second iteration takes well over an hour (route2).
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
* Detailed routing is slow: the first iteration took 86 minutes on 8 threads and 72 on 12.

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
