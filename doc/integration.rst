Integration guide
=================

Ingwiller-FCS is delivered as one hard block, ``fcs``, for the SSD controller's top level. It is a 202.5 x 162.0 um
rectangle in ASAP7 that runs at 850 MHz, with eleven SRAM macros inside. You integrate it from the hand-off views
and this guide alone. What the block does at its ports is specified in the interface guide.

The figures here are those of release 1.6 (commit f4dd65a), the layout that sign-off passed in one unbroken
``make signoff`` from an empty build folder. They come from that run's sign-off, its own checks, its views and
their read-back (run release-1.6), unless a table or figure names another run. The release build's layout equals
that of two earlier builds of the flow byte for byte, so another clean build of the same commit gives the same
layout (see the project's release list). The interface guide describes the RTL after two later fixes, which
release 1.6 does not carry (see the weaknesses below). That RTL's layout, commit e459ecd, is signed off (run
rtl2) and its views read back at every corner, but it is not a release, and no figure here is from it.

=============================  =====================================================  =======================
Figure                         Value                                                  Run
=============================  =====================================================  =======================
Setup, func, SS                +11.9 ps                                               release-1.6, sign-off
Setup, shift, SS               +489 ps                                                release-1.6, sign-off
Hold, SS                       +11.1 ps                                               release-1.6, sign-off
Hold, FF                       +8.7 ps (``u_intake.skid_data[59]`` to the SI pin of   release-1.6, sign-off
                               ``u_intake.in_data[63]``)
Clock-pin slew, TT             49.1 ps, 0 of 9,361 pins over 60 ps                    release-1.6, sign-off
Data slew, SS                  303.8 ps, 0 pins over 320 ps                           release-1.6, sign-off
Power at TT                    58.0 mW                                                release-1.6, sign-off
Skew, skew script              54.2 ps at SS, 39.5 ps at FF (limit 80 ps)             release-1.6, own check
Skew, sign-off                 53.1 ps                                                release-1.6, sign-off
Reserved M7 tracks open        791 of 791, no block shape on them                     release-1.6, read-back
                                                                                      and rule check
=============================  =====================================================  =======================

Hand-off views
--------------

``make views`` builds the final database and then writes every view into ``views/`` under the build folder.
``make views-only BUILD=<folder>`` writes them from the final database that the folder already holds, without
running the stages before it, and ``make views-readback BUILD=<folder>`` reads each view back in the tool that will
use it (see `What the views were checked for`_). Release 1.6's views were written by ``make views`` in the
release build after its sign-off, and the sizes below are theirs.

=========================  ==========================================================  ====================
File                       Content                                                     Size (release-1.6)
=========================  ==========================================================  ====================
``fcs.gds``                routed layout, top cell ``fcs``                             131.1 MB
``fcs.lef``                abstract: pins, supply pins and obstructions                120.9 kB
``fcs_SS.lib``             late timing view, functional mode, SS (0.63 V, 100 C)       342 kB
``fcs_TT.lib``             timing view at TT                                           342 kB
``fcs_FF.lib``             timing view at FF                                           342 kB
``fcs_SS_early.lib`` etc.  early timing views, earliest clock-to-output                342 kB each
``fcs_resets.sdc``         the raw resets' bound, for the chip                         0.9 kB
``fcs.v``                  routed netlist, without fill cells                          9.9 MB
``fcs_SS.spef`` and so on  parasitics at SS, TT and FF                                 132.3 MB each
``fcs_func.sdc``           block constraints in functional mode                        210 kB
``fcs_shift.sdc``          block constraints in scan shift mode                        198 kB
``fcs.pins``               pin order: edge, name, direction, layer and centre          19.9 kB
``fcs_rule_check.txt``     report of the manufacturability rule check                  1.1 kB
=========================  ==========================================================  ====================

Each timing view was written in a session with only its own corner's cell libraries loaded, from the functional
SDC without ``set_driving_cell``, because the timing model would otherwise count the input driver into every arc.
The kit gives one set of extraction rules with a single process corner, and sign-off extracts ASAP7 with that one
set at every corner. The three SPEF files therefore hold the same extraction, written once and copied under each
corner's name. The SDC files are the block's constraints as the flow reads them, with the reference pins of the
port budgets resolved, for timing the block flat with ``fcs.v`` and a SPEF.

