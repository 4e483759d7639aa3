views5: Liberty views that a chip can close with
================================================

The Liberty views of release 1.5 were written again from its final database, and each one now agrees with flat
extracted timing of its corner under the same SDC. Release 1.5's final database, GDS, DEF, netlist, SPEF and
unpacked Liberty were copied into a build folder of their own, and the views were written and read back there
without the stages before them::

  make views-only views-readback BUILD=/var/cache/fcs-views/build/fcs FLOW_THREADS=4   # 14 min 7 s

After a comment in ``scripts/views_readback.tcl`` was reworded, ``make views-readback`` ran again in the same
folder and ended with status 0, every timing read-back passing. Before the change, the same commands with the scripts of release 1.5 gave the read-back of release 1.5 in this
folder, with the same counts (788, 788 and 715 problems at SS, TT and FF).

Why the views differed
----------------------

``write_timing_model`` sets the port delays, the port loads and the derating factors aside while it measures,
and keeps one clock-to-output for each output, the latest. Each of the three classes of misses follows from that.

Setup and hold at the inputs lacked the SDC's 5% derates. A view's check is the data delay less the capture
clock's latency plus the register's own setup (the reverse for hold), and the derates widen the first two in
opposite directions. Measured again with the derates in, the hold check of ``ftl_data[58]`` (rising) at SS moves by
exactly the optimism that the read-back found::

  write_timing_model, hold_rising of ftl_data[58] from clk, rise    240.717 ps
  same check, measured with the SDC's derates                       272.869 ps
  [fcs] SS input hold: 189 ports, largest differences (view - flat) +32.2 ps at ftl_data[58], ...
  [fcs] SS input hold without derates: 189 ports, largest differences (view - flat) +0.0 ps at ftl_data[48], ...

Hold at the outputs was taken from the latest clock-to-output. Without derates or loads, ``scan_out[0]`` rises
between 600.2 ps and 631.8 ps after the ``clk`` edge at SS, and the read-back found the view 31.2 ps optimistic
there without derates.

The raw resets are bounded by ``set_max_delay 1176 -ignore_clock_latency`` from the port, which does not count the
capture clock's tree. The flat path at SS is the input buffer and the first stage of ``u_core_reset``::

  u_core_reset.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    data arrival 29.99 ps after rst_n
  1176.00 1176.00   max_delay
   -25.64 1150.36   library setup time

``write_timing_model`` still took the tree's latency off the check and wrote a setup arc of -353.6 ps for
``rst_n``, so the view credited the reset with the latency (409 ps at SS). Without derates the difference is the
same, which is why it showed in both columns.

What changed
------------

``flow/timing_view.tcl`` still writes the model in one session per corner. In the same session it measures every
input check again with the SDC's derates, from the same path ends and with the same formula as the model. For a
path under a bound that ignores clock latency it counts no latency, so each raw reset's arc is the wire to its
synchroniser and the first stage's setup (55.6 ps at SS for ``rst_n``). It then sets the derates and output loads
aside, as the model does, and measures the earliest and the latest clock-to-output of each output.
``scripts/views_liberty.py`` writes two views per corner from the model and these figures, and says in each
header that the file is generated and by what:

=========================  ==================================================================================
File                       Content
=========================  ==================================================================================
``fcs_SS.lib`` and so on   late view: input checks with derates, latest clock-to-output (``read_liberty -max``)
``fcs_SS_early.lib``       early view: the same checks, earliest clock-to-output (``read_liberty -min``)
``fcs_resets.sdc``         the raw resets' bound and hold exception at the chip, from ``constraints/``
=========================  ==================================================================================

The clock-to-output arcs stay underated, because a reader's ``set_timing_derate -cell_delay`` scales them as it
scales every cell and net of the flat path. The input checks carry the derates, because a reader's cell-delay
derates do not touch a check.

``constraints/fcs_resets.sdc`` is written for the chip: with ``fcs_instance`` set to the block's instance, it
bounds each raw reset through the block pin to 1,176 ps regardless of clock latency and removes its hold check. It
names the synchroniser that each reset enters (``u_core_reset`` on ``clk``, ``u_port_reset`` on ``cfg_clk``).
Without the bound, a chip times the reset's arc as a clocked setup with no latency credit, which is pessimistic.

The read-back reads the late view with ``-max`` and the early one with ``-min``. Its view side drops the SDC's own
raw-reset bound and hold exception and sources ``fcs_resets.sdc`` for the instance ``u_fcs`` in their place, so
the handed reset constraints are checked too. With the SDC's derates a difference of more than 5 ps either way
still fails. Without derates the views' input checks are pessimistic by design, so there only an optimism of more
than 5 ps fails, and the most pessimistic port is printed.

