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
