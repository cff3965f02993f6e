Full sign-off runs
==================

``make signoff`` builds both levels to GDS, signs each off with ``signoff
run --record`` and runs the project's own checks on the results.

First run from an empty build folder
------------------------------------

The build folder began empty on 2026-12-24 at 01:11 UTC, when ``make
slice-views`` built the slice (route-10, eco-7) at the scripts of c660299.
``make signoff SIGNOFF_JOBS=10`` then ran at 3b04eaa from 04:07 to
05:54 UTC. No input of the slice's stages differs between the two commits,
so it kept them and built the top. The machine has 15 cores and 47 GB.

================== =========== ===================================================
step               wall (s)    result
================== =========== ===================================================
slice stages       10,526      route-10 and eco-7, the same as route-9 and eco-6
signoff-slice      1,943       SIGNOFF PASS (signoff-7), beside the top's build
top stages         2,825       route-12: three Rect Only markers left
signoff-top        2,365       SIGNOFF FAIL on routing alone (signoff-5)
flat-timing        570         two port and instance pairs miss their budgets
flat-insertion     252         slice spread 75.5 ps against 60 ps; the rest pass
vt-mix             9           SLVT 18.1% in the slice and 12.1% in the spine
scan-shift         396         every chain: 4 in the slice and 40 in the top
signoff-floorplan  26          every item at both levels
fourstate          2           no control output unknown after reset
================== =========== ===================================================

``make signoff`` took 6,447 s, and 16,973 s with the slice's stages. The
detailed routers peaked at 18.5 GB (slice, 12 threads) and 18.1 GB (top,
12 threads), as their logs give; the peak of the whole run was not
measured.

.. code-block:: text

   signoff: failed: signoff-top flat-timing flat-insertion

The design is not signed off by this run. Its misses are in
``signoff/pending`` and in the run records *Top closure*, Route-12, and
*Rebudget from the closure layouts*, Fourth flat run.
