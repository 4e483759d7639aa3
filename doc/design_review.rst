Design review
=============

The architecture plan was reviewed before design work by reading and arithmetic on concrete cases. A second set of
cases came later, and the two Murphi models of the die protocol and the channel pick found more. Every fix below is
in the specification and the RTL. The last column names the bench run, model or flow run that covers the case, and
its result on the commit named in the README, from the bench runs of ``signoff run --only design,bench``, ``make model`` and the flow runs named.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - R1
     - A registered ``iss_ready`` or ``ptr_ready`` repeats a command after its transfer, or halves the port rate
       if valid drops after each beat.
     - serious
     - ``iss_ready`` and ``ptr_ready`` drive only the load enables of a two-entry output buffer.
     - Bench ``workload`` with both ready inputs toggling: every command and beat exactly once, and
       ``cycles_per_read`` at most 2.0. Passes, 1.248.
   * - R2
     - A write that waits for its die's closed unit blocks every read behind it at the intake.
     - serious
     - Read/write split at the input register, a four-entry write-hold queue, and a throttle that rises while a
       held write waits.
     - Bench ``throttle``: 33 writes to one die with reads to idle dies on other channels, each read issued within
       8 cycles. Passes.
   * - R3
     - One intake register cannot take a descriptor every cycle when decode finds that the previous one must wait.
     - serious
     - Input register plus one skid entry, ``ftl_ready`` registered from "skid entry free".
     - Bench ``workload`` and ``throttle`` hold ``ftl_valid`` high through stalls, with a scoreboard of every
       accepted descriptor. Passes.
   * - R4
     - A stream of reads to one die starves its full unit's program without limit.
     - serious
     - Program age limit: an aged program takes the die out of the read pick and ranks above plain reads.
     - Bench ``deadline``: hot-die reads against a full unit, the program issues within the deadline. Passes.
   * - R5
     - A write accepted during a padded program's burst is freed with the unit and never programmed.
     - serious
     - A unit closes as soon as its program is requested; later writes wait in the hold queue until beat 15.
     - Bench ``deadline``: writes to the expiring die in every cycle from the force to the last beat, each
       pointer in a burst exactly once. Passes.
   * - R6
     - Synchronous reset misses flops behind clock gates that reset closes.
     - serious
     - Every gate is forced open while the synchronised reset is asserted, for at least four cycles.
     - Four-state reset simulation: passes, no control output unknown. Gate-level runs from random starts
       (sign-off ``gatesim``) on route3's and route4's routed netlists: pass. The reset-open term at the gates was later removed for timing; the
       enable flops reset to open, so the gates open from the second reset cycle, and the check still passes.
   * - R7
     - A core reset alone leaves the sequencers holding commands and a cut burst.
     - serious
     - ``rst_n`` resets the sequencers too; credits and events are ignored during reset.
     - Bench ``reset_core`` in mid-burst, with an access in the first cycle after reset. Passes.
   * - R8
     - A suspend that meets the end of its program leaves the die busy for good.
     - serious
     - Every suspend is answered with SUSPEND_ACK saying whether a program was suspended.
     - Die protocol model: passes. Bench ``suspend`` with PROGRAM_DONE one cycle after the suspend: passes.
   * - R9
     - Root clock gates spread the ``clk`` tree past 80 ps of skew.
     - serious
     - Enable flops at leaf latency, gated branches balanced after the tree, macro clock pins on their unit's
       register tree.
     - Clock tree stage with the skew script, then sign-off timing at SS and FF. The clock-tree run cts4 gave
       94 ps of skew with estimated parasitics, set by the ungated registers on the trunk, so a leaf trim stage
       after the tree delays early leaves on global-route parasitics. On route4's extracted routes the skew script
       reads 69.1 ps at SS and 44.3 ps at FF (75.1 and 56.7 ps on route3), and the whole sign-off run signoff1
       passes its clocks check and func setup and hold at every corner. Passes.
   * - R10
     - A closed gate drops credit and status pulses.
     - serious
     - Ungated capture of ``iss_credit``, ``sts_*`` and ``tick_us`` with pending state that opens the gate.
     - Bench ``idle`` and ``credits``. Passes.
   * - R11
     - The store row exceeds 2% static drop.
     - serious, estimate
     - Denser M8 and M9 straps over the row; IR at two bump offsets.
     - IR run at both offsets, then sign-off ``ir``. On route4 with the workload's activity: sign-off ``ir`` at
       the nominal offset 1.73% (12.1 mV on VDD, at a payload macro), the IR script at the shifted offset 1.54%
       (10.80 mV on VSS), both within 2% (signoff1, route4). Passes. The M8 pitch is halved
       over the whole block instead of over the row alone, because the grid generator drew only one of two M8
       stripe sets in one grid.
   * - R12
     - The sweep forces a second, empty program from a stale row.
     - minor
     - The force is checked again against live flops when it takes effect.
     - Bench ``deadline``: program granted one cycle after the sweep's read, exactly one program. Passes, with the
       grant swept 1 to 16 cycles around the sweep's read.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - S1
     - A suspend sent before the program has started is answered "no program suspended", which the plan read as
       "program ended", so the read collides with the program.
     - serious
     - The sequencer reports PROGRAM_STARTED, and the block sends a suspend only to a die whose program has started.
     - Die protocol model: passes, and fails with the old rule. Bench ``suspend`` with a starved read to a die whose
       program is issued but not started: passes.
   * - S2
     - Back-to-back credit pulses or die events while a channel's gate opens count once.
     - serious
     - A pending-credit counter per channel and separate pending events per die in the ungated group.
     - Bench ``credits`` with consecutive pulses while the gate is closed. Passes.
   * - S3
     - A newer write to a die overtakes an older held write and takes its slot.
     - serious
     - A write is held whenever the hold queue holds an older write to the same die; held writes leave in order.
     - Bench ``throttle``, write-order case. Passes.
   * - S4
     - Evenly striped writes reach the store watermark before any unit fills, and the throttle stalls all writes.
     - serious
     - The watermark counts only pointers in closed units.
     - Bench ``throttle``, 12 writes to each of the 128 dies with the default watermark. Passes.
   * - S5
     - The sweep reads an empty die's old row, a first write opens a new unit, and the stale row forces it.
     - serious
     - The force is dropped if the unit was empty when its row was read or a first pointer arrived since.
     - Bench ``deadline``, a first write around the sweep's visit. Passes.
   * - S6
     - No memory holds the page address that a PROGRAM command needs.
     - serious
     - The die-state row holds the page address, written with the unit's first pointer; the issue unit reads it.
     - Bench scoreboards check the page address of every PROGRAM. Passes.

