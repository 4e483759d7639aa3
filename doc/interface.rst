Ingwiller-FCS interface
=======================

Ingwiller-FCS schedules flash commands for the 16 channels of an SSD controller, with 8 dies on each channel.
You feed it physically addressed reads and 4 KB write units from the FTL engine, and it drives the channel
sequencers with read, program, suspend and resume commands. This page gives everything that is visible at the
ports and registers: the port list, the protocols and encodings, the register map, and the outcome wherever two
requests meet on one die, bank, slot, queue entry or register. Timing budgets and the floorplan are in the
implementation plan.

A die is named by a 7-bit number ``die = {channel[3:0], die_in_channel[2:0]}``. Channel ``c`` owns dies
``8c`` to ``8c+7``.

Clocks and resets
-----------------

=============  =========  ===========================================================================
Signal         Period     Use
=============  =========  ===========================================================================
``clk``        1.176 ns   Core clock, 850 MHz. Every port except the register port is timed on it.
``cfg_clk``    10 ns      Register port clock, asynchronous to ``clk``.
``rst_n``      async      Core reset, active low. Synchronised inside the block to ``clk``.
``cfg_rst_n``  async      Register port reset, active low. Synchronised inside the block to ``cfg_clk``.
=============  =========  ===========================================================================

Both resets are synchronous inside the block. Each raw reset passes a two-stage synchroniser in its own domain,
which delays both its assertion and its release. Hold each raw reset low for at least three periods of its clock.
The block enters reset on the third rising edge of that clock after the reset falls. The internal reset lasts at
least four cycles and is released two or three clock edges after the raw reset rises. Every clock gate of the
block is open from the second cycle of the internal core reset, so every register sees it.

In scan mode (``scan_mode`` high) the synchronisers are bypassed and the raw resets act directly on the flops
of their domain, so a tester controls them. In scan mode each raw reset is therefore a test input like
``scan_en``: the tester drives it at the shift port budget against its own domain's clock (5,000 ps at the 10 ns
shift clock) and holds it steady through the shift. The one-core-period bound on a raw reset's wire to its
synchroniser applies in functional mode only.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise. Every output comes from a register.

=====================  ===  =====  ==========================================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==========================================================================
``ftl_valid``          in   1      FTL descriptor valid
``ftl_ready``          out  1      Block can take a descriptor
``ftl_data``           in   128    Descriptor, see `FTL intake`_
``ftl_throttle``       out  1      Write throttle: the FTL should hold writes and keep sending reads
``iss_valid``          out  1      Command valid
``iss_ready``          in   1      Sequencers take the command
``iss_data``           out  96     Command, see `Issue port`_
``iss_credit``         in   16     One pulse on bit ``c`` returns one command credit of channel ``c``
``ptr_valid``          out  1      Pointer beat valid
``ptr_ready``          in   1      Sequencers take the beat
``ptr_data``           out  64     Buffer pointer, or the pad pointer
``ptr_last``           out  1      Last (16th) beat of a burst
``ptr_pad``            out  1      The beat carries the pad pointer
``ptr_die``            out  7      Die of the program that the burst belongs to
``sts_valid``          in   1      Status event valid, always taken outside reset
``sts_data``           in   32     Status event, see `Status port`_
``tick_us``            in   1      One-cycle pulse every microsecond
``cfg_req``            in   1      Register request (``cfg_clk``)
``cfg_we``             in   1      1 for a write, 0 for a read (``cfg_clk``)
``cfg_addr``           in   8      Register word address (``cfg_clk``)
``cfg_wdata``          in   32     Write data (``cfg_clk``)
``cfg_ack``            out  1      Register acknowledge (``cfg_clk``)
``cfg_rdata``          out  32     Read data, valid while ``cfg_ack`` is high after a read (``cfg_clk``)
``scan_en``            in   1      Scan shift enable
``scan_mode``          in   1      Scan test mode
``scan_in``            in   16     Scan chain inputs (chain 15 on ``cfg_clk``, others on ``clk``)
``scan_out``           out  16     Scan chain outputs; 0 in functional mode before scan insertion
=====================  ===  =====  ==========================================================================

Valid/ready ports (``ftl``, ``iss``, ``ptr``) transfer in every ``clk`` cycle in which valid and ready are both
high at the rising edge. A source that raises valid keeps it high, with its data unchanged, until the transfer.
Ready may rise and fall at any time.

FTL intake
----------