Each corner has two timing views. ``fcs_SS.lib``, ``fcs_TT.lib`` and ``fcs_FF.lib`` are the late views, with the
latest clock-to-output of each output, and ``fcs_SS_early.lib`` and so on are the early views, with the earliest.
Both carry the same setup and hold checks at the inputs, which already include the block's 5% on-chip variation.
Read the late view for max analysis and the early view for min analysis of the same corner, for example
``read_liberty -max fcs_SS.lib`` and ``read_liberty -min fcs_SS_early.lib``. The clock-to-output arcs carry no
derate, so your own ``set_timing_derate -cell_delay`` scales them as it would the block's cells. Do not derate the
checks again.

The raw resets enter two-stage synchronisers at the D pin of the first stage: ``rst_n`` the synchroniser
``u_core_reset`` on ``clk``, and ``cfg_rst_n`` the synchroniser ``u_port_reset`` on ``cfg_clk``. The view gives each
reset a setup arc made of that wire and the first stage's setup time, with no credit for the block's clock tree.
Set ``fcs_instance`` to the block's instance path and source ``fcs_resets.sdc``, which bounds each reset through
the block pin to 1,176 ps regardless of clock latency and removes its hold check. Without it the arc is timed as a
clocked input, which is pessimistic.

The SRAMs have no layout in the kit, so their two cells (``fakeram_256x64`` and ``fakeram7_128x64``) are empty
in ``fcs.gds``. Their timing has a typical view only, so every timing figure that runs through an SRAM is an
estimate, and so are the SRAMs' share of the power and the IR drop.

Placement and pins
------------------

Place the block unrotated and unmirrored (R0), with its west edge toward the FTL engine and its east edge toward
the channel sequencers. Put its origin on a multiple of 0.192 um in x and y. The block's tracks then fall on the
platform's track grid of the chip on M4 to M7, and its reserved M7 tracks line up with the chip's M7 tracks. The abstract allows no other
orientation, since a mirrored block would put its pins and its reserved tracks off that grid.

Every signal pin is a rectangle 0.4 um deep from the die edge, as wide as its layer's minimum wire (24 nm on M4
and M5, 32 nm on M6 and M7), on one of the block's routing tracks. Pins alternate between the two layers of
their edge. ``fcs.pins`` gives each pin's centre. The pins are placed by the floorplan, which has not changed
since the views of route4, and release 1.6's abstract holds the 467 signal pins below.

======  =====  =========  =====================  =========================  ==============================================
Edge    Pins   Layers     Span (um)              Mean pin spacing (um)      Order, from the south or west end
======  =====  =========  =====================  =========================  ==============================================
West    131    M4, M6     y 2.748 to 159.228     1.20, 2.41 on each layer   ``ftl_data[0:127]``, ``ftl_valid``,
                                                                            ``ftl_ready``, ``ftl_throttle``
East    222    M4, M6     y 2.508 to 159.504     0.71, 1.42 on each layer   ``ptr_data[0:63]``, ``ptr_valid``,
                                                                            ``ptr_last``, ``ptr_pad``, ``ptr_die[0:6]``,
                                                                            ``ptr_ready``, ``sts_data[0:31]``,
                                                                            ``sts_valid``, ``iss_credit[0:15]``,
                                                                            ``iss_ready``, ``iss_data[0:95]``,
                                                                            ``iss_valid``
North   114    M5, M7     x 52.140 to 150.352    0.87, 1.74 on each layer   ``scan_in[0:15]``, ``scan_en``, ``scan_mode``,
                                                                            ``tick_us``, ``cfg_req``, ``cfg_we``,
                                                                            ``cfg_addr[0:7]``, ``cfg_wdata[0:31]``,
                                                                            ``rst_n``, ``clk``, ``cfg_clk``,
                                                                            ``cfg_rst_n``, ``cfg_ack``, ``cfg_rdata[0:31]``,
                                                                            ``scan_out[0:15]``
======  =====  =========  =====================  =========================  ==============================================

The south edge has no pins. The block's track pitches are 0.048 um on M4 (offset 0.012 um in y) and M5 (offset
0.012 um in x), and 0.064 um on M6 (offset 0.016 um in y) and M7 (offset 0.016 um in x), counted from the die
origin.

Routing over the block
----------------------

The abstract obstructs M1 to M7 over the whole block, except for the access to each pin and for the reserved M7
tracks. Every obstruction carries ``DESIGNRULEWIDTH`` of its layer's minimum width, so that your router keeps the
minimum spacing to it and not the wider spacing of a wide wire, which would close the reserved tracks.

The reserved tracks are every fourth M7 track, counted from the die origin:

