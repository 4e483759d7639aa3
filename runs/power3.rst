power3: idle power and IR at the shifted bump offset on route3's routed layout
===============================================================================

``scripts/idle_power.sh`` on route3's routed netlist with its extracted
parasitics (``6_final.v``, ``6_final.odb``, ``6_final.spef``), in a work
folder of its own, then ``scripts/ir_offset.tcl`` on the same database with
the workload activity that the first run dumped. route3 was synthesised before
the naming fix, so these figures stand for that layout only. Idle power in
the bench's quiet window (3,450.4 to 4,626.4 ns, 1,000 cycles)::

  idle_power: workload standard-cell power 1.583210e-02 W (macros and pads excluded)
  idle_power: idle standard-cell power 1.619540e-03 W (macros and pads excluded)
  idle_power PASS: idle is 10.23% of workload standard-cell power (limit 15%)

In the idle window the clock network draws 1.16 mW of the 1.62 mW; the
combinational cells draw 0.07 mW, nearly all leakage. Static IR drop at the
bump offset shifted by 25 um in x and y, at the workload's power (45.8 mW
with the macros' 3.0 and 2.0 mW)::

  ir_offset: VDD at the shifted offset: worst drop 9.87 mV
  ir_offset: VSS at the shifted offset: worst drop 10.70 mV
  ir_offset PASS: 1.53% worst static drop (10.70 mV on VSS at the shifted offset, limit 2.0%)

=================  ==================  ==========
Check              Figure              Limit
=================  ==================  ==========
Idle power         10.23%              15%
IR, shifted        1.53% (10.70 mV)    2.0%
=================  ==================  ==========

Sign-off's own IR run at the nominal offset had not ended on route3.
