release-1.5: one unbroken ``make signoff`` with the reference register picked on the routes
============================================================================================

Release 1.4 was signed off on build 3, one unbroken ``make signoff`` of
97bf103 (``runs/release-1.4.rst``). Commit d347633 changes the flow after
it: the swap stage and the ECO read the extracted routes before the SDC, so
that the register that the port budgets count from is picked on the routes
(design review C13), and the finish stage reads the SDC after its own
extraction. The later commits up to this record change documents only.

Build 1: commit d347633 (SIGNOFF PASS)
--------------------------------------

A fresh clone, ``build`` a link to an empty cache folder, ``make signoff``
started at 06:14:49 and left alone to its end. It ended with status 0 at
09:34:39; the GDS was written at 09:10:34, 2 hours 56 minutes after the
start. The flow ran on 8 threads and the detailed router on 12, as the
Makefile pins them. Other runs shared the machine: release 1.4's build 3
until 08:05 (its synthesis to detailed route overlapped this build's
synthesis to global route), then release 1.4's ``--release`` sign-off
(08:10 to 08:17, stopped so that its memory would not meet this build's
detailed route, and again from 09:09, 4 jobs). A watcher was set to hold
this build's detailed route until build 3's ECO had ended, since both take
28 to 30 GB on the 47 GB machine; build 3's ECO ended first, so it held
nothing. The stage times are longer than those of a build alone for that
reason.

==================  =========  ================================================
Stage               Time       Notes
==================  =========  ================================================
libs                2 s
synth               278 s
floorplan           12 s
global_place        665 s
stitch              7 s
place               129 s
cts                 2,546 s    ``optimize_mirroring``: 31,237 instances
skew                613 s
global_route        1,757 s    round 2 kept: setup -7.9 ps at SS
detail_route        1,716 s    18,391 violations at iteration 0, 0 at the end
extract_route       37 s
clock_slew          45 s       worst TT clock pin 61.5 ps, 3 over 56 ps
clock_route         1,216 s    1 leaf net and 7 trunk nets routed again
extract_clock       28 s
clock_slew_after    34 s       worst TT clock pin 53.7 ps, 0 over 56 ps
eco_vt              95 s       1 driver to SLVT for slew; hold +1.8 ps at FF
eco                 1,205 s    1 driver resized, 4 hold endpoints, 3 buffers
finish              140 s
gds                 12 s
bumps               8 s
==================  =========  ================================================

