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

Layout of the mended RTL (stopped at the trunk route)
-----------------------------------------------------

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

The stage's report names two nets. On ``clknet_1_0_0_clk`` the router joined
the inputs of ``delaybuf_293_clk`` and ``clkbuf_leaf_1_clk``, 1.35 um apart
in one column, with an M3 wire, and on ``clknet_leaf_2_clk`` it joined the
driver ``clkbuf_leaf_2_clk`` and ``clkload2``, about 0.6 um apart, on M2 to
M5. Each pin has its own M1 to M5 guide stack one gcell wide; the M3 wire of
the first net crosses a gcell with no M3 guide, so the router left its guides
there rather than climb to M6. Release 1.6's trunk route had no such shape;
how close its trunk pins lie was not measured.

One trial on this build's global routes restricted the trunk route's layers
to M6/M7 (``set_routing_layers -signal M6-M7 -clock M6-M7``, vias in pins
from M1 to M6): the router stopped on DRT-0255, unable to reach the pins of
``delaynet_108_clk`` and others. The trunk route needs a way to keep such
pin-to-pin hops on M6/M7, or the tree must keep a trunk net's pins apart;
neither was built, so no layout of the mended RTL reached sign-off.
