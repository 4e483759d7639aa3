release-1.1: the release run from an empty build folder
========================================================

The run began at 02:43:39 as ``make signoff`` in a fresh clone of commit
5ab3fdb, with ``build`` a link to an empty cache folder; the flow ran on 8
threads and the detailed router on 12, as the Makefile pins them. Trial runs
of the clock trunk change (route8, route9) shared the machine with it from
03:06, so the global route and the detailed route ran beside them.

First attempt: stopped in the cell ECO
--------------------------------------

Every stage up to the threshold-voltage swap ran and passed. The cell ECO,
which had one slew pin to mend, stopped at the end of its router's second
iteration::

  [fcs] before the ECO: 1 slew and 0 capacitance violations
  [fcs] 4 nets to route again
  [INFO DRT-0199]   Number of violations = 41.
  [ERROR DRT-1231] Pin g_channel\[15\].u_channel.entry_age\[5\]\[1\]$_DFFE_PP_/D does not have access point
  Error: eco.tcl, 119 DRT-1231
  [fcs] eco failed with status 1 after 2076 s

The pin's net, ``g_channel[15].u_channel.age_next[37]``, was not one of the
four that the ECO had stripped. ``make signoff`` ended with status 2 at
07:04:00, 4 hours 20 minutes after its start, without a GDS.

Stage wall times of the first attempt
-------------------------------------

==============  =========  ==================================================
Stage           Time       Notes
==============  =========  ==================================================
libs            2 s
synth           388 s
floorplan       26 s
global_place    1,073 s
stitch          18 s
place           216 s
cts             4,035 s    setup 0.1 ps, hold -14.1 ps SS and -18.0 ps FF
                           before the skew stage's repair
skew            1,036 s
global_route    3,860 s    beside route8's detailed route (12 threads);
                           grt7 took 2,996 s alone. Kept round 1 at
                           -16.3 ps, as grt7
detail_route    2,713 s    0 violations after 6 iterations
extract_route   40 s
eco_vt          131 s      setup -5.4 to +13.0 ps (32 cells to SLVT),
                           1 slew pin left
eco             2,076 s    stopped (DRT-1231)
==============  =========  ==================================================

The stages up to ``eco_vt`` add up to 3 hours 46 minutes. The detailed route
did not repeat route7 exactly (setup before the swap -5.4 ps against
-8.8 ps), though the global route did.

Second attempt: the ECO fix
---------------------------

The cell ECO now strips the net of a pin that DRT-1231 names and routes
again, up to three times (commit a56eadb on the branch ``release-1.1``,
which is 5ab3fdb with that fix and the idle-power build change picked from
the main line; neither touches a stage before the ECO). At 07:20 the same
checkout was moved to that commit and ``make signoff`` ran again in the same
build folder: every stage up to ``eco_vt`` was up to date and was reused,
and the run went on from the cell ECO. So the release run is not one
unbroken ``make signoff``.

The second attempt was still running when this record was written.