Descriptor format
~~~~~~~~~~~~~~~~~

=============  =========================  ==========================================================
Bits           Read                       Write
=============  =========================  ==========================================================
``[127]``      0                          1
``[126:120]``  die                        die
``[119:88]``   ignored                    ignored
``[87:64]``    ignored                    page address of the die's program unit
``[63:0]``     read payload               buffer pointer of one 4 KB unit in the controller's buffer
=============  =========================  ==========================================================

The read payload is opaque to the block. It holds the page, plane, column and tag that the sequencer needs, and it
is carried unchanged to ``iss_data[63:0]``. The page address of a write is taken from the first write of each
program unit, and the field is ignored in the other 15 writes of the unit.

Acceptance
~~~~~~~~~~

The block holds two descriptors at its input: an input register and one skid entry. ``ftl_ready`` is registered and
is high whenever the skid entry is free, so you can send one descriptor in every cycle. A descriptor waits in the
input register when it cannot move on:

* a read waits while its channel's read queue is full (12 entries);
* a write waits while it must be held (see `Write ordering`_) and the four-entry write-hold queue is full.

While a descriptor waits, the next one fills the skid entry and ``ftl_ready`` falls. So ``ftl_ready`` falls only
when a read finds its channel queue full or the write-hold queue is full. Reads to other channels pass a write
that waits in the write-hold queue. A write that must be held while the queue is full stops the intake, reads
included, until a held write leaves.

``ftl_throttle`` is high while the write-hold queue holds a write, or while the pointers held in closed units
(units whose program has been requested and whose burst has not ended) number at least ``STORE_WATERMARK``.
Pointers in open units are not counted, because an open unit cannot drain until it fills or its deadline expires.
The throttle is registered. It rises at most 4 cycles after the write that raises it is accepted (or reaches the
input register, if it waits behind another descriptor), and falls at most 5 cycles after its cause ends. It is
advisory: writes sent while it is high are still accepted as long as ``ftl_ready`` is high.

Write path
----------

Each die collects 16 buffer pointers into one program unit (one four-plane program). Slot ``k`` of die ``d`` is
kept in descriptor store bank ``d[2:0]``, row ``{d[6:3], k}``. A unit is **open** until its program is requested and
**closed** from then until the last beat of its pointer burst has transferred, when its slots are free again and
it is open and empty.

* The first write to an empty open unit takes slot 0, records the page address, the unit's timestamp (the current
  microsecond count) and its deadline (timestamp plus ``WRITE_DEADLINE``).
* Each later write takes the next slot.
* The 16th write closes the unit and requests a full program (16 pointers).
* The sweep visits every die once per microsecond. An open unit that holds at least one pointer and whose deadline
  has passed is closed and requests a padded program, with as many pointers as it holds.

Write ordering
~~~~~~~~~~~~~~

Writes to one die take slots in the order in which they were accepted. A write goes to the write-hold queue
instead of the store when any of these holds:

* its die's unit is closed;
* its bank is being read by the pointer stream in that cycle (the stream reads its bank only in cycles in which a
  beat moves, so a burst that ``ptr_ready`` holds reads none);
* the hold queue already holds an older write to the same die.

Held writes leave the queue oldest first for each die, as soon as their unit is open and their bank is free, and
ahead of new writes. Writes to different dies can be reordered by the hold queue; their order is free.

Program age
~~~~~~~~~~~

A unit's age counts from its timestamp (its first pointer). Once a closed unit's program is still waiting and its
age has reached ``PROGRAM_AGE``, the program is **aged**: the die takes no further plain reads, and its program
ranks above plain reads in the issue arbiter. Starved reads to the die then reach it only through suspend. The
sweep judges the age when it visits the die, so a program becomes aged within one microsecond after its unit has
closed and its age has reached ``PROGRAM_AGE``. You should keep ``PROGRAM_AGE`` at most ``WRITE_DEADLINE``.

Read path
---------

Each channel keeps a read queue of 12 entries (``RQ_DEPTH``). An entry holds the read's die, its age in
microseconds (``tick_us`` pulses since it entered the queue, saturating at 63) and its age order against the other entries.
The payload is kept in the read payload memory.

A read is **eligible** when its die is idle (or suspended for it, see below), the die has no aged program, and its
channel has a credit. In each cycle every channel picks its oldest eligible read, starved reads first, and marks
the read's die busy at once, so the next pick never chooses the same die.