=================  ===============================================================
Layer              M7, vertical
Centres            x = 0.016 + 0.256 k um from the die origin, k = 0 to 790
Count              791 tracks
Open width         0.096 um per track (a 32 nm wire and 32 nm spacing each side)
=================  ===============================================================

Route your top-level buses across the block only on these tracks, with M7's minimum width. Do not route signals
on M8 or M9 over the block, which carry its supply.

The release figures at the top give the number of reserved tracks that are open from the south edge to the north
edge in the abstract, and the rule check's count of block shapes on them.

Power
-----

The supply pins are the block's M8 and M9 straps, 1.6 um wide. Connect your grid to them from above, on the M9
straps.

=====  ===================================================  ==================================================
Net    M9 straps (vertical), left edges                     M8 straps (horizontal), bottom edges
=====  ===================================================  ==================================================
VSS    19, x = 2.36 + 10.8 k um, y 2.151 to 160.56 um       30, y = 2.36 + 5.4 k um, x 2.149 to 198.36 um
VDD    18, x = 7.76 + 10.8 k um, y 2.151 to 159.849 um      29, y = 5.06 + 5.4 k um, x 4.709 to 199.323 um
=====  ===================================================  ==================================================

The static drop inside the block was computed for the chip's bump array as the plan assumes it. Each rail has one
16 um pad every 50 um in x and y, VDD pads centred at (25 + 50 i, 25 + 50 j) um from the die origin and VSS pads at
(50 i, 50 j) um, and each pad feeds the block at the rail's M8 to M9 vias under it. The shifted case moves every
pad by 25 um in x and y. ``scripts/power_sources.py`` finds the feed points of either set on the database, and the
nominal set is kept in ``signoff/fcs.bumps.toml``.

=================  ==================================  =================================  ========================
Bump offset        Drop                                Share of the block's 2% (14 mV)    Run
=================  ==================================  =================================  ========================
Nominal            1.755%, 12.3 mV on VDD              88%                                release-1.6, sign-off ir
Shifted by 25 um   1.56%, 10.90 mV on VSS              78%                                release-1.6, IR script
=================  ==================================  =================================  ========================

The drop was computed at the workload's power at TT (see the release figures), of which the SRAMs' 30 mW (3.0 mW
for each 256x64 and 2.0 mW for each 128x64 macro) are estimates. The block's drop adds to the chip's drop ahead of
the bumps, so your IR budget must leave the nominal drop above for the inside of the block. If your bumps sit
elsewhere, the figure does not hold and must be computed again.

Clocks
------

=============  =============  ================================================================
Clock          Port           Requirement
=============  =============  ================================================================
``clk``        ``clk``        850 MHz (1.176 ns) in functional mode, 100 MHz in scan shift
``cfg_clk``    ``cfg_clk``    100 MHz, asynchronous to ``clk``
=============  =============  ================================================================

The block's own clock tree starts at each clock pin. The clock arrival below is the mean arrival from the ``clk``
pin at the clock pins of the port registers, those that launch or capture a path through a port (442 in functional
mode), and the register that lies farthest from the mean. It is sign-off's figure on release 1.6's extracted
routes.

======  ================================  =============================================
Corner  Port registers (442), mean        Farthest from the mean (release-1.6)
======  ================================  =============================================
SS      453.2 ps                          +27.4 ps (``u_intake.in_data[95]``, 480.6 ps)
TT      335.1 ps                          +22.5 ps (``u_intake.in_data[9]``, 357.6 ps)
FF      268.5 ps                          +20.1 ps (``u_intake.in_data[9]``, 288.6 ps)
======  ================================  =============================================

For ``cfg_clk`` the mean at its 76 port registers was 114.7 ps at SS, 84.5 ps at TT and 67.4 ps at FF on the same
run.

Balance your tree to the mean arrival at the port registers. The Liberty views also give the tree's delay on the
``clk`` pin as ``min_clock_tree_path`` and ``max_clock_tree_path``. The skew and the clock-pin slew are
in the release figures. The project's skew script takes the late arrival and counts the SRAMs' clock pins too.

Timing budgets
--------------

The block was closed with the input and output delays below. Each counts from the mean clock arrival at the
block's port registers, so your side of each interface has that much of the cycle, from the same edge. The block's
uncertainty is 35 ps for setup and 8 ps for hold, with 5% on-chip variation on cells and nets and 10% on the SRAMs.
Inputs were driven as by ``BUFx4_ASAP7_75t_L``, and outputs loaded with 10 fF on the issue and pointer ports and
5 fF elsewhere.

