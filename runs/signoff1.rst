signoff1: the whole sign-off on route4
======================================

The first whole run of ``signoff run signoff/fcs.toml`` on a routed GDS, in
both modes (``func`` and ``shift``), at the slow and fast corners with the
extracted parasitics::

  signoff run signoff/fcs.toml --out build/signoff/fcs-full -j 11 --record

It ran on route4's layout (the synthesis with RTL register names, one router
iteration) with the flow of commit 220d76f (no flow, constraint, RTL or bench file changed up to commit b1bac84) and took 42 minutes. The run wrote its
figures to ``runs/signoff.csv``. Its verdict::

  SIGNOFF FAIL fcs (not signed off): 22 passed; failed: rtl, drc; open: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group's line::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  structure    7 of 7 items passed, 80 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    6 of 6 items passed, 179 s
  PASS  placement    4 of 4 items passed, 253 s
  PASS  equiv        6 of 6 items passed, 253 s
  PASS  bench        16 of 16 items passed, 253 s
  PASS  coverage     3 of 3 items passed, 292 s
  PASS  grid         7 of 7 items passed, 684 s
  OPEN  lvs          6 of 7 items passed, 772 s
  PASS  macros       11 of 11 items passed, 858 s
  OPEN  electrical   11 of 13 items passed, 888 s
  PASS  parasitics   3 of 3 items passed, 895 s
  OPEN  slack        35 of 36 items passed, 898 s
  PASS  corners      11 of 11 items passed, 898 s
  PASS  power        4 of 4 items passed, 1014 s
  PASS  gatesim      24 of 24 items passed, 1018 s
  FAIL  rtl          6 of 7 items passed, 1164 s
  PASS  ir           2 of 2 items passed, 1463 s
  FAIL  drc          3 of 20 items passed, 1731 s
  PASS  mutants      2 of 2 items passed, 2046 s
  OPEN  routing      4 of 41 items passed, 2308 s
  PASS  exceptions   3 of 3 items passed, 2496 s
  PASS  clocks       16 of 16 items passed, 2497 s
  PASS  constrained  19 of 19 items passed, 2497 s
  PASS  sdc          23 of 23 items passed, 2497 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared

The failing items, each shortened::

  fail shorts: 926 shorts: VDD to VSS to _000423_ to _000670_, cfg_rdata[24] to u_read_payload_g_half_0_u_payload_u_macro_clock_delay_1_4_out10246, _015408_ to _037 ...
  fail slew/func/SS: 21 pins over; worst _113471_/A 0.3662 ns (at most 0.32), _066511_/A 0.3376 ns (at most 0.32)
  fail slew/shift/SS: 21 pins over; worst _113471_/A 0.3662 ns (at most 0.32), _066511_/A 0.3376 ns (at most 0.32)
  fail setup/shift/SS: -0.12324 ns (at least 0), rst_n to u_regs.program_age[14]$_SDFFE_PN0P_/D; 945 of 20294 endpoints miss, by 37.49 ns in all
  fail pending/*: nothing fails under the pending row fcs:rtl: remove the row
  fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (28.04, 80.06) in fcs; stock blocks have none
  fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (87.69, 52.48) in fcs, (139.63, 136.18) in fcs; stock blocks have none
  fail rule/M4.AUX.3: 78 of 'M4 may not bend' at (170.00, 101.78) in fcs, (170.10, 101.78) in fcs, (110.41, 62.11) in fcs and 75 more; stock blocks have none
  fail rule/M4.S.1: 84 of 'Min. vertical spacing between M4 : 24nm' at (170.05, 99.10) in fcs, (170.05, 99.12) in fcs, (110.65, 58.61) in fcs and 81 more; stock blo ...
  fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' at (167.57, 102.20) in fcs, (167.60, 102.20) in fcs, (166.53, 97.36) in fcs and 55 more; stock ...
  fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (191.52, 89.33) in fcs, (191.52, 89.46) in fcs; stock blocks have none
  fail rule/M5.S.2: 20 of 'Min. vertical spacing between M5 : 40nm' at (95.77, 77.23) in fcs, (95.77, 77.24) in fcs, (112.38, 83.77) in fcs and 17 more; stock block ...
  fail rule/M6.AUX.3: 10 of 'M6 may not bend' at (67.76, 67.71) in fcs, (67.86, 67.71) in fcs, (127.53, 99.73) in fcs and 7 more; stock blocks have none
  fail rule/M6.S.1: 10 of 'Min. vertical spacing between M6 : 32nm' at (159.56, 83.84) in fcs, (159.56, 83.82) in fcs, (125.91, 67.65) in fcs and 7 more; stock bloc ...
  fail rule/M6.S.2: 8 of 'Min. horizontal spacing between M6 : 40nm' at (43.91, 117.65) in fcs, (43.88, 117.65) in fcs, (39.91, 117.65) in fcs and 5 more; stock blo ...
  fail rule/M7.AUX.3: 4 of 'M7 may not bend' at (127.63, 99.68) in fcs, (127.63, 99.82) in fcs, (122.51, 99.68) in fcs and 1 more; stock blocks have none
  fail rule/M7.S.2: 2 of 'Min. vertical spacing between M7 : 40nm' at (99.73, 77.23) in fcs, (99.73, 77.24) in fcs; stock blocks have none
  fail rules/Corner_Spacing/M2: 3 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: _000018_ and _008752_ at 83.907 84.645 um, _015364_ and _063209_  ...
  fail rules/Corner_Spacing/M3: 7 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: _005927_ and net18933 at 86.571 71.487 um, _006833_ and _006882_  ...
  fail rules/Corner_Spacing/M4: 2 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: VDD and _058202_ at 99.792 57.489 um, _004277_ and net7880 at 127 ...
  fail rules/Cut_Short/V2: 24 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: _003388_ and _010169_ at 107.721 122.157 um, _005277_ and _009994_ at ...
  fail rules/Cut_Short/V3: 3 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: VDD and clknet_4_15_0_g_channel[6].u_channel.clk_regs at 67.431 107.72 ...
  fail rules/Cut_Short/V5: 1 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: VSS and clknet_leaf_6_g_channel[10].u_channel.clk at 191.487 78.352 um
  fail rules/Cut_Short/V6: 4 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: clknet_0__065365_ and clknet_leaf_7_g_channel[2].u_channel.clk at 73.4 ...
  fail rules/Lef58CutSpacingTable/V3: 177 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: VDD and _054173_ at 175.476 83.943 um, VDD and clknet_1_1 ...
  fail rules/Lef58CutSpacingTable/V4: 33 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: VSS and clknet_leaf_6_g_channel[10].u_channel.clk at 191.4 ...
  fail rules/Lef58CutSpacingTable/V5: 95 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: VSS and clknet_leaf_6_g_channel[10].u_channel.clk at 191.4 ...
  fail rules/Lef58CutSpacingTable/V6: 98 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: _001614_ and clknet_0__065401_ at 167.600 69.456 um, _0257 ...
  fail rules/Lef58EolKeepOut/M2: 7149 in /var/cache/fcs-build/signoff/fcs-full/routing/violations.txt: _000011_ at 87.795 84.006 um, _000011_ at 87.795 84.015 um, _ ...

``rtl`` fails only because the pending row written for the older synthesis
no longer covers a miss: the netlist's registers now match the RTL's, and
the row is removed. Every other miss comes from the unfinished route or
stands in ``signoff/pending`` with its figure. In func mode, setup and hold
pass at both corners (hold +0.4 ps); the one timing miss is the shift-mode
bound on the raw ``rst_n``, which reaches the flops through the synchroniser's
scan bypass. The drc deck ran on 72 of the die's 357 windows.