Model findings
--------------

The die protocol model (one die, all four suspends) and the channel pick model (three entries, two dies, two
credits) run under ``make model``. Each also runs with one earlier rule put back, and must then fail.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - M1
     - A suspend meets the end of its program, the die turns idle, and the die's next program, already aged, takes
       it before the starved read. If every later program also ends just as it is suspended, the read never issues
       (channel pick model, a starved read passed over 16 times).
     - serious
     - After SUSPEND_ACK 0 the die is owed its read: the oldest waiting read to it goes next, ahead of an aged
       program.
     - Channel pick model, bounded-wait pass: passes. Bench ``suspend``, PROGRAM_DONE swept over 8 offsets around
       the suspend on 8 channels, each owed read ahead of an aged program: passes.
   * - M2
     - The old rule, a suspend before PROGRAM_STARTED, is taken as "program ended" while the program is still to run.
     - serious
     - Same as S1.
     - Die protocol model with the old rule: fails as expected ("block and die agree when quiet").
   * - M3
     - Two credits returned in consecutive cycles while the channel's gate opens count as one.
     - serious
     - Same as S2.
     - Channel pick model with a one-bit pending credit: fails as expected ("credits are conserved").
   * - M4
     - A PROGRAM_DONE taken in the cycle in which the pick commits a SUSPEND to the same die leaves the die
       expecting an acknowledge that does not match its state.
     - serious
     - A die that has an event in a cycle is not picked in that cycle.
     - Reproduced by hand in the channel pick model; the RTL holds the pick for a die with an event.
   * - M5
     - Pending events of one die absorbed out of order (PROGRAM_DONE before PROGRAM_STARTED, or SUSPEND_ACK before
       PROGRAM_DONE) are protocol errors.
     - serious
     - Events are processed in arrival order.
     - Die protocol model; the RTL keeps one event queue in arrival order.

