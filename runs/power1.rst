power1: idle power on the placed netlist
========================================

The idle-power script on place4's netlist (written from ``3_place.odb``) and
database, with placement parasitics. Its first run stopped at once::

  BENCH FAIL ftl_ready rose 1 cycles after rst_n, before the internal reset could end

Sign-off's own gate-level run passes on the same netlist, so the fault lay in
the script's Verilator build. A short dump showed both stages of the core
reset synchroniser change on the first clock edge after ``rst_n`` rose::

  123.480 dut.rst_n 1
  124.068 dut._001632_ 0    first stage QN
  124.068 dut._009556_ 0    second stage QN, on the same edge
  125.244 dut.ftl_ready 1

Verilator 5.046 compiles the kit's sequential UDP tables into blocking
updates, so a flop can take the new value of the flop ahead of it. The cell
model writer now has non-blocking models of every UDP-based cell for
Verilator; Icarus keeps the kit's tables. A test of an eight-stage scan chain
fails with the kit's models (40 mismatches) and passes with the new ones.

With the fix both runs pass, and the script reports::

  idle_power FAIL: idle is 20.89% of workload standard-cell power (limit 15%)

=========  ======================  ================
Window     Standard-cell power     Pins annotated
=========  ======================  ================
workload   18.35 mW                100.0%
idle       3.83 mW                 100.0%
=========  ======================  ================

The idle run printed no window of its own, so the script measured from
100 cycles after reset to the end of the run, which holds the run's setup
and all its traffic phases as well. The idle run now ends with 1,000 quiet
cycles and prints that window. The figure above is therefore not the
specification's idle case, and it rests on placement parasitics. The
Verilator build of the gate-level bench takes about 30 minutes.

power2: the quiet window
------------------------

The same netlist and database, with the idle run's new quiet window (1,000
cycles after the idle run's queues drain, clocks and ticks running, no
command)::

  idle_power: idle standard-cell power 1.718890e-03 W (macros and pads excluded)
  idle_power PASS: idle is 9.37% of workload standard-cell power (limit 15%)

Of the idle window's 3.14 mW in all, 1.52 mW is leakage at TT. The figure
still rests on placement parasitics and the placed netlist, before the tree.