* A read whose age reaches ``READ_STARVE`` is **starved**. It wins over non-starved reads in its channel and in the
  issue arbiter.
* A starved read whose age reaches ``READ_SUSPEND``, and whose die is programming (its program has started), causes
  a SUSPEND to the die if the program has been suspended fewer than four times. When the sequencer reports the
  program suspended, the oldest such read is issued, then RESUME. Exactly one read goes to the die in each
  suspension. If the sequencer reports that no program was running, the program has ended: no RESUME follows, the
  suspend is not counted, and the die's oldest waiting read is its next command, as a normal read, even when the
  die's next program is aged.

Reads to one die issue in acceptance order. Among dies of one channel the oldest eligible read goes first.

Latency. A read to an idle die, in a channel with a credit and with no other traffic, leaves the issue port at most
8 cycles after its acceptance: if the descriptor transfers in cycle 0, ``iss_valid`` is high with the read no later
than cycle 8. The design takes 5 cycles.

Throughput. With every channel holding reads to idle dies, the block issues one read every two cycles or faster,
with writes, programs, suspends and resumes mixed in, while ``iss_ready`` is high.

Issue port
----------

The block issues at most one command per cycle. The arbiter picks a channel by class, and round robin among
channels within a class:

1. SUSPEND and RESUME
2. starved reads
3. aged programs
4. reads
5. programs

One pointer serves every class. In the highest class that has a request, the arbiter grants the first requesting
channel above the channel granted last, wrapping after channel 15.

A program is picked only when its die is idle, its channel has a credit, and the pointer stream can queue its
burst. When a read and a program of one die are both eligible in the same cycle, the read goes first unless the
program is aged.

Command format
~~~~~~~~~~~~~~

===========  ========================  ===============================  =================
Bits         READ (0)                  PROGRAM (1)                      SUSPEND (2), RESUME (3)
===========  ========================  ===============================  =================
``[95:93]``  0                         1                                2 or 3
``[92:86]``  die                       die                              die
``[85]``     0                         1 if padded (fewer than 16)      0
``[84:80]``  0                         pointer count, 1 to 16           0
``[79:64]``  0                         0                                0
``[63:24]``  payload ``[63:24]``       0                                0
``[23:0]``   payload ``[23:0]``        page address                     0
===========  ========================  ===============================  =================

``iss_data`` and ``iss_valid`` change only after a transfer or while ``iss_valid`` is low. ``iss_ready`` may toggle
in any cycle; the block presents each command exactly once and loses none.

Credits
~~~~~~~

Each channel starts with 4 credits after a core reset, one for each entry of its sequencer's command buffer. Every
command to the channel, of any kind, takes one credit when it is picked. A one-cycle pulse on ``iss_credit[c]``
returns one credit; pulses in consecutive cycles return one credit each. A return and a pick in the same cycle
leave the count unchanged. A channel with no credit issues nothing. Returns above 4 are a sequencer fault and are
dropped.

Pointer stream
--------------

Each PROGRAM command is followed by a burst of exactly 16 beats on the pointer port, in the order in which the
programs were issued, with no interleaving. A burst starts no earlier than the cycle after its command transferred.
Beat ``k`` carries slot ``k``'s pointer when ``k`` is below the pointer count, else the pad pointer
(``PAD_POINTER_HI``, ``PAD_POINTER_LO``) with ``ptr_pad`` high. ``ptr_last`` marks beat 15, and ``ptr_die`` holds
the program's die on every beat. The die's slots are free once beat 15 has transferred.

A program that its channel has picked can find the queue of bursts filled by programs of other channels that
launched first, and it then holds back every other command of its channel, so a read to that channel waits for as
long as ``ptr_ready`` stays low. With no other traffic and ``iss_ready`` high, such a read leaves the issue port no
later than 4 cycles after the 16th pointer beat that transfers after its acceptance.

Status port
-----------

============  ==============================================================
Bits          Meaning
============  ==============================================================
``[31:28]``   event: 0 READ_DONE, 1 PROGRAM_STARTED, 2 PROGRAM_DONE, 3 SUSPEND_ACK
``[27:23]``   ignored
``[22:16]``   die
``[15:1]``    ignored
``[0]``       SUSPEND_ACK only: 1 if the program was suspended, 0 if no program was running
============  ==============================================================

Events are taken in every cycle in which ``sts_valid`` is high, including consecutive cycles for one die or one
channel, and are processed in arrival order. An event code above 3, or an event that the die's state does not
expect, changes nothing and increments ``EVENT_ERRORS``.

