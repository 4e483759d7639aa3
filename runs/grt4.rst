grt4: track reserve falling from M2 to M5, trial
=================================================

A trial on skew1's database (the synthesis before the naming fix), outside
the flow: one global route with the reserve that ``flow/route_settings.tcl``
now sets (0.55 on M2, 0.40 on M3, 0.30 on M4, 0.15 on M5 to M7) in place of
0.25 on every layer, and nothing else changed. grt2 had loaded M2 and M3
most (41% and 32% of their tracks) and left M5 to M7 nearly empty, and the
detailed route of grt2 then left 9,324 end-of-line keep-out violations on M2
after its first iteration, of 25,316 (route2).

The router needed 12 of its extra iterations and ended without overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              368949        182480           49.46%             0 /  0 /  0
  M3              689636        250453           36.32%             0 /  0 /  0
  M4              617844        203933           33.01%             0 /  0 /  0
  M5              822970         78989            9.60%             0 /  0 /  0
  M6              608774         93267           15.32%             0 /  0 /  0
  M7              488144         17232            3.53%             0 /  0 /  0
  Total          3596317        826354           22.98%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 611442 um
  [INFO GRT-0303] Global routing runtime = 00:04:40
  [try] setup wns ss -56.1 ps

=========  ==============  ==============
Layer      grt2 demand     grt4 demand
=========  ==============  ==============
M2         273,998         182,480
M3         285,752         250,453
M4         152,550         203,933
M5         41,699          78,989
M6         56,509          93,267
M7         17,205          17,232
=========  ==============  ==============

M2 carries a third less global wiring for the same total wirelength
(610,605 um in grt2), and setup on global routes came out 18 ps better than
grt2's -74.1 ps before any repair. Whether the detailed router leaves fewer
M2 violations is judged only by the next detailed route.
