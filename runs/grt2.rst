grt2: global route of the trimmed tree
======================================

Global route of skew1's database at a layer reserve of 0.25, with no
overflow and 610,605 um of wire. The upper layers carry little::

  M2   41.15%   M3   31.74%   M4   22.08%   M5   5.70%   M6   10.60%   M7   3.93%
  Total          3958992        827713           20.91%             0 /  0 /  0
  [fcs] global route: setup wns ss -74.1 ps, tns -18498.1 ps, hold wns ss 17.4 ps, ff 1.9 ps

Setup came from +2.5 ps on placement parasitics to -74.1 ps. The worst path
runs from ``u_status.entry_code`` to ``u_regs.event_error_count`` through
three buffer trees of up to 37 loads, whose long wires show only on global
routes. Its clock arrivals are 443.4 ps at launch and 391.7 ps at capture,
for registers whose nominal arrival is near 420 ps: the 5% derate applies in
full to both clock paths, because the clock reconvergence pessimism credit is
0.0 ps. The top-level gates sit beside the clock entry and all hang on the
``clk`` port net, so two registers in different branches share no clock cell
and every path between branches pays about 45 ps of derate.

Detailed routing (route2) was started on this database, so that a routed
layout exists in the time left, with the scripted ECO after it to take up
the setup misses on extracted parasitics.