Die command protocol
~~~~~~~~~~~~~~~~~~~~

The block keeps each die's state and sends a die only the commands that its state allows. The sequencer must send
exactly the events below for each command, for one die in the order in which they happen.

================  =========================================  =========================
State             Leaves on                                  To
================  =========================================  =========================
IDLE              READ issued                                READING
IDLE              PROGRAM issued                             PROGRAM_ISSUED
READING           READ_DONE                                  IDLE
PROGRAM_ISSUED    PROGRAM_STARTED                            PROGRAMMING
PROGRAMMING       PROGRAM_DONE                               IDLE
PROGRAMMING       SUSPEND issued                             SUSPENDING
SUSPENDING        SUSPEND_ACK with bit 0 = 1                 SUSPENDED
SUSPENDING        PROGRAM_DONE                               ENDING
ENDING            SUSPEND_ACK with bit 0 = 0                 IDLE, read owed
SUSPENDED         the starved READ issued                    SUSPEND_READING
SUSPEND_READING   READ_DONE                                  RESUMING
RESUMING          RESUME issued                              PROGRAMMING
================  =========================================  =========================

A die that is owed a read takes its oldest waiting read next, ahead of an aged program. Without this rule a
run of programs that each end just as they are suspended holds that read back without limit. A suspension is
counted when SUSPEND_ACK reports the program suspended. A RESUME and a new SUSPEND to the same die can both be in
the sequencer's buffer at once.

The sequencer sends PROGRAM_STARTED when the flash program begins, which is after the burst's last beat. The block
sends SUSPEND only in PROGRAMMING, so a suspend never reaches a program that has not started, and an answer of 0
always means that the program has ended. If the program ends after the suspend was sent but before the sequencer
acts on it, the sequencer sends PROGRAM_DONE and then SUSPEND_ACK with bit 0 = 0.

Registers
---------

The register port uses a four-phase handshake on ``cfg_clk``. You raise ``cfg_req`` with ``cfg_we``, ``cfg_addr``
and ``cfg_wdata`` and hold all four until ``cfg_ack`` rises. The block performs the access in the core and raises
``cfg_ack``, with ``cfg_rdata`` valid for a read. You then lower ``cfg_req``, and the block lowers ``cfg_ack``. Start
the next access only after ``cfg_ack`` has fallen. An access takes about 4 ``cfg_clk`` cycles plus 6 ``clk`` cycles.

Registers are 32 bits wide and live in the ``clk`` domain. Reserved bits read 0. Addresses not listed read 0 and
ignore writes. Counters count up by one for each event, wrap at 2\ :sup:`32`, and ignore writes. A written value is
used by the logic from the cycle after the write.

=======  ===================  ====  ===========  ==========================================================
Address  Name                 Type  Reset        Function
=======  ===================  ====  ===========  ==========================================================
0x00     ``ID``               RO    0x46435301   Block identifier
0x01     ``WRITE_DEADLINE``   RW    1000         ``[15:0]`` microseconds from a unit's first pointer to its forced program, 1 to 32767
0x02     ``PROGRAM_AGE``      RW    500          ``[15:0]`` microseconds from a unit's first pointer until its waiting program is aged, 1 to 32767
0x03     ``READ_STARVE``      RW    8            ``[5:0]`` microseconds until a read is starved
0x04     ``READ_SUSPEND``     RW    24           ``[5:0]`` microseconds until a starved read may suspend a program
0x05     ``STORE_WATERMARK``  RW    1536         ``[11:0]`` pointers in closed units that raise ``ftl_throttle``
0x06     ``PAD_POINTER_LO``   RW    0            ``[31:0]`` pad pointer, low half
0x07     ``PAD_POINTER_HI``   RW    0            ``[31:0]`` pad pointer, high half
0x08     ``STATUS``           RO    0            ``[0]`` ``ftl_throttle``, ``[1]`` hold queue not empty, ``[27:16]`` pointers in closed units
0x09     ``TIME_US``          RO    0            ``[15:0]`` microsecond count
0x10     ``READS_ACCEPTED``   RO    0            reads accepted at the intake
0x11     ``WRITES_ACCEPTED``  RO    0            writes accepted at the intake
0x12     ``READS_ISSUED``     RO    0            READ commands transferred on the issue port
0x13     ``PROGRAMS_ISSUED``  RO    0            PROGRAM commands transferred
0x14     ``PADDED_PROGRAMS``  RO    0            PROGRAM commands with fewer than 16 pointers
0x15     ``SUSPENDS_ISSUED``  RO    0            SUSPEND commands transferred
0x16     ``EVENT_ERRORS``     RO    0            status events that changed nothing
=======  ===================  ====  ===========  ==========================================================