Closure review
--------------

The first full pass (route4 and the sign-off run signoff1) was read before the closure runs. Each row gives the
case as found there, the fix and the run that judged it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - C1
     - The detailed router's first iteration took 69 minutes on 14 threads and left 20,675 violations, and a second
       iteration took over two hours (route3), so a full route could not finish in a working day.
     - serious
     - The markers followed local utilisation (131 a bin at 60-70% against 65 at 40-50%) with every pin reachable,
       so the placement density fell from 0.60 to 0.47, just above the 0.42 that the cells need (markers1). The
       scan chains keep the registers of one clock net together, which took the hold buffers from 8,524 to 551.
       The global route takes the clock tree's non-default rules off, which were the router's cost (ndr1).
     - Run route5, the detailed route of ``make signoff`` from an empty build folder on 12 threads: the first
       iteration left 19,667 violations in 62 minutes, against 20,675 in 69 minutes on 14 threads (route4), so the
       density was not the cause. Run ndr1, a router preview of the same global routes with the tree's 1,856
       non-default rules taken off: the first iteration took 18.6 minutes and 3.3 CPU hours against 62 minutes and
       11.9. The global route now takes the rules off (grt7), and the full detailed route reached zero violations
       in its seventh iteration, in 43 minutes and 7.7 CPU hours on 12 threads (route7). Met for the router's
       time; the five-hour ``make signoff`` from an empty build folder has not been run.
   * - C2
     - signoff1 found VDD-VSS shorts, V7.M7.EN.1 on the north edge and V6 spacing breaks near the grid.
     - serious
     - The M7-M8 via arrays stop at 20 cuts, so the last V7 keeps its enclosure where the top M8 strap ends with
       the M7 straps. The probed V6 markers and the VDD-VSS shorts sat on the router's signal vias and wires, not
       on grid shapes, so they are left to a clean route.
     - The V7 via arrays of the routed database end with 20 cuts (``via7_8_32_1600_20_1_78_78``). In signoff2
       the drc deck reports no V7.M7.EN.1 marker (fixed). On route7, the first fully routed layout, sign-off's
       lvs finds 0 shorts and 0 opens, and its drc deck no judged marker in its 72 sampled windows, so the V6
       markers and the VDD-VSS shorts of route4 and route6 came from the unfinished routes (signoff3). Closed.
   * - C3
     - In shift mode ``rst_n`` reaches every flop through the synchroniser's scan bypass and was held to the 1,176 ps
       raw-reset bound: 945 endpoints missed by up to 123.2 ps.
     - serious
     - In the shift mode's constraints each raw reset is a tester input with the shift port budget against its own
       domain's clock. The func mode keeps the 1,176 ps bound. The interface guide states the bypass. Hold from
       the raw resets into the two synchronisers' first-stage D pins is waived in shift mode, since scan_en is high
       and those scan flops capture SI; hold into any other pin stays timed. A first waiver on every scan flop's D
       pin cut all hold paths of ``cfg_rst_n``, which sign-off's constrained check failed (signoff3).
     - signoff2: shift setup passes (was -123.2 ps). The hold exception on the raw resets went with the old bound,
       and shift hold from ``rst_n`` into the core reset synchroniser's first stage missed by 54.0 ps at SS. The
       waiver's ground is checked by the scan-shift check, which now toggles both raw resets at random through
       the shift: on route6's netlist 16 of 16 chains shift correctly, and with the first stage's SE tied low 1 of
       16 chains fails. With the waiver, OpenSTA on route6's netlist and SPEF at SS finds no hold path from the
       raw resets (without it, -43.6 ps at the first stage). signoff4 on route7 with the narrowed waiver: shift
       setup +458 ps, shift hold +8.2 ps at SS and +3.1 ps at FF, constrained and exceptions pass. Closed.
   * - C4
     - The rule check found 89 trunk segments off M6/M7 on 11 trunk nets and 159 shapes on reserved M7 tracks.
     - serious
     - The skew stage moves each trunk repeater nearer than 10 um to its driver to 10 um from it, at least 20 um
       from the core's west and east edges, ahead of the trim; the global route moves every trunk guide on M2 to
       M5 that is longer than one gcell or away from the pins to M6 or M7 and completes the pins' via stacks.
       The detailed router has no layer range of its own for a net.
     - Open. On route7, the finished route, the rule check finds 100 trunk segments off M6/M7, 0 unpadded cells
       and 0 shapes on reserved tracks, and the views' abstract leaves all 791 reserved tracks open (views4). Of
       the 100, 48 lay on the tree builder's level-balancing delay chains, whose buffers stand 1.3 to 5 um apart
       and which the detailed router joined beside the cells on M1 to M3; 36 on ``clknet_leaf_0_clk``, which the
       global router routed on M2 to M5 with the ungated branch's first buffer 2 um from the driver (moved 12 um
       away in a trial global route, the net got M6/M7 guides); 6 were the router's jogs. route8 (the spread
       and the guide move, from the release run's tree to the detailed route): 31 segments, none on the delay
       chains, 21 on ``clknet_leaf_0_clk``, whose buffer the spread had put 9 um from the west edge and the
       router joined along the row on M2 to M4 outside its M6 guides, and 10 on two nets where the router jogs
       between M6 tracks through M5 or M4; skew 53.3 ps and setup +12.7 ps at SS on the extracted routes.
       route9 (with the edge distance, to the global route): the first route and the kept second repair round
       gave every trunk net its guides on M6/M7 with none to move; the first round had 5 to move on
       ``delaynet_147_clk``. Its detailed route was not run in this session. release-1.2 (built with the
       change): 29 shapes on six nets, single M5 steps between M6 tracks and an M4 piece under an M6
       obstacle, where each net's guides gave M6 alone. A clock repair stage after the detailed route now
       strips every trunk net with shapes off M6/M7 outside its pin stacks and routes it again with an M7
       guide beside each M6 guide and the reverse. release-1.3: 29 shapes on six nets before, 0 after, 0
       router violations; the rule check on the final layout reads 0 trunk segments, 0 unpadded cells and 0
       shapes on reserved tracks. Closed.
   * - C5
     - 21 pins were over the 0.32 ns slew limit at SS, worst 0.366 ns.
     - moderate
     - Each global-route repair round mends slew and capacitance with margins first, and the ECO stage starts a
       round on any slew or capacitance violation of the extracted routes.
     - The first repair round on global routes mended 5 slew violations with 9 buffers (grt6). signoff2: 9 pins over at SS
       (was 21), worst 0.422 ns (was 0.366 ns); the ECO stage was not run on route6. On route7's extracted routes
       14 pins were over; the threshold-voltage swap stage mended 13 by swapping 3 drivers, and the cell ECO
       buffered the last (route7). signoff3: 0 pins over in both modes at every corner, worst 0.312 ns at SS.
       Closed.
   * - C6
     - route4's picture was covered by the M8/M9 mesh.
     - moderate
     - Pictures of the placement by RTL unit, of the global-route congestion and of the routed layout without M8
       and M9, each by a make target.
     - ``runs/place6.png`` (placement by unit), ``runs/grt6_congestion.png`` (congestion) and ``runs/route6_layout.png``
       (routed layout by layer, M2 to M7), and ``runs/route7_layout.png`` for the finished route. Each is under
       300 KB. Done.
   * - C7
     - The top-level gates hang on the ``clk`` port net, so paths between branches get no reconvergence credit.
     - moderate
     - Kept as the first lever if timing failed after the route. Not taken.
     - Not run. grt6 lost setup in its second repair round for a reason in the routes, not in the tree (grt6).
       Timing closed without it: signoff3 reads func setup +14.0 ps at SS and hold +3.1 ps at FF on route7, after
       the threshold-voltage swap of 35 cells. Not needed for closure; the reconvergence credit stays zero.
   * - C8
     - The bench drove ``tick_us`` closer than the 256-cycle minimum and did not check round-robin fairness, the
       ranking of SUSPEND and RESUME above starved reads, age saturation, the time wrap or counter wraps.
     - moderate
     - Every run spaces ticks by 256 cycles or more and fails on closer pulses. Checks of round robin among
       channels, SUSPEND and RESUME ahead of starved reads, read age stopping at 63, the 16-bit time wrap and the
       age wrap were added, each seen to fail on a broken copy of the design.
     - Run bench3 (``signoff run --only lock,design,bench,coverage,mutants`` on commit b0ddb01): 12 of 12 runs
       pass, 100% of lines and 99.75% of branches, 29 of 30 and 20 of 20 mutants caught. The queue's bound is
       checked by ``make check-status-queue``, which binds two assertions into the status unit outside the sign-off
       bench. All 12 runs pass on the RTL, and all 12 fail on a copy with the queue's pop tied low.
   * - C9
     - A program picked while the pointer queue is full holds back its channel's reads for a time the interface
       guide did not state.
     - minor
     - The interface guide states the bound: the read issues at most 4 cycles after the 16th pointer beat that
       follows the program's acceptance.
     - Bench ``throttle`` with ``ptr_ready`` at 100% and 40% checks the bound. Passes (bench3).
   * - C10
     - Sign-off found one register clock pin at 62.2 ps against 60 ps at TT (release-1.2); the flow timed SS and
       FF only. The pin hangs on a leaf buffer whose ten registers lie up to 75 um away, on a net routed on M3 to
       M5.
     - moderate
     - The clock repair stage times the clock pins at TT with the TT views alone and routes the leaf net of
       every pin over 56 ps again on M6/M7 guides (a clock gate driver takes the next size).
     - release-1.3: 62.2 ps before the stage, 54.3 ps after it and in sign-off (0 of 9,361 pins over). A first
       version that moved the buffer to its sinks' centre gave 75.5 ps (the net went to M2/M3) and was replaced.
       Closed.
   * - C11
     - Sign-off found two pins at 320.3 and 320.1 ps against the 320 ps slew limit at SS (release-1.4, build 1),
       on one BUFx2 net with a long wire to ten loads. The swap stage judges slew at the limit itself and only
       changes the threshold voltage (354 to 320.3 ps); the ECO's repair judges estimated wires and repaired
       nothing.
     - moderate
     - The ECO tightens the slew limit by 10 ps on the extracted routes and resizes the driver of each net with a
       pin over it to the first larger cell of its family and threshold voltage that brings the net under it.
     - Trial on build 1's databases: BUFx2 SLVT to BUFx3 SLVT, 257.3 ps after the new route's extraction, 0
       slew violations, timing unchanged. Release-1.4 build 2: one driver resized (311.2 to 252.9 ps), sign-off's
       worst SS slew 308.9 ps, 0 pins over. Closed.
   * - C12
     - Sign-off found one FF hold endpoint at -0.3 ps, ``ftl_data[126]`` to ``u_intake.skid_data[94]``
       (release-1.4, build 2), which the ECO read at +2.8 ps and passed through. The flow reads that path 2.4 to
       3.1 ps better than sign-off; the cause was not traced.
     - moderate
     - The ECO repairs hold when its worst hold is under 8 ps, to an 8 ps margin.
     - Build 2 continued at 2959268 (``runs/release-1.4.rst``): 3 endpoints, 2 hold buffers, sign-off hold
       +5.2 ps at FF and SIGNOFF PASS. Build 3, one unbroken ``make signoff`` of 97bf103 (2959268's flow): 3
       endpoints, 2 hold buffers, sign-off hold +6.2 ps at FF and SIGNOFF PASS. Closed; C13 traces the gap.
   * - C13
     - The flow reads every input path's hold and setup against another register than sign-off does. The SDC
       counts the port budgets from the register nearest the mean clock arrival, picked when the SDC is read. The
       timing ECOs read the SDC before the extracted routes, so they picked it on cell delays alone and as a
       compromise between SS and FF; sign-off picks it on the extracted routes at each corner alone. On build 2's
       routed layout the ECO read ``ftl_data[126]`` to ``u_intake.skid_data[94]`` at +2.8 ps at FF, a session
       that reads the routes first at FF alone -0.32 ps (sign-off: -0.3 ps). This is the cause of C12's gap.
     - moderate
     - The swap stage and the ECO read the extracted routes before the SDC; the finish stage reads the SDC after
       its extraction. The pick stays one register for both corners in a two-corner session: on build 2's layout
       that reads the path at +1.2 ps, 1.5 ps better than FF alone, which the 8 ps hold margin covers.
     - Build 2's layout with the change, the swap stage to sign-off run by hand (``runs/release-1.4.rst``): the
       ECO read +1.2 ps, inserted 3 hold buffers, and sign-off passed with hold +8.4 ps at FF (+5.2 ps without
       the change). Sessions on the final layout of build 2 continued, the same path: +14.3 ps with the SDC first, +12.7 ps with the routes first,
       +11.2 ps at FF alone. Release-1.5, one unbroken ``make signoff`` of d347633: the ECO read +1.8 ps at FF
       and inserted 3 hold buffers; the finish stage read the worst FF hold at +10.1 ps, sign-off +9.7 ps, and
       SIGNOFF PASS. Closed.

Hand-off review
---------------

Release 1.5 was read as the chip team and a block owner would take it over. Each row gives the case, the fix, and
the run that judged it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - H1
     - The Liberty views are optimistic against flat timing: at SS 42.4 ps of setup at the clocked inputs (the view
       generator leaves the 5% derates out), 29.6 ps of hold at the outputs (one clock-to-output, the latest) and
       409 ps at the raw resets (a setup arc that credits the clock tree). A chip closed on them can miss hold.
     - serious
     - The view stage measures every input check again with the SDC's derates, writes a late and an early view per
       corner (latest and earliest clock-to-output), gives each raw reset a wire-plus-setup arc without clock
       credit, and hands ``fcs_resets.sdc`` with the resets' bound to the chip. The read-back reads the late view
       with ``-max`` and the early one with ``-min``.
     - views5, on release 1.5's final database: ``make views-readback`` PASS at SS, TT and FF (788, 788 and 715
       problems before); largest optimism +1.4 ps (output setup, ``cfg_rdata[20]``), within the 5 ps tolerance.
       The old view read as both late and early fails (788 problems). Release-1.6 build 1: read-back PASS at
       every corner, largest optimism +1.5 ps at SS (``cfg_rdata[20]`` output setup). Release 1.6's release
       build: ``make views`` and ``make views-readback`` PASS at SS, TT and FF with the same extremes. Closed.
   * - H2
     - Two builds of one commit give two layouts from the tree stage on: ``optimize_mirroring`` mirrored 31,237,
       31,238 or 31,240 cells from one legalised placement, so a rebuild gives a layout that was never signed off.
     - serious
     - The mirroring pass is dropped after the tree's and the skew trim's repairs. The GDS is written without
       timestamps. ``scripts/repeat_stage.sh`` runs any stage again on a build's input and compares the outputs.
     - Release-1.6 build 1, each stage run again on its own input (record release-1.6): every output equal
       byte for byte for every stage, from synthesis through the tree, skew, global and detailed routes, clock
       repair, both ECOs, the finish stage and the GDS. Release-1.6 build 2, a second clean build: every output
       to the ECO's equal to build 1's; its new stage ``route_clean`` run again on the same input wrote the same
       bytes, and so did the patch pass, by hand and as the stage. Release 1.6's release build (f4dd65a):
       every output, the GDS included, equal to builds 1 and 2 to the ECO and to the patch trial after it.
       Closed.
   * - H3
     - The integration guide carried release 1.3's figures.
     - moderate
     - Every figure comes from the release run and names it.
     - Every figure in the guide is release 1.6's (run release-1.6), the views' sizes and read-back included, and
       the guide lists the two RTL faults that release 1.6 still carries. Closed.
   * - H4
     - The README was 18.7 KB with six release sections and relied on tags that do not travel with the branch.
     - moderate
     - A short README, and a release list that names each release by its commit.
     - README 5.5 KB; ``runs/releases.rst``. Done.
   * - H5
     - Mutant 32 survives, and its equivalence at the ports was argued from the RTL only.
     - moderate
     - A formal check of the channel against a copy with any one "die has a read" term forced (``make
       check-mutant32``).
     - ``make check-mutant32``: PASS in 179 s (induction); the same term held at 0 fails, outputs apart in cycle
       9. The mutants group still counts mutant 32 as surviving (29 of 30), since its own proof did not decide it.
       On the RTL after the sweep and register-reset fixes (33b13bf) the draw moved: that channel term is no
       longer drawn, and the survivor is mutant 24, a gate request of the sweep held at 1 (run rtl2). Read from
       the RTL, not simulated: it holds the die-state table's gate open, so the sweep takes a tick that comes while
       the block is idle at once, which moves its pass within the microsecond. No test catches it and no proof
       was run. Open.
   * - H6
     - A clean build of 9b05f86 failed the rule check with 3 trunk segments off M6/M7: the trunk's layers were
       mended after the router by a bounded number of retries.
     - serious
     - The trunk routes alone on its M6/M7 guides before any other net (stage ``trunk_route``) and must have no
       shape off M6/M7 there, or the stage fails. Every later detailed route holds it as fixed special wiring. The
       rule check runs on the detailed route's own output (stage ``route_rule_check``); the clock repair keeps
       slew only.
     - On release 1.5's global routes, run by hand: trunk route 0 violations and 0 shapes off M6/M7, detailed
       route 0 violations with the trunk unchanged (1,248 shapes), rule check PASS on ``5_2_route.odb`` and on the
       final database after the clock repair and both ECOs. Release-1.6 build 1 (ac192c3): trunk route 0 off
       M6/M7, rule check PASS on ``5_2_route.odb`` and on the final database, but SIGNOFF FAIL in routing and
       drc: 13 corner-spacing and end-of-line markers between trunk via stacks and other nets on M3/M4, which
       the router does not check against held special wiring. Build 2 (ac6296d) adds a last route with the
       trunk's wires FIXED (stage ``route_clean``): 2 M3 corner-spacing markers left (1 drc), at trunk vias,
       SIGNOFF FAIL. The stage ``route_patch`` (7347f63) routes once more with the trunk as ordinary nets and
       fails if a trunk wire or via changes; on build 2's layout it added one patch to each of the two trunk
       nets, and that layout gave SIGNOFF PASS (29 passed) with every own check that ran passing (all but the
       floorplan check), as a trial. Release 1.6's release build (f4dd65a), one unbroken ``make signoff``: rule
       check PASS on ``5_2_route.odb`` and on the final database, SIGNOFF PASS (28 passed) with every own check
       passing. The mended RTL's first build (33b13bf) failed the trunk route: the router joined trunk pins 0.6
       to 1.35 um apart on M2 to M5 (36 shapes). Since e459ecd the trunk route closes M2 to M5 outside a 0.9 um
       window round each trunk pin, with walls between close pins of one net; run rtl2: trunk route 0
       violations and 0 shapes off M6/M7, rule check PASS, SIGNOFF PASS (28 passed). Closed.
