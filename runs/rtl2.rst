rtl2: the sweep's pending forces and the register handshake
============================================================

Two faults were mended in the RTL after sign-off of release 1.5's design.

* The sweep held one deadline force and one aged mark. While either waited for
  its unit, a hit for the next die in the walk was dropped, and the coalescing
  unit dropped a force that met a write to the same die. That die then waited
  a whole pass. With 128 deadlines at one tick, every second die stayed open
  into the next microsecond; with eight aged programs in one channel, the odd
  dies issued their plain read first.
* The register block cleared its acknowledge and read data with the core
  reset. A read cut by a core reset after the core had acknowledged it could
  be acknowledged with 0 or with a mix of old bits and zeros.

The sweep now sets a bit per die for each hit and keeps it until taken, aged
marks go to the channels as 8-bit masks, and a force that meets a write is
offered again in the next cycle. The request synchroniser in the core has no
reset, a core reset clears the acknowledge only once the request has dropped,
and the read data changes only at an access.

Timing of the pick
------------------

The first form picked the lowest pending die with a loop that carried a
"lower bit set" flag through all 128 dies. Synthesis (commit 17718f8) built it
as a chain, and the placement stage's repair stopped with 756 violating
endpoints::

     0* |  0 |    0 |  0 | 0 |   0 | +0.0% | -623.677 | ... | 1757 | g_channel\[0\].u_channel.pending_q\[2\]$_SDFF_PN0_/D
  final |  7 | 1530 | 68 | 8 | 197 | +0.1% | -325.533 | ... |  756 | u_sweep.force_stale$_SDFFCE_PN1P_/D

Timing of that placement in OpenROAD, with placement parasitics at SS, gave
-327.8 ps at ``u_sweep.force_stale``, on a path from ``force_pending[7]``
through 50 alternating NAND3 and NOR3 gates (about 1,200 ps). The build was
stopped in the tree stage.

A scan pointer that stepped through the pending vector (commit 4dfbcbf) took
the sweep out of the worst 60 endpoints, but a lone force then waited until
the pointer came round, up to 127 cycles, so at 256-cycle ticks a unit could
still close after the next tick. That build was stopped in the tree stage.
The form built (commit 33b13bf) takes the lowest of 16 groups of eight and
then the lowest die of that group, each term a separate OR of the lower bits.

===============================  ==========  ==========  ==========  ==========
Figure                           f4dd65a     17718f8     4dfbcbf     33b13bf
===============================  ==========  ==========  ==========  ==========
Cells after synthesis            68,699      69,389      69,978      69,962
Worst setup, floorplan (ps)      +119.8                  +114.4      +126.6
Placement repair, start (ps)     -163.3      -623.7      -279.5      -70.4
Placement repair, end (ps)       +0.04       -325.5      +0.6        +1.1
===============================  ==========  ==========  ==========  ==========

The floorplan figures time the synthesized netlist without wires; none of the
worst 60 endpoints there is in the sweep for 4dfbcbf and 33b13bf. The
17718f8 floorplan was not timed. The f4dd65a figures come from release 1.6's
build of that commit.

Bench
-----

Four directed phases were added to the testbench, inside existing runs: 128
deadlines at one tick with late writes to eight dies (run ``deadline``), a
second write swept from 18 to 6 cycles ahead of the forced program (run
``deadline``), eight aged programs of one channel (run ``suspend``), and 123
register reads of ``WRITE_DEADLINE`` and ``ID`` cut by a core reset at every
start from 0 to 40 ``clk`` cycles after ``cfg_req``, with random lengths from
3 to 40 cycles (run ``reset_core``). A fifth phase makes one die due a
microsecond before the rest and checks that its force closes no other unit.

On the old RTL (f4dd65a) the runs ``deadline``, ``suspend`` and
``reset_core`` fail and the other nine pass:

=============  ==================================================  ==========================================
Case           Old RTL                                             Mended RTL
=============  ==================================================  ==========================================
128 deadlines  dies 96, 106, 118 and 124 program 2 pointers        every die 1, late dies 1 then 1
Force meets    at tick +104, die 100 not programmed in its         2 then 1 for +98 to +105, 1 then 2 for
a write        deadline microsecond                                +106 to +110
Aged marks     dies 89, 91, 93 and 95 take the plain read first    all eight take the aged program first
Cut read       start 18, length 23: ``WRITE_DEADLINE`` reads 0     every read 0x450d, 1000 or the ID
=============  ==================================================  ==========================================

