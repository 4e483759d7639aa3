place5: placement of the synthesis with RTL register names
==========================================================

The flow from synthesis to placement, in its own build folder, with the
word-by-word array mapping of rtl1. Synthesis gave 14,716.4 um2 of cells and
692 ICGx1 leaf gates (564 before), the 128 new ones on the ``die_state``
flops. Stitching found the same 9,361 scan flops in 16 chains. After the
placement stage's repair, with ideal clocks::

       0* | ... | -118.408 |   -29078.0 |   -25481.8 |    429 | u_die_state.u_table.u_macro/ce_in
     529* | ... |    2.869 |   -26816.0 |        0.0 |    429 | g_channel\[2\].u_channel.aged_q\[7\]$_SDFF_PN0_/D
  Total cells:                   69124

==========  ==========  ==========  ==========
Run         Synthesis   Cells       WNS (ps)
==========  ==========  ==========  ==========
place4      before      69,511      +1.1
place5      after       69,124      +2.9
==========  ==========  ==========  ==========

The new clock gates' enable checks are timed only once the tree is built.
The tree stage (cts7) was running when this was written.
