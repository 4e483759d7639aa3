Ingwiller-FCS implementation plan
=================================

Ingwiller-FCS is the flash command scheduler of a datacenter SSD controller. One instance serves 16 channels of 8
dies. It collects 4 KB write units per die into four-plane program units, holds reads in per-channel queues that
overtake writes, and issues read, program, suspend and resume commands to the channel sequencers. The block is one
flat level, ``fcs``, in ASAP7 at 850 MHz (1.176 ns), with about 50,000 placed standard cells and eleven SRAM
macros. What the block does at its ports is specified in the interface guide, and this plan
covers how it is built.

Units and data flow
-------------------

Data flows from west to east: the FTL intake on the west edge, queues and the descriptor store in the middle, and
the issue, pointer and status ports on the east edge.

======================  ==========================================================================================
Unit                    Function
======================  ==========================================================================================
``fcs_intake``          Input register and skid entry, read/write split, four-entry write-hold queue, throttle
``fcs_coalesce``        Per-die fill counts and unit state in flops, slot allocation, store writes, program requests
``fcs_desc_store``      Eight 256x64 banks, arbitration between intake writes and pointer reads
``fcs_die_state``       Die-state table (128x64) and its port arbitration
``fcs_sweep``           Walks the 128 dies once per microsecond, forces padded programs, marks aged programs
``fcs_channel`` (x16)   Read queue in flops, oldest-first pick among idle dies, age cap, suspend requests, the
                        8 dies' command state, credits, next-command register
``fcs_read_payload``    Two 128x64 payload macros, entry address ``{channel[2:0], entry}``
``fcs_issue``           Arbitration across channels by class, payload and page read, command format, output buffer
``fcs_ptr_stream``      Program queue, 16 beats per program from the die's bank, pad pointers, output buffer
``fcs_status``          Ungated capture of credits, status events and the tick, pending state per channel and die
``fcs_regs``            Configuration registers and counters in the ``clk`` domain
``fcs_cfg_port``        Four-phase register handshake in the ``cfg_clk`` domain and its crossing
``fcs_timebase``        Microsecond counter from ``tick_us``
``fcs_clock_ctrl``      Top-level clock gates, their registered enables and the reset override
======================  ==========================================================================================

SRAMs, clock gates and synchronisers sit behind the wrappers ``fcs_sram_256x64``, ``fcs_sram_128x64``,
``fcs_clock_gate``, ``fcs_sync`` and ``fcs_reset_sync``.

Read pipeline
-------------

A read to an idle die with no contention leaves the issue port 5 cycles after its acceptance. The budget is 8, so
three cycles are left for repair.

=====  ==========================================================================================
Cycle  Stage
=====  ==========================================================================================
0      ``ftl_valid`` and ``ftl_ready`` high; the descriptor is captured in the input register, and
       its channel's clock gate is woken straight from the port
1      Decode; write the channel's free entry (flops); the payload goes to a write register
2      Channel pick: oldest eligible entry, the die is marked busy; the payload macro is written
3      Arbitration across channels; payload address to the macro
4      Payload read (218 ps clock to output at SS), formatted straight into the output buffer
5      ``iss_valid`` is high
=====  ==========================================================================================

Formatting a read is only a select, so the macro's output goes through it into the output buffer in the same
cycle, one cycle earlier than the architecture plan's six.

The per-channel pick closes in one cycle. It reads the 8 die-state flops, forms eligibility for 16 entries (valid,
die idle, no aged program, credit available) as one AND-OR level over the one-hot die field, selects the oldest by
an age matrix, and marks the chosen die busy, which the next cycle's pick sees.

The issue port can take one command a cycle, because ``iss_ready`` drives only the load enables of the output
buffer. The buffer has three entries, not two: the macro read sits between the launch of a command and the buffer,
so with two entries the port could carry only two commands in three cycles while ``iss_ready`` toggles. The
pointer stream's buffer is built the same way. At the target of one read every two cycles with all channels busy, the two payload macros see about
one access a cycle between them, intake writes and issue reads together.

Write pipeline
--------------

A write names its die and carries one buffer pointer. The pointer is written to bank ``die[2:0]`` at row
``{channel, slot}``, where the slot is the die's fill count. The first pointer of a unit writes the die's
die-state row in one access: page address, timestamp and deadline. At 16 pointers the die requests a program. The
sweep reads one die-state row a cycle whenever the table's port is free, so it visits each die once in every
microsecond (128 of about 850 cycles). It forces a padded program once the deadline has passed, and marks a
waiting program aged once the unit's age reaches ``PROGRAM_AGE``. The walk never waits for a unit. Each hit sets
its die's bit in a pending vector: forces go to the coalescing unit one a cycle, lowest die first, and a force that
meets a write to its die is offered again in the next cycle; aged marks go to each channel as an 8-bit mask.
When the program issues, the pointer stream reads the die's 16 rows, one 64-bit beat a cycle, and the die's slots
are free once the last beat has left.