Functional mode (``scan_mode`` and ``scan_en`` low), maximum delays:

========================  ========================================================  ============  =========  =========
Interface                 Ports                                                     Clock         Input      Output
========================  ========================================================  ============  =========  =========
FTL intake                ``ftl_valid``, ``ftl_data`` in, ``ftl_ready``,            ``clk``       470 ps     470 ps
                          ``ftl_throttle`` out
Issue and pointer         ``iss_ready``, ``iss_credit``, ``ptr_ready`` in,          ``clk``       590 ps     590 ps
                          ``iss_valid``, ``iss_data``, ``ptr_valid``,
                          ``ptr_data``, ``ptr_last``, ``ptr_pad``, ``ptr_die`` out
Status and tick           ``sts_valid``, ``sts_data``, ``tick_us`` in               ``clk``       530 ps
Scan, ``clk`` chains      ``scan_in[0:14]``, ``scan_en``, ``scan_mode`` in,         ``clk``       588 ps     588 ps
                          ``scan_out[0:14]`` out
Register port             ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in,  ``cfg_clk``   4,000 ps   4,000 ps
                          ``cfg_ack``, ``cfg_rdata`` out
Scan, ``cfg_clk`` chain   ``scan_in[15]`` in, ``scan_out[15]`` out                  ``cfg_clk``   5,000 ps   5,000 ps
========================  ========================================================  ============  =========  =========

Every minimum delay is 0 ps. In func mode the raw resets ``rst_n`` and ``cfg_rst_n`` have no clocked budget.
Each wire from its pin to its synchroniser is bounded to 1,176 ps regardless of clock latency, with no hold check.
In scan shift mode each raw reset bypasses its synchroniser and drives its domain's flops, so it is timed as a
tester input: 5,000 ps against ``clk`` (``rst_n``) or ``cfg_clk`` (``cfg_rst_n``), like ``scan_en``. Hold from
the raw resets into the D pins of their synchronisers' first stages is not checked in shift mode, since with
``scan_en`` high those scan flops capture their scan input; hold into every other pin is checked.

Scan shift mode (``scan_mode`` and ``scan_en`` high, both clocks at 10 ns): every port of the ``clk`` domain,
``scan_in[0:14]`` and ``scan_out[0:14]`` among them, has 5,000 ps in and out against ``clk``. The register port,
``scan_in[15]`` and ``scan_out[15]`` have 5,000 ps against ``cfg_clk``.

Resets
------

Both resets are active low and may be asserted asynchronously. Each passes a two-stage synchroniser in its own
domain. Hold each raw reset low for at least three periods of its clock. The block enters reset on the third
rising edge of that clock after the reset falls. The core's internal reset ends two or three ``clk`` edges after
``rst_n`` rises.

1. Assert ``rst_n`` together with the channel sequencers' reset, since the block and the sequencers must start
   from an empty command state together.
2. Release ``rst_n``. ``ftl_ready`` rises within 6 ``clk`` cycles. Status events and credit pulses are ignored
   while ``rst_n`` is low. After ``rst_n`` rises, the sequencers must send none until ``ftl_ready`` is high.
3. Run ``cfg_clk`` for at least three cycles while ``cfg_rst_n`` is low, and at power-up do so before ``rst_n``
   rises. After that it may stop while no register access is in progress. ``cfg_rst_n`` may be released before or
   after ``rst_n``. A register request raised in the first ``cfg_clk`` cycle after the resets end is acknowledged
   normally. The interface guide, section Resets, states what a core reset does to an access in progress.

``cfg_rst_n`` alone clears only the register port's handshake. Start a new access only after it has risen. In
scan mode the synchronisers are bypassed, and the raw resets reach the flops directly, so the tester controls
them.

The register port crosses from ``cfg_clk`` to ``clk`` and back through the four-phase handshake of the interface
guide. The request and the acknowledge each pass a two-stage synchroniser, and the address, write data and read
data are held in registers while they cross. Hold ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable from the
rising ``cfg_req`` until ``cfg_ack`` rises. An access takes about 4 ``cfg_clk`` cycles plus 6 ``clk`` cycles.

Scan
----

The block has 16 scan chains of SDFHx1 flops, 9,361 flops in all. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. The chain lengths are from release 1.6's scan chain report, and release 1.6's scan-shift check
shifted all 16 chains correctly.

========  ===========  ==============  ===================================================
Chains    Clock        Flops           Polarity at ``scan_out``
========  ===========  ==============  ===================================================
0 to 14   ``clk``      618 or 619      inverted for chains 3, 7, 11 and 14 (619 flops)
15        ``cfg_clk``  87              inverted
========  ===========  ==============  ===================================================

