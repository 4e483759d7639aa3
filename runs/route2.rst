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