The stages add up to 10,538 s to the GDS. The ECO resized ``_067764_``
(BUFx2 SLVT to BUFx3 SLVT, 320.6 to 257.5 ps; ``runs/release-1.5_eco_resized.txt``)
and repaired hold to its 8 ps margin from +1.8 ps at FF in its own timing,
which now picks the reference register on the routes; the router left 20
violations at the ECO's iteration 0 and 0 at its end. The finish stage's
own figures: setup +15.6 ps at SS, hold +21.4 ps at SS and +10.1 ps at FF.
Its layout is none of the earlier builds': its global route differs from
theirs, and iteration 0 of the detailed route left 18,391 violations
(release 1.4's builds 1, 2 and 3: 18,383, 18,488 and 18,505). The README's
item on repeat builds gives the first difference that was found.

Sign-off (``signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 8
--record``, from ``make signoff``)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 37 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 53 s
  PASS  placement    4 of 4 items passed, 65 s
  PASS  design       14 of 14 items passed, 75 s
  PASS  crossings    6 of 6 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 171 s
  PASS  lvs          7 of 7 items passed, 374 s
  PASS  grid         7 of 7 items passed, 423 s
  PASS  electrical   13 of 13 items passed, 423 s
  PASS  parasitics   3 of 3 items passed, 427 s
  PASS  slack        36 of 36 items passed, 428 s
  PASS  corners      11 of 11 items passed, 428 s
  PASS  bench        16 of 16 items passed, 692 s
  PASS  macros       11 of 11 items passed, 787 s
  PASS  coverage     3 of 3 items passed, 800 s
  PASS  power        4 of 4 items passed, 970 s
  PASS  rtl          6 of 6 items passed, 1066 s
  PASS  constrained  19 of 19 items passed, 1236 s
  PASS  clocks       16 of 16 items passed, 1236 s
  PASS  exceptions   3 of 3 items passed, 1236 s
  PASS  sdc          23 of 23 items passed, 1237 s
  PASS  ir           2 of 2 items passed, 1242 s
  PASS  routing      6 of 6 items passed, 1242 s
  PASS  gatesim      24 of 24 items passed, 1256 s
  PASS  drc          3 of 3 items passed, 1276 s
  PASS  mutants      2 of 2 items passed, 1406 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +15.6 ps at SS (``u_clock_ctrl.enable[12]`` to
``_125110_/ENA``); hold +9.7 ps at FF and +19.0 ps at SS, both at
``scan_in[14]`` to ``g_channel[13].u_channel.entry_age[6][2]/SI``; shift
setup +485 ps; TT clock-pin slew 53.7 ps (0 of 9,361 pins over 60 ps);
worst SS slew 308.0 ps, 0 pins over 320 ps; IR drop 1.755% (VDD) and
1.06% (VSS); 58.0 mW; 0 of 79,812 signal nets open, 0 shorts, drc 0;
coverage 100% of lines and 99.75% of branches; mutants 29 of 30 and 20 of
20. The own checks of the same run all passed: rule check 0 trunk segments
off M6/M7, 0 unpadded pin-dense instances, 0 shapes on reserved tracks;
clock skew 55.1 ps (SS) and 37.2 ps (FF); SLVT 1.07% (848 of 79,330); idle
power 10.40%; shifted-offset IR 1.56% (10.90 mV on VSS); scan shift 16 of
16 chains; reset X check; floorplan check 33 of 33. ``runs/signoff.csv``
holds this run's figures; the layout picture is
``runs/release-1.5_layout.png``.

The flow's finish stage read the worst FF hold at +10.1 ps where sign-off
read +9.7 ps, 0.4 ps apart; release 1.4's build 3, which picked the
register before the routes were read, was 2.8 ps apart (9.0 against
6.2 ps). The FF hold margin left by the ECO's 8 ps repair is 9.7 ps in
sign-off, against 6.2 ps on build 3.

Release bars
------------

``signoff run signoff/fcs.toml --release --out <own folder> -j 8`` in the
same clone on the same build, 09:48 to 10:10:25, status 0::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group's line was PASS or the same N/A as in the run above.

Views
-----

``make views-only`` in the same clone on this build ended with status 0
(09:39 to 09:45) and wrote, under ``build/fcs/views``: ``fcs.gds``,
``fcs.lef``, ``fcs.pins``, ``fcs.v``, ``fcs_SS.lib``, ``fcs_TT.lib``,
``fcs_FF.lib``, one SPEF for each corner, ``fcs_func.sdc``,
``fcs_shift.sdc`` and ``fcs_rule_check.txt``. ``make views-readback``
ended with status 2 (09:47:58)::

  [fcs] readback lef PASS: 0 problems
  [fcs] readback gds PASS: 0 problems
  [fcs] readback timing SS FAIL: 788 problems
  [fcs] readback timing TT FAIL: 788 problems
  [fcs] readback timing FF FAIL: 715 problems

The LEF (467 signal pins, 791 reserved M7 tracks open from edge to edge)
and the GDS read back clean. The Liberty views fail their 5 ps tolerance
at every corner with the same counts as release 1.3's read-back; the
largest differences printed are hold at the inputs, the view optimistic
by 31.6 ps at SS (``ftl_data[124]``), 24.1 ps at TT (``ftl_data[59]``) and
19.0 ps at FF (``ftl_data[56]``). Release 1.3's record traces these classes to the derates
that the view generator leaves out and to the single clock-to-output that
a view keeps; that breakdown was not run again here. This stays a listed
miss.