The force case was seen to fail on the old RTL with the phase order swapped
in a local copy, because the 128-deadline phase stops the run first.

``signoff run --only lock,design,bench,coverage,mutants`` on 6a8a706 (the
mended RTL of 33b13bf and these tests) passed: bench 16 of 16, lines 100%
(887 of 887), branches 99.75% (400 of 401), mutants 29 of 30 and 20 of 20 in
control logic, 7.2 s of RTL simulation. The RTL change moved the draw, so
mutant 32 of the earlier draw, a channel mutant, is no longer drawn. The
survivor is mutant 24, ``|force_pending`` stuck at 1 in ``u_sweep.busy``,
which keeps the table's clock gate open. ``busy`` drives only that gate's
request; no test catches the mutant and no proof of its equivalence was run.
The reset X check passed.

Layout of the mended RTL: first build, stopped at the trunk route
-----------------------------------------------------------------

``make signoff`` of 33b13bf in a fresh clone with an empty build folder,
started at 17:08:10 beside release 1.6's release build, stopped with status
2 in the trunk route:

==============  =========  ==================================================
Stage           Time       Result
==============  =========  ==================================================
synth           235 s      69,962 cells
global_place    747 s
place           94 s       setup +1.1 ps after repair (-70.4 ps before)
cts             3,058 s    setup -0.1 ps at SS, hold +20.1 ps SS, +13.1 ps FF
skew            2,515 s    setup +0.9 ps, hold +26.5 ps SS, +14.6 ps FF;
                           8,888 sinks, late arrival spread 58.7 ps
global_route    1,863 s    kept round 2: setup -3.1 ps, hold +22.4 ps SS,
                           +14.4 ps FF
trunk_route     225 s      37 nets, 0 violations, 1,296 shapes, 36 shapes
                           off M6/M7 outside the pins' via stacks: FAIL
==============  =========  ==================================================

The stage's report (``runs/rtl2_route_trunk.txt``) names two nets. On
``clknet_1_0_0_clk`` the router joined the inputs of ``delaybuf_293_clk``
and ``clkbuf_leaf_1_clk``, 1.35 um apart in one column, with an M3 wire, and
on ``clknet_leaf_2_clk`` it joined the driver ``clkbuf_leaf_2_clk`` and
``clkload2``, about 0.6 um apart, on M2 to M5. Each pin has its own M1 to M5
guide stack one gcell wide; the M3 wire of the first net crosses a gcell with
no M3 guide, so the router left its guides there rather than climb to M6.
Release 1.6's trunk route had no such shape; how close its trunk pins lie was
not measured.

One trial on this build's global routes restricted the trunk route's layers
to M6/M7 (``set_routing_layers -signal M6-M7 -clock M6-M7``, vias in pins
from M1 to M6): the router stopped on DRT-0255, unable to reach the pins of
``delaynet_108_clk`` and others.

The trunk route closes M2 to M5 (e459ecd)
-----------------------------------------

The trunk's own route now runs with temporary obstructions on M2 to M5 over
the whole die, except a window round each trunk pin for its via stack. Where
the windows of two pins of one net overlap, a wall (an obstruction 0.1 um
wide) splits them, placed in the widest stretch of the gap between the two
pins that keeps 0.06 um clear of every trunk pin. The obstructions are
removed before the database is written, and the stage fails unless the
obstruction count is back to where it was; that check was seen to fail with
one obstruction left in place (792 against 791). Three attempts on the first
build's ``5_1_grt.odb``, 12 threads:

=================================  ===========================================
Windows                            Result of the trunk route
=================================  ===========================================
0.25 um round each pin, no walls   12 violations (spacing and shorts on M5/M6)
                                   unchanged from iteration 10 to 21; stopped
0.9 um, walls at the gap's middle  1 M2 short: the wall between
                                   ``clkload2`` and ``clkbuf_leaf_2_clk``'s
                                   output crossed that buffer's own input,
                                   a pin of ``delaynet_291_clk``
