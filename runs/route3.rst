route3: detailed route on 12 threads, two iterations
====================================================

The detailed route of grt2's database again, on 12 threads and with
``-droute_end_iter 1``, meant to stop after the first pass and give a dirty
layout for sign-off in the time left. The first iteration gave exactly
route2's result in 72 minutes instead of 86::

  [INFO DRT-0199]   Number of violations = 25316.
  [INFO DRT-0267] cpu time = 13:11:49, elapsed time = 01:12:28, memory = 24579.25 (MB), peak = 27207.12 (MB)

The router then started its second iteration: ``-droute_end_iter`` names
the last iteration to run, counted from 0, so the value 1 runs two. Stopping
the run would have lost the first iteration too, since the database is
written only at the end, so it went on.

The second iteration took 126 minutes and brought the violations from
25,316 to 4,166. The run ended after 3 hours 18 minutes and 34.7 CPU hours,
at a peak of 29.8 GB, and wrote ``5_2_route.odb``::

  [INFO DRT-0199]   Number of violations = 4166.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0      0     57      0      2      0      5      0      6
  EOL                  0    404      0     46      0     29      0      0      0      0      0
  Metal Spacing       28    130      0    542      0     20      0      3      0      5      0
  Recheck              3    212      0    170      0     23      0      0      0      0      0
  Short                0    192      4    104      0     21      0      0      0      0      0
  eolKeepOut           0   1884      0    171      0    102      0      3      0      0      0
  Total wire length = 479180 um.
  Total number of vias = 847033.

=========  ============  ============
Iteration  Violations    Minutes
=========  ============  ============
0          25,316        72
1          4,166         126
=========  ============  ============

The layout is dirty: M2 end-of-line keep-out is still the largest kind.
The finish stage, run from this database without the ECO, filled the rows
and timed the extracted layout in 5 minutes::

  [fcs] final: setup wns ss -68.5 ps, tns -18181.7 ps, hold wns ss 7.6 ps, ff -1.3 ps

and the GDS was streamed from its DEF. The picture is
``route3_layout.png``. Setup stays near grt2's -74.1 ps, so the routes did not
move timing much; the misses are the ones grt2 describes. Sign-off was
started on this layout in four groups and the own checks beside it. What
had ended when this was written::

  PASS  placement    4 of 4 items passed, 144 s
  PASS  grid         7 of 7 items passed, 225 s
  N/A   antenna      the kit has no antenna rules
  PASS  size / structure / crossings / equiv
  FAIL  lvs          6 of 7 items passed, 421 s
        fail shorts: 182 shorts: VDD to VSS to _000220_ to _000691_, ...
  clock_skew PASS: 75.1 ps worst skew (SS 75.1 ps, FF 56.7 ps; limit 80 ps)
  slvt_share PASS: 0.54% SLVT (440 of 80906, limit 32%)
  rule_check FAIL: 69 trunk segments off M6/M7, 0 unpadded pin-dense instances, 0 shapes on reserved tracks
  scan_shift PASS: 16 of 16 chains shift correctly (9361 flops)
  PASS  gatesim, power, corners, parasitics, macros
  FAIL  slack        32 of 36 items passed, 764 s
        fail setup/func/SS: -0.068516 ns (at least 0), u_coalesce.apply_die[1]$_DFFE_PP_/QN to _125759_/ENA; 762 of 20168 endpoints miss, by 18.18 ns in all
        fail hold/func/FF: -0.001178 ns (at least 0), iss_credit[4] to u_status.credit_pulse[4]$_SDFF_PN0_/D; 2 of 20164 endpoints miss
        fail setup/shift/SS: -0.14532 ns (at least 0), rst_n to g_channel[4].u_channel.suspend_count[0][11]$_SDFFCE_PP0P_/D; 1208 of 20166 endpoints miss
  FAIL  electrical   11 of 13 items passed, 752 s
        fail slew/func/SS: 4 pins over; worst _114795_/A1 0.3718 ns (at most 0.32)

Sign-off's setup figure equals the flow's (-68.5 ps). The shift-mode misses
come from the raw ``rst_n``, which bypasses its synchroniser in shift mode.

.. image:: route3_layout.png