Each flop passes its inverted output (QN) to the next, so a chain of odd length inverts the data. To shift, hold
``scan_mode`` and ``scan_en`` high and run both clocks at up to 100 MHz, as the shift SDC assumes. In functional
mode hold ``scan_mode`` and ``scan_en`` low. The clock gates are opened by ``scan_en``.

What the views were checked for
-------------------------------

``make views-readback`` reads each view back in the tool that will use it. The abstract reads into OpenROAD with
the kit's technology LEF, and its 467 signal pins must match the pin order and the netlist's ports one for one, by
name, direction, layer, edge and position. The GDS reads into KLayout with one top cell, ``fcs``, whose outline
equals the abstract's size. Each SPEF must annotate every driver with a load in OpenSTA.

Each corner's Liberty views are compared in OpenSTA with the flat netlist and SPEF of that corner, under the same
SDC, and fail at more than 5 ps in either direction with the SDC's derates in. The late view is read with
``read_liberty -max`` and the early view with ``-min``, and the view side takes ``fcs_resets.sdc`` in place of the
SDC's own reset lines. The figures below are view slack less flat slack, so a positive figure is optimistic.

======  ======================================  ======================================  ==============================
Corner  Most optimistic                         Most pessimistic                        Most pessimistic, no derates
======  ======================================  ======================================  ==============================
SS      +1.5 ps (output setup, cfg_rdata[20])   -1.3 ps (output hold, cfg_rdata[20])    -42.3 ps (ftl_data[127] setup)
TT      +1.4 ps                                 -1.2 ps                                 -31.3 ps
FF      +1.3 ps                                 -1.2 ps                                 -25.0 ps
======  ======================================  ======================================  ==============================

The inputs agree within 0.003 ps with the derates, and the raw resets within 0.001 ps. Without derates the views
are pessimistic at the inputs by the 5% that they carry. The optimistic output setup comes from the
clock-to-output table, which the view takes at the model's load. At the SDC's 5 fF load the table reads low, by
1.4 ps at ``cfg_rdata[20]`` at SS without derates. These figures are from the read-back of release 1.6's own views
(run release-1.6).

Known weaknesses
----------------

These hold for release 1.6. The flow's own weaknesses are listed in the README.

* Release 1.6's sweep keeps one deadline force and one aged mark at a time. When many units expire at one tick, or
  a write to the die is applied in the cycle in which its force takes effect, a unit can stay open for up to one
  more microsecond, and an aged program can let one plain read of its die go first. No write is lost or doubled.
* In release 1.6 a core reset clears the register block's acknowledge and read data, so a read that a core reset
  cuts can be acknowledged with 0 or with a mix of old bits and zeros. Do not assert ``rst_n`` while a register
  access is in progress, or discard the data of such a read.
* Hold at FF has the margin given in the release figures, left by the ECO, which repairs hold to 8 ps in its own
  timing. Inside your chip the block's hold can read a few ps worse than alone, so time hold flat with the block's
  netlist and SPEF.
* In scan shift mode the raw resets are timed as tester inputs at 5,000 ps. Hold from them into the two reset
  synchronisers' first stages is not checked, since those scan flops capture their scan input while ``scan_en``
  is high. Every other hold path from them is checked.
* The clock trunk of release 1.6 routes alone on M6 and M7 before any other net and is held through every later
  route, and the rule check passes on the detailed route's own output and on the final database. The held trunk
  hides corner and end-of-line breaks at its via stacks from the router, so two last route passes mend them:
  ``route_clean`` with the trunk's wires FIXED, then ``route_patch`` with the trunk as ordinary nets. Every new
  layout of the block must pass sign-off and the rule check again before you take its views.
* The Liberty views read back within 5 ps at every corner, but output setup reads slightly optimistic (`What the
  views were checked for`_). Take the views with ``fcs_resets.sdc``.
* The SRAM timing and power are estimates (typical-only views, 10% derate, assumed power).
* A channel can pick a program while the pointer stream's queue is full, and then holds back its other commands
  until the queue has room. The interface guide states how long a read can wait behind it.
* Status events wait in one four-entry queue. By construction it holds at most two, which a white-box check
  asserts on every bench run, but an overflow would drop an event without a trace.
* A read's age counts from its entry into the channel queue, so the time it spends waiting at the intake is not
  counted against ``READ_STARVE`` and ``READ_SUSPEND``.
