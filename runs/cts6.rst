cts6: clock tree on the frozen RTL, written
===========================================

The cts5 scripts, unchanged, on the placement of the fixed outline (place4,
202.5 x 162.0 um). The stage ran to the end in 57 minutes and wrote
``4_cts.odb``. From the stage log, with placement parasitics::

  [fcs] split 22 leaf gates of more than 24 registers, 54 clones
  [fcs] branch balance: target 454.2 ps, earliest branch 358.3 ps
  [fcs] all branches: 8640 sinks, late arrival 413.5 to 480.1 ps, spread 66.6 ps
  [fcs] setup wns ss 1.6 ps, tns 0.0 ps
  [fcs] hold wns ss 19.6 ps, ff 12.3 ps

The branch report covers only the 23 gated branches. The ungated registers
on the trunk (645 of them) are balanced as one group by their mean, so their
own spread does not show here. On cts4 the skew script measured that group
alone at 270 to 366 ps at FF, which set the block's skew of 96 ps. The leaf
trim stage that follows (skew1) is the fix.

=====  =========  ==========  ==============  ===============  ======
Run    RTL        Setup (ps)  Hold (ps)       Spread (ps)      Cells
=====  =========  ==========  ==============  ===============  ======
cts4   previous   +2.5        +12.4 at FF     93.5             82,530
cts6   frozen     +1.6        +12.3 at FF     66.6 (branches)  80,462
=====  =========  ==========  ==============  ===============  ======