Die-state row
~~~~~~~~~~~~~

=========  ================================================
Bits       Field
=========  ================================================
``63:40``  page address of the unit
``39:24``  unit timestamp (first pointer), microseconds
``23:8``   program deadline, timestamp plus ``WRITE_DEADLINE``
``7:0``    zero
=========  ================================================

The whole row is written at a unit's first pointer, so no read-modify-write is needed on the single-port macro.
The page address is read by the issue unit before it formats a PROGRAM. The row is not overwritten before that
read, because writes to a closed unit wait in the hold queue until the burst has ended.

Memories
--------

==================  ===================  =====  ========================  ===============================
Memory              Macro                Count  Organisation              Accessed by
==================  ===================  =====  ========================  ===============================
Descriptor store    ``fakeram_256x64``   8      bank = die[2:0], row =    intake write, pointer read
                                                {channel, slot}
Die-state table     ``fakeram7_128x64``  1      row = die                 intake, issue, sweep
Read payload        ``fakeram7_128x64``  2      row = {channel[2:0],      intake write, issue read
                                                entry}
==================  ===================  =====  ========================  ===============================

The store holds 128 dies x 16 slots = 2,048 pointers, exactly 8 x 256 rows. The payload macros hold 256 payloads,
so ``RQ_DEPTH`` cannot exceed 16 with this plan. The kit gives one typical Liberty view for each macro, so timing
derates the macros by 10%. The kit ships no behavioural model of ``fakeram7_128x64``, and its model of
``fakeram_256x64`` ORs writes into the old word, so the project keeps its own models of both in ``tb/models``.

Clocks, resets and modes
------------------------

===========  ===========  =======================  ===========
Clock        Port         ``func``                 ``shift``
===========  ===========  =======================  ===========
``clk``      ``clk``      1.176 ns                 10 ns
``cfg_clk``  ``cfg_clk``  10 ns, asynchronous      10 ns
===========  ===========  =======================  ===========

Uncertainty is 35 ps for setup and 8 ps for hold in both modes, with 5% OCV on cells and nets. Setup and hold are
met at SS (0.63 V, 100 C) and hold also at FF. Every crossing between ``clk`` and ``cfg_clk`` is bounded by
``set_max_delay -ignore_clock_latency`` of at most one core period, with ``set_false_path -hold``. The
``cfg_clk`` domain holds only the request/acknowledge handshake: request and acknowledge pass two-stage
synchronisers, and address, data and read data are held stable in registers while they cross. The core's
request synchroniser has no reset, so a core reset keeps an acknowledge that the core has given, and the read data
with it, until the request drops.

In ``shift`` mode, ``scan_mode`` and ``scan_en`` are held at 1 by case analysis; ``func`` holds both at 0.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers.

==================================  ========  ===============================================================
Interface                           Budget    Margin left in the block
==================================  ========  ===============================================================
FTL intake inputs and outputs       470 ps    1176 - 470 - 35 = 671 ps, less clock-to-output or setup
Issue and pointer outputs           590 ps    551 ps
``iss_ready``, ``ptr_ready``        590 ps    551 ps before OCV and setup, for about 100 load enables each
Status inputs, ``tick_us``          530 ps    611 ps
Register port                       4 ns      on ``cfg_clk`` (10 ns)
==================================  ========  ===============================================================

Clock tree and gating
---------------------

About 24 top-level clock gates sit near the clock root: one for each channel, and one each for the intake,
coalescing, store, die-state and sweep, issue, pointer stream, status and registers. A gate near the root samples
its enable about 250 ps before the leaves see the edge, so every enable is computed one cycle ahead in a flop that
sits at leaf latency like any other register. Credits, status events and the tick cannot be foreseen, so a small
ungated group captures them and holds them until their unit's gate has opened: status events wait in a four-entry
queue in arrival order, and credits in a pending counter for each channel, so back-to-back pulses are never lost.
The status group itself stays ungated, which leaves 23 top-level gates. Synthesis adds leaf gates for
register enables. While the synchronised core reset is asserted, every gate is forced open.

After the tree is built, each gated branch gets delay buffers after its gate so that its insertion delay matches
the longest branch. Each macro clock pin hangs on its own unit's register tree. Skew within ``clk`` must be at
most 80 ps over all registers and macro clock pins. Registers on port paths must lie within 59 ps (5% of the
period) of the mean arrival.

The product's manufacturability rules, applied by the flow's own scripts:

* Clock trunk nets, from ``clk`` through the root buffers to the clock pins of the top-level gates, route on M6
  and M7 only. Via stacks to driver and sink pins are allowed.
