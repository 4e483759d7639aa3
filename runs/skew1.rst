skew1: leaf trim after the tree
================================

The branch balancing of the tree stage evens out the mean of each gated
branch, but not the leaves inside a branch, and it moves the 645 ungated
registers on the trunk as one group. On cts4 the skew script found that group
alone spread from 270 to 366 ps at FF, which made the block's skew 96 ps
against the limit of 80.

The new skew stage reads cts6's database and does three things:

* It buffers the scan enable. Both modes hold ``scan_en`` by case analysis,
  so design repair had never seen its net, and all 9,949 scan flops hung on
  the port buffer. Freed for one ``repair_design``, the net got 153 buffers.
* It routes globally and measures every leaf net of ``clk`` on the global
  routes. On placement parasitics the latest and the earliest leaves were not
  the same at the flow's M5 clock wires and at the platform's 51 ohm/um, so
  neither estimate was fit to trim by.
* Each leaf whose earliest register lies more than 55 ps before the latest
  register gets a chain of delay buffers ahead of its driver. The driver keeps
  its own slew at the registers.

From the stage log::

  [fcs] round 1: 1522 leaf nets, late arrival 405.9 to 484.3 ps, spread 78.4 ps
  [fcs] round 1: 31 leaves below the floor of 429.3 ps, 31 delay buffers at 24.0 ps each
  [fcs] round 2: 1522 leaf nets, late arrival 426.7 to 484.3 ps, spread 57.5 ps
  [fcs] round 3: 1522 leaf nets, late arrival 427.4 to 484.3 ps, spread 56.9 ps
  [fcs] setup wns ss 2.5 ps, tns 0.0 ps
  [fcs] hold wns ss 21.6 ps, ff 12.3 ps

The skew script on the stage's database, with the platform's placement
estimate for clock wires (not the trim's own measure), reads 78.1 ps at SS and
80.8 ps at FF, against 94.1 and 96.0 on cts4. The routed figure is the one
that counts, and it comes from the final database.

=============================  ==========  ==========
Skew script, placement RC      cts4        skew1
=============================  ==========  ==========
SS                             94.1 ps     78.1 ps
FF                             96.0 ps     80.8 ps
=============================  ==========  ==========

A first trial of the stage on cts4 with the global router's layer reserve at
0.5 on M2-M3 and 0.4 above overflowed and spent over 25 minutes in the
router's congestion iterations. It was stopped, and the reserve went back to
0.25.