0.9 um, walls clear of all pins    0 violations, 1,359 shapes, 0 off M6/M7
                                   (113 windows, 11 walls), 265 s
=================================  ===========================================

The trunk route of e459ecd was run once more by hand on a copy of the build
folder, 12 threads: its ``5_2_trunk.odb`` has the same SHA-256
(612318f1359085f7) as the signed-off build's.

A window of 0.25 um can lie wholly under an M6 strap pair (two 0.288 um
straps 0.096 um apart), so the via stack had nowhere to land; 0.9 um leaves
room beside any pair and stays inside the rule check's stack reach of 1 um.

Layout of the mended RTL: signed off
------------------------------------

``make signoff`` of e459ecd in the same clone and build folder, started at
21:21:01, ended with status 0 at 23:28:38. The stages up to the global route
were not run again: their inputs have the same content at 33b13bf and
e459ecd (the commits between change the bench, documents and the trunk
route's script only), so they are the first build's. The trunk route ran
again because its script changed. Flow on 8 threads, detailed routes on 12;
no other run shared the machine.

==================  =========  ================================================
Stage               Time       Notes
==================  =========  ================================================
trunk_route         260 s      0 violations, 1,359 shapes, 0 off M6/M7
detail_route        1,545 s    0 violations; trunk 1,359 shapes, 0 off M6/M7
route_rule_check    86 s       PASS
clock_slew          49 s       worst TT clock pin 62.9 ps, 2 over 56 ps
clock_route         985 s
clock_slew_after    50 s       worst TT clock pin 52.6 ps, 0 over 56 ps
eco_vt              130 s      5 drivers to SLVT for slew; setup +22.2 ps
eco                 1,391 s    5 drivers resized for slew, 7 nets routed again
route_clean         876 s      0 violations, 15 nets changed, trunk unchanged
route_patch         417 s      0 violations, one patch on each of 2 trunk nets
finish              164 s      setup +22.3 ps at SS, hold +8.6 ps at FF
gds                 14 s
==================  =========  ================================================

Sign-off (``signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 8
--record``, from ``make signoff``) gave ``SIGNOFF PASS fcs: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Its figures:
setup +22.3 ps at SS (func) and +512 ps (shift), hold +13.6 ps at SS, +15.8
ps at TT and +8.6 ps at FF, TT clock-pin slew 52.6 ps, skew 58.7 ps, port
skew 18.9 ps, static IR drop 1.778% (12.4 mV, VDD), 59.16 mW at TT, 0 of
84,282 signal nets open, 0 shorts, 0 routing violations, 83,818 placed cells,
69,951 cells after synthesis, bench 16 of 16, gate-level runs 24 of 24, lines
100%, branches 99.75%, mutants 29 of 30 and 20 of 20 (survivor 24, as above).
Every own check passed: floorplan check, rule check (0 trunk segments off
M6/M7, 0 unpadded pin-dense instances, 0 shapes on reserved tracks), clock
skew 62.3 ps at SS and 37.0 ps at FF, SLVT share 1.55% (1,301 of 83,818),
idle power 10.05% of full load, IR drop at the shifted offset 1.54%, scan
shift 16 of 16 chains, reset X check 0 unknown outputs. ``runs/signoff.csv``
is this run's ``--record`` output; ``runs/rtl2_routes.txt`` has the route
reports and the verdict lines; ``runs/rtl2_layout.png`` is the layout.

Against release 1.6 this layout has 1,263 more cells after synthesis, 4,567
more placed cells (not broken down by cause), 1.1 mW more, and sign-off's
skew is 58.7 ps against 53.1 ps.

``make views`` and ``make views-readback`` then ran on this layout (ended
23:49:47 and 23:52:26, status 0 each). The read-back passed at SS, TT and FF with 0 problems,
LEF and GDS included; the views' most optimistic port, with the SDC's
derates, is ``cfg_rdata[20]`` at +1.4 ps (SS), +1.3 ps (TT) and +1.2 ps
(FF) against flat timing.

This build is not a release: its stages before the trunk route ran at
33b13bf, and it did not start from an empty folder at the commit it signs
off. No second build was run to compare bytes.