* Scan flops, clock gates and every cell with five or more pins get one site of placement padding on each side.
* One M7 track in four, counted from the die origin, carries no shape of the block.

Floorplan
---------

The outline is a rectangle at 1.25:1 width to height, sized for 52% utilisation (standard cells with padding, and
macros, over the core area). It is fixed at RTL freeze from the measured standard-cell area; until then the flow
computes it from each synthesis.

The eight store banks (16.72 x 42.0 um each) stand in one row flush with the south core edge, in four groups of
two. In each group the left bank is mirrored (MY), so the two pin edges face each other across a channel of about
9 um, and the groups abut on their pinless sides. The die-state macro (16.72 x 21.6 um) sits on the north edge west
of centre, near the intake and the sweep. The two payload macros share a pin channel on the north edge east of
centre, near the issue logic. The north centre is left free for the register-port logic and the clock entry.

West-edge pins carry the intake, east-edge pins the issue, pointer and status ports (about 220 pins, the pointer
stream nearest the store), and north-edge pins the register port, tick, clocks, resets and scan. East and west pins
use M4 and M6, north pins M5 and M7, ordered by bus.

Power grid and IR drop
----------------------

Followpin rails run on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 carries the block's supply pins.
Signals use M1 to M7. The chip's bump array feeds each rail through one 16 um pad every 50 um in both directions.
The static drop must stay within 2% of 0.7 V (14 mV) on each rail at the workload's power, about 50 mW. The store
row draws 24 mW (8 x 3.0 mW) in about 170 x 42 um, which is 3.4 W/mm2 against about 1.9 W/mm2 on average, so the
M8 and M9 straps over it are denser, for at least a third less mesh resistance there. The drop is computed at the
nominal bump offset and at one shifted by 25 um in x and y, and the worse of the two must pass.

DFT
---

The design uses full scan with SDFHx1 flops (QN only, so chains invert) and synchronous reset. There are sixteen
chains, each within one clock domain: chains 0 to 14 on ``clk`` and chain 15 on ``cfg_clk``. The scan ports are in
the RTL, with outputs tied low. Flops are swapped and chains stitched by location in an OpenDB script, because
``scan_replace`` fails on this kit. No chain ends on a synchroniser's first stage, and clock-gate test enables
follow ``scan_en``.

Threshold voltages and power
----------------------------

Flops, the clock tree and most logic use LVT. SLVT goes only to failing paths (at most 32% of instances, planned
under 20%), and RVT to hold buffers and to leakage recovery once timing is met. Idle power (clocks running, no
commands) must be at most 15% of full load. Leakage and the ungated trunk make up most of idle power, so the SLVT
count drives it.

Sizing
------

The read queues are most of the logic. ``RQ_DEPTH`` is set from the first synthesis to come nearest 50,000 placed
cells, within 12 to 16.

========  ==============  ==============  =============================================
Depth     Cells           Flops           Source
========  ==============  ==============  =============================================
16        79,905          11,270          first synthesis of the full RTL
12        65,899          9,254           same RTL and script, depth changed
12        69,210          9,361           final RTL (owed read, status queue), synthesis
12        70,880 placed   9,361           after placement and timing repair
========  ==============  ==============  =============================================

Both depths exceed the planned 50,000, so ``RQ_DEPTH`` is 12, the nearest. The plan's estimate of 8,900 flops and
37,000 other cells was low: the age matrix, one-hot die fields and per-entry ages cost about 2,400 cells a channel
at depth 12, and the delay-oriented logic mapping adds buffers and inverters for QN-only flops. The size was
corrected in this table, not padded or cut. A channel at depth 12 still holds more reads than its dies can serve
in a read time, so the workload run's ``cycles_per_read`` is unaffected.

RTL freeze and outline
----------------------

The RTL is frozen at commit 55b1483. Later RTL changes need a reason from a report, a review or a failing test.
The outline is derived from the frozen RTL's first synthesis (before the word-by-word array mapping, which
changes register names and adds clock gates but no function):

==========================================  ==============
Item                                        Value
==========================================  ==============
Standard cells after synthesis              8,890 um2
Placement padding (19,363 cells)            565 um2
Macros (8 x 702.2 + 3 x 361.2 um2)          6,701 um2
Sum                                         16,156 um2
Core at 52% utilisation                     31,070 um2
Core, on the placement grid                 198.18 x 157.68 um (31,249 um2)
Core margin on each side                    2.16 um
Die                                         202.50 x 162.00 um (32,805 um2)
Die width to height                         1.25
==========================================  ==============

Placement and timing repair grow the cells to about 9,200 um2, so the placed utilisation is about 51% without
padding and 53% with it. The synthesis with word-by-word array mapping placed at 9,091.1 um2 of cells and 50.5%
utilisation without padding (place5), so the outline stands for it.