Times compare against the 16-bit microsecond count modulo 2\ :sup:`16`, so deadlines and ages above 32767 us are
not supported. A deadline has passed when the count equals or is later than it. ``tick_us`` pulses must be at least
256 ``clk`` cycles apart, so that the sweep can visit all 128 dies between two pulses. A read must reach both
``READ_STARVE`` and ``READ_SUSPEND`` before it may suspend a program.

Resets
------

Core reset alone (``rst_n``)
  Clears the read queues, the write-hold queue, fill counts, die states, credits (back to 4), the pointer stream
  and every register of the ``clk`` domain, configuration registers included. ``ftl_ready``, ``iss_valid``,
  ``ptr_valid`` and ``ftl_throttle`` are low, and status events and credit pulses are ignored while ``rst_n`` is
  low. The descriptor store and die-state memories are not cleared; fill counts make their contents unused.
  ``rst_n`` also resets the channel sequencers: they discard a burst that the reset cut, hold no command
  afterwards, and send credits and events only for commands issued after the reset.

  The core reset performs no register access. An access that the core had performed and acknowledged when the
  reset took effect keeps its acknowledge and read data. It completes with the value read before the reset, and
  its ``cfg_ack`` can rise while the reset lasts. An access not yet performed stays unacknowledged until the reset
  ends and is then performed, so a read returns the register's value after the reset (for a configuration
  register, its reset value) and a write takes effect after the reset. A read therefore returns a value that the
  register held, before or after the reset, and ``ID`` always reads 0x46435301.

Register port reset alone (``cfg_rst_n``)
  Clears the handshake in the ``cfg_clk`` domain: ``cfg_ack`` falls and ``cfg_rdata`` reads 0. The registers keep
  their values and the core keeps running. An access whose request reached the core before the reset is either
  performed or dropped; which one is free. Start a new access only after ``cfg_rst_n`` has risen.

First access after a reset
  ``ftl_ready`` rises no later than 6 ``clk`` cycles after ``rst_n`` rises, and a descriptor offered in the first
  cycle in which ``ftl_ready`` is high is accepted. After ``rst_n`` rises, send no status event or credit pulse
  until ``ftl_ready`` is high. A register request raised in the first ``cfg_clk`` cycle after either reset ends is
  acknowledged normally.

Where requests meet
-------------------

==============================================  ======================================================================
Case                                            Outcome
==============================================  ======================================================================
Read and program ready for one idle die         The read issues first, unless the program is aged.
Read to a die with an issued or running         The read waits. Once starved and past ``READ_SUSPEND`` it suspends a
program                                         running program (not one that is only issued).
Suspend meets program end                       The sequencer answers PROGRAM_DONE then SUSPEND_ACK 0. The die becomes
                                                idle, the read issues as a normal read ahead of any aged program of
                                                the die, no RESUME is sent, and the suspend does not count toward
                                                the four.
Fifth suspend wanted for one program            Not sent. The starved read waits for PROGRAM_DONE.
Write to a closed unit                          Held, then written to slot 0 of the reopened unit after beat 15.
Write while its bank is streamed                Held, then written in order once the bank is free.
Two writes to one die, the older held           The newer is held behind it, so slots follow acceptance order.
Sweep force and a write to the same die         One program only. The force is checked again against the live unit
                                                when it takes effect. It closes the unit with a write that it meets,
                                                and is dropped if the unit has closed.
Sweep reads a row, then a first write reopens   The force is dropped: it applies only to a unit that was open and not
the unit                                        empty when its row was read and that has had no first write since.
Credit return and pick in one cycle, one        Both count, the number of credits is unchanged.
channel
Back-to-back credit pulses or events while a    Every pulse and event counts; none is lost while a clock gate opens.
channel is idle
Status event or credit while ``rst_n`` is low   Ignored.
Register write in the cycle a value is used     The old value is used in that cycle and the new one from the next.
Two reads to one die in one channel             Issued in acceptance order.
Reads to different channels                     Independent; their relative order on the issue port is free.
Reads and writes                                No order between them; the block keeps no address map.
==============================================  ======================================================================
