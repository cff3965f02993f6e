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

Release candidate run at bc0ba3c
--------------------------------

A clean checkout of bc0ba3c (``git clone`` into a fresh folder beside the
project, its ``build`` a link to the build folder of the runs above) ran
``make signoff SIGNOFF_JOBS=10 SIGNOFF_SLICE_JOBS=10`` from 07:51 to
08:51 UTC on 2026-12-24. The content of every stage's inputs matched the
stamps of the slice's eco-7 and of the top's route-13 (built at 05c3f1e
by ``make top-finish``, *Top closure*, Route-13), so no stage ran again,
and the slice's sign-off ran alone before the top's.

================== =========== ===================================================
step               wall (s)    result
================== =========== ===================================================
signoff-slice      810         SIGNOFF PASS (signoff-8), 28 checks
signoff-top        1,788       SIGNOFF PASS (signoff-6), 29 checks
flat-timing        442         12 port and slice pairs miss in shift mode at SS
flat-insertion     197         slice spread 75.5 ps against 60 ps; the rest pass
vt-mix             6           SLVT 18.1% in the slice and 12.7% in the spine
scan-shift         344         every chain: 4 in the slice and 40 in the top
signoff-floorplan  21          every item at both levels
fourstate          3           no control output unknown after reset
================== =========== ===================================================

The run took 3,611 s. Its largest process peaked at 9.7 GB resident
(``/usr/bin/time -v``).

.. code-block:: text

   SIGNOFF PASS cte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jarosite_cte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed: flat-timing flat-insertion

Both levels are signed off by the tool: the top has no routing marker, setup
+11.3 ps and hold +11.9 ps over every mode and corner (*Top closure*,
Route-13). The project's flat timing misses the shift-mode budgets of the
north slices' link outputs (*Rebudget from the closure layouts*, Fifth flat
run), so this run is not the release; the top is built again with those
budgets in its repair (af665b6).
