route2: detailed route of grt2
==============================

Detailed routing of grt2's database (0 overflow, setup -74.1 ps on global
routes) with ``detailed_route`` on 8 pinned threads and up to 64
iterations. It was started on a database that does not meet setup, so that a
routed layout could reach sign-off in the time left.

The first iteration took 86 minutes and 11.2 CPU hours, at up to 26 GB::

  Completing 60% with 10751 violations.
  Completing 100% with 18576 violations.
  [INFO DRT-0199]   Number of violations = 25316.
  Total wire length = 481644 um.
  Total number of vias = 869363.

Nearly all wire is on M2 to M4 (130,835, 174,163 and 116,602 um), against
24,948 on M5, 29,535 on M6 and 5,559 on M7.

The violations after the first iteration, by kind and layer::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    137      0     11      0     49      0     79      0
  EOL                  0   1744      0    245      0     86      0     10      0      3      0      0
  Metal Spacing       95    713      0   1508      0    123      0     46      0    118      0     89
  Recheck             12   3742      0   2338      0    500      0     84      0     48      0     16
  Short                0   2070     61    458     20     99      1      7     11     91      6     76
  eolKeepOut           0   9324      0    855      0    384      0     39      0     12      0      6

Two thirds of them lie on M2, mostly end-of-line keep-out, where the pins of
the cells are reached. The second iteration then went at 10% in 11 minutes,
so the whole route would have ended after the session. The run was stopped
there, and route3 repeats the first iteration alone on 12 threads to give a
dirty routed layout for sign-off. The cause of the M2 crowding was not
studied further in this run.
