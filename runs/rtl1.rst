rtl1: register names after synthesis
====================================

Sign-off's ``rtl`` check failed on place3's netlist after 36 minutes::

  FAIL  rtl          4 of 6 items passed, 2147 s
        fail outputs: 16 of 206 outputs differ from the RTL: iss_data[64], ...
        fail registers: 1585 of 8026 registers' next states differ from the RTL
        note: 1417 registers of the RTL have no partner: g_channel[10].u_channel.entry_age[8][4], ...
        note: 1179 registers of the final netlist have no partner: g_channel[0].u_channel.credits[0], ...

The check pairs registers by name, and the memory pass inside Yosys's
``synth`` renamed them. ``memory_share`` and ``opt_mem_widen`` merged the
words of the unpacked arrays into wide words::

  Widening base width of memory g_channel[0].u_channel.die_state in module fcs by factor 4.
  Widening base width of memory u_status.pending_credits in module fcs by factor 8.

so that the RTL's ``die_state[3][3]`` became the netlist's ``die_state[0][15]``,
and ``opt_mem`` dropped 17 constant lanes of ``u_issue.spare_entry``, so the
remaining bits were numbered anew. Everything behind those registers could
not be proved, which includes ``iss_data[79:64]``, zero in every command.

The fix maps the arrays word by word ahead of ``synth`` (``memory -nordff
-nowiden``), and names the flops that ``opt_dff`` re-creates when it folds in
a reset with a second ``rename -wire`` on flops alone. On a synthesis with the
fix, ``signoff run --only size,equiv,rtl`` on an unplaced database gave::

  PASS  size         2 of 2 items passed, 39 s
  PASS  equiv        6 of 6 items passed, 53 s
  PASS  rtl          6 of 6 items passed, 426 s

with all 206 outputs and 9,425 registers proved and nothing unpaired.

=============  ==========  ==========
Synthesis      before      after
=============  ==========  ==========
Cells          69,075      68,699
Area (um2)     14,731.3    14,716.4
ICGx1          564         692
=============  ==========  ==========

The 128 new clock gates gate the 512 ``die_state`` flops, which word-by-word
mapping leaves in a form that the clock-gating pass takes. Their enable
timing has not been run. The fix is in the flow from commit "Synthesis: map
arrays word by word"; route3 and its sign-off run were built from the
synthesis before it, so their ``rtl`` check still fails.