Read-back
---------

View slack less flat slack, so positive is optimistic. The figures are from the stage logs of the run above (after)
and of the same folder with release 1.5's scripts (before):

======  ========  ========  ========================  ==============================  ==============================  ===============================
Corner  Problems  Problems  Most optimistic,          Most optimistic,                Most pessimistic,               Most pessimistic, after,
        before    after     before                    after                           after                           without derates
======  ========  ========  ========================  ==============================  ==============================  ===============================
SS      788       0         +409.2 ps at ``rst_n``    +1.4 ps at ``cfg_rdata[20]``    -1.3 ps at ``cfg_rdata[20]``    -42.4 ps at ``ftl_data[127]``
TT      788       0         +308.1 ps at ``rst_n``    +1.4 ps at ``cfg_rdata[20]``    -1.2 ps at ``cfg_rdata[20]``    -31.0 ps at ``ftl_data[127]``
FF      715       0         +250.7 ps at ``rst_n``    +1.3 ps at ``cfg_rdata[20]``    -1.2 ps at ``cfg_rdata[20]``    -24.1 ps at ``ftl_data[127]``
======  ========  ========  ========================  ==============================  ==============================  ===============================

Before, the most pessimistic port was at 0.0 ps in every column. With the derates the optimistic figure after is
setup at the output and the pessimistic one hold at the same output. Without derates the pessimistic figure is
setup at the input.

By class, with the SDC's derates, at SS (TT and FF are smaller):

==========================  ===============  =============================
Class                       Before           After
==========================  ===============  =============================
Setup, clocked inputs       +42.4 ps         -0.0 to +0.0 ps
Setup, raw resets           +409.2 ps        -0.0 to 0.0 ps
Hold, inputs                +32.2 ps         -0.0 to +0.0 ps
Hold, outputs               +29.6 ps         -1.3 to -0.3 ps
Setup, outputs              +1.4 ps          +0.3 to +1.4 ps
==========================  ===============  =============================

One optimistic residual is left: setup at the outputs, at most +1.4 ps (``cfg_rdata[20]`` at SS), within the
5 ps tolerance and unchanged from release 1.5. The clock-to-output table is built from the output driver's own
table at the model's load, and it reads about 1.4 ps low at the SDC's 5 fF load on that pin, so the same pin is
1.3 ps pessimistic for hold. The largest pessimism with the derates is therefore -1.3 ps at ``cfg_rdata[20]``
(output hold, SS). Without derates it is -42.4 ps at ``ftl_data[127]`` (input setup, SS), the 5% derates that
the input checks now carry.

Broken inputs
-------------

The read-back was run on two bad views at SS, with the flat side of the run above, and failed both times:

* Release 1.5's optimistic view, read as both the late and the early view::

    [fcs] SS most optimistic with the SDC's derates: +409.2 ps at rst_n (setup)
    [fcs] readback timing SS FAIL: 788 problems

* The new late view read as its own early view, so that hold at the outputs used the latest clock-to-output::

    [fcs] SS output hold: 205 ports, view - flat from +7.8 ps at scan_out[15] to +29.6 ps at scan_out[0]
    [fcs] readback timing SS FAIL: 410 problems

Stage times
-----------

The view stages now take longer, since each input is timed again from the same session: ``views_SS`` 246 s,
``views_TT`` 255 s and ``views_FF`` 182 s at 4 threads (48, 45 and 47 s before). ``views_liberty`` takes under
1 s per corner, and each flat read-back about 40 s.

Not checked
-----------

* No chip flow other than OpenSTA has read the early and late views, and ``fcs_resets.sdc`` was only sourced in
  OpenSTA on the read-back's top with one instance.
* The read-back compares the worst slack at each port. A second clock edge or a second clock at one pin would be
  hidden behind the worst. In this block every input is checked against one clock edge and every output is
  launched by one.
* The clock-to-output tables were matched only at the SDC's loads (5 and 10 fF). Other loads follow the model's
  table and were not compared with flat timing.
* A clock-to-output path through an SRAM would get only the view's 5% derate from a reader, not the SRAM's 10%,
  and read optimistic. The output setup figures (at most +1.4 ps) show no such path here, but the outputs were
  not traced path by path.
* Only the functional mode has a view. The shift mode and ``fcs_shift.sdc`` were not compared.
* The LEF and GDS read-backs passed as before and are not repeated here.
