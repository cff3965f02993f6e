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

Release 1.0 run
---------------

A clean checkout of 4213929, release 1.0 (``git clone`` into a fresh
folder beside the project, its ``build`` a link to the build folder of the
runs above), ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_SLICE_JOBS=10``
from 09:43 to 10:52 UTC on 2026-12-24. The content of every stage's inputs
matched the stamps of the slice's eco-7 and of the top's route-14 (built
at af665b6 by ``make top-finish``, *Top closure*, Route-14), so no stage
ran again, and the slice's sign-off ran alone before the top's.

================== =========== ===================================================
step               wall (s)    result
================== =========== ===================================================
signoff-slice      982         SIGNOFF PASS (signoff-9), 28 checks
signoff-top        2,053       SIGNOFF PASS (signoff-7), 29 checks
flat-timing        506         every slice port within its revised budget
flat-insertion     205         slice spread 75.5 ps against 60 ps; the rest pass
vt-mix             5           SLVT 18.1% in the slice and 18.9% in the spine
scan-shift         361         every chain: 4 in the slice and 40 in the top
signoff-floorplan  17          every item at both levels
fourstate          3           no control output unknown after reset
================== =========== ===================================================

The run took 4,134 s. Its largest process peaked at 9.7 GB resident
(``/usr/bin/time -v``).

.. code-block:: text

   SIGNOFF PASS cte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jarosite_cte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing: func_slow exit 0, flat_timing: PASS budget: every budgeted slice port is met in all eight slices
   flat-timing: func_fast exit 0, flat_timing: PASS budget: every budgeted slice port is met in all eight slices
   flat-timing: shift_slow exit 0, flat_timing: PASS budget: every budgeted slice port is met in all eight slices
   flat-timing: shift_fast exit 0, flat_timing: PASS budget: every budgeted slice port is met in all eight slices
   slow clock_insertion: FAIL slice_spread: 75.5 ps inside g_slice[2].u_slice, limit 60 ps
   signoff: failed: flat-insertion

Both levels are signed off by the tool. The top's worst setup path runs
from the spine's grant splitter to a ``dn_count`` register (+12.6 ps), and
its worst hold path from ``upl_ready[0]`` into the uplink merge (+14.6 ps,
fast corner); slew peaks at 283.2 ps, clock slew at 39.7 ps, IR drop at
0.359%. Flat timing meets every budget (*Rebudget from the closure
layouts*, Sixth flat run). The one failing step is the slice's clock
spread in the clock insertion check, the open item in ``signoff/pending``,
after three attempts (*Slice closure*). Every other item of that check
passes: latest ``clk`` register 558.2 ps, ``axi_clk`` 485.7 ps, 294.7 ps
inside a slice, skew 88.7 ps, slice pins 9.6 ps apart, spine 7.0 ps after
the slices' mean.

The slice's sign-off gave signoff-7's and signoff-8's figures again. The
top's sign-off figures (``runs/signoff.csv``, written by ``--record``) are
those of route-14.

Release 1.1 runs
----------------

Release 1.1 carries the slice's fourth attempt at its clock spread
(*Slice closure*, Clock spread at routing). Its build began in an empty
folder: a clean checkout of 8f2f810 beside the project, its ``build`` a
link to ``/var/cache/jarosite/release_build``, emptied at 23:22 UTC on
2026-12-24, ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_SLICE_JOBS=10``.
The machine has 15 cores and 47 GB; the session's other runs beside it
were global routing tests of up to 6 threads in its first hour and CI at
4 cores.

================== =========== ===================================================
step               wall (s)    result
================== =========== ===================================================
slice stages       5,610       cts-6, route-11 (detailed route 3,499 s), eco-8
signoff-slice      beside      SIGNOFF FAIL (signoff-10) on slew alone: 48 pins of
                               four ``u_split`` nets over 320 ps after eco-8
top stages         1,432       route-15 on eco-8's views
================== =========== ===================================================

The run was stopped in the top's sign-off. bc4fe66 added the second ECO
round; ``make slice-eco2`` (1,490 s, eco-9) and then ``make signoff`` at
bc4fe66 ran in the same folder, keeping every stage whose inputs it had
not changed (the slice through eco-8) and building the rest: the slice's
finishing and views, the whole top again on the new views, both sign-offs
and the checks.

================== =========== ===================================================
step               wall (s)    result
================== =========== ===================================================
slice finish/views 60          eco-9's GDS and views
signoff-slice      beside      SIGNOFF PASS (signoff-11), 28 checks: setup +3.6 ps,
                               hold +4.7 ps, slew 318.4 ps, clock slew 38.9 ps,
                               IR drop 0.654% and 0.68%, 61.87 mW
top stages         1,574       route-15 again from the floorplan, on eco-9's views
signoff-top        1,325       SIGNOFF PASS (signoff-8), 29 checks: setup +8.6 ps,
                               hold +7.6 ps, slew 274.2 ps, clock slew 39.1 ps
flat-timing        306         every slice port within its revised budget
                               (rebudget-7); tightest ``dn_valid`` of
                               ``g_slice[6]``, 9.6 ps over its shift minimum (FF)
flat-insertion     158         slice spread 43.8 ps (SS), 34.5 ps (FF); skew
                               67.2 ps; spine **-1.7 ps** after the slices' mean
vt-mix             3           SLVT 18.2% in the slice, 18.9% in the spine
================== =========== ===================================================

The spine's mean sat 9.8 ps after the slices' mean on the top's tree
stage and 1.7 ps before it in flat timing: the routed spine tree came out
19.8 ps earlier than its estimate and the slices' registers 8.3 ps
earlier. That run was stopped in its scan-shift step. 59b0a04 aims the
spine's tree 11.5 ps beyond its band's middle (``TOP_SPINE_FLAT_OFFSET``),
and ``make signoff`` at 59b0a04 in the same folder kept the slice and the
top up to its placement and built the rest. The slice's sign-off of the
kept database gave SIGNOFF PASS again (signoff-12); the top's tree put
the spine 20.6 ps after the slices' mean at its tree stage, and its route
(route-16) ended with setup -5.7 ps in the route stage's own summary,
which includes the slice ports' budgets, hold +25.2 ps and no routing
violation. The machine was stopped during the top's sign-off, at about
03:30 UTC on 2026-12-25, and that build folder and its logs were lost
with it, so this run has no result beyond these lines.

Release 1.1 run from an empty build folder
------------------------------------------

The machine was replaced before the next session, so the build began
again from nothing. On 2026-12-25 at 03:30 UTC a clean checkout of
59b0a04 beside the project, its ``build`` a link to an empty
``/var/cache/jarosite/release_build``, ran ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_SLICE_JOBS=10`` under ``/usr/bin/time -v``. The
machine has 15 cores and 47 GB; CI of 59b0a04 ran beside it at 4 cores
for its first 2,524 s, and passed (11 lanes).

================== =========== ===================================================
step (from start)  at (s)      result
================== =========== ===================================================
slice stages       0           cts-7: spread 36.2 ps SS, 22.3 ps FF, as cts-6;
                               route-12: global routes hold +6.5 ps, 43,500 cells,
                               detailed route 5,450 s, setup -14.2 ps, hold
                               +1.8 ps; eco-10: setup +2.3 ps, hold +5.4 ps, 48
                               pins over the slew limit; eco-11 (second round):
                               setup +3.6 ps, hold +5.8 ps, 0 pins over
signoff-slice      11,401      SIGNOFF PASS (signoff-13), 28 checks: setup +3.6 ps,
                               hold +4.7 ps, slew 318.4 ps, clock slew 38.9 ps,
                               IR drop 0.654% and 0.68%, 61.87 mW
top stages         11,401      route-17: spine 20.6 ps after the slices' mean at
                               the tree stage; routing stage summary setup
                               -5.7 ps, hold +25.2 ps, no violation
signoff-top        13,633      **SIGNOFF FAIL** (signoff-10): hold -3.6 ps at FF
                               on five spine endpoints (``u_spine.u_hub.state[3]``
                               to the scan input of ``u_spine.u_hub.slice_answer``,
                               8.2 ps in all), in both modes; every other check
                               passes: setup +11.2 ps, slew 257.2 ps, clock slew
                               51.0 ps, IR drop 0.358%, 501.10 mW, DRC and LVS
flat-timing        15,592      every slice port within its revised budget in all
                               eight instances, both modes and corners
                               (rebudget-8); block setup +3.7 ps, block hold
                               **-3.6 ps** (FF), the same five endpoints
flat-insertion     16,033      slice spread 43.8 ps SS, 34.5 ps FF; skew 69.5 ps;
                               latest ``clk`` 542.5 ps, ``axi_clk`` 504.0 ps;
                               inside a slice 263.9 ps; slice pins 6.9 ps apart;
                               spine 16.7 ps after the slices' mean (SS; -0.8 ps
                               at FF, reported only)
vt-mix             16,222      SLVT 18.2% in the slice (7,938 of 43,555), 13.4%
                               in the spine (3,925 of 29,330)
scan-shift         16,227      44 of 44 chains
signoff-floorplan  16,528      every item passes
fourstate          16,545      pass
================== =========== ===================================================

The run took 16,547 s (4 h 36 min) and its peak resident memory was
20.8 GB (``/usr/bin/time -v``). The slice's stages gave the figures of
the earlier build of the same scripts again, the detailed route taking
5,450 s against 3,499 s there.

The top's hold miss is real: sign-off and flat timing agree on it, and
a session that loads the fast corner alone, or both corners, on
sign-off's parasitics reads the same -3.6 ps. The routing stage had
reported +25.2 ps after extraction, which is its global routing figure
unchanged: its extraction did not reach the fast corner's timing, so the
stage's summary after detailed routing repeats the global routing hold
and setup. The capture register's clock arrives 69 ps after the launch
register's at FF, through taps of the spine tree with different delay
chains. 023f59b turns the top's ECO stage on (``TOP_ECO=run``), which
reads its extraction per corner as sign-off does and repairs hold and
slew, with setup repair off and without the old delay buffers behind one
slice output (reasons in ``flow/jarosite_cte.mk``).

Release 1.1 run
~~~~~~~~~~~~~~~

At 08:27 UTC the same checkout, moved to 5b2fab9, ran ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_SLICE_JOBS=10`` again in the same folder
(023f59b's first try of the ECO was stopped after the first pass of its
incremental detailed route, which ended with 793,880 violations; 5b2fab9
routes the whole top again on its guides). Every stage whose inputs had
not changed was kept: the slice from synthesis through eco-11, its views
and GDS, and the top through route-17. The rest was built again.

================== =========== ===================================================
step (from start)  at (s)      result
================== =========== ===================================================
signoff-slice      1           SIGNOFF PASS (signoff-14), 28 checks, the figures of
                               signoff-13
top ECO            1           eco-1: extraction read per corner, setup -24.5 ps
                               with the slice port budgets (-22.5 ps before), hold
                               -3.6 ps before and +4.8 ps after, 15 cells new or
                               resized, 32,230 nets routed again, 0 violations
signoff-top        1,274       SIGNOFF PASS (signoff-11), 29 checks: setup
                               +13.0 ps, hold +4.8 ps, slew 250.6 ps, clock slew
                               51.3 ps, IR drop 0.358%, 501.10 mW, DRC and LVS
                               with the mirrored slices
flat-timing        3,014       every slice port within its revised budget in all
                               eight instances, both modes and corners
                               (rebudget-9); block setup +3.7 ps, hold +4.8 ps
flat-insertion     3,430       slice spread 43.8 ps SS, 34.5 ps FF; skew 70.4 ps
                               SS, 46.4 ps FF; latest ``clk`` 541.3 ps,
                               ``axi_clk`` 503.8 ps; inside a slice 263.8 ps;
                               slice pins 3.0 ps apart; spine 19.2 ps after the
                               slices' mean (1.3 ps at FF); every item passes
vt-mix             3,602       SLVT 18.2% in the slice (7,938 of 43,555), 13.4%
                               in the spine (3,925 of 29,345)
scan-shift         3,607       44 of 44 chains
signoff-floorplan  3,916       every item passes
fourstate          3,934       pass
================== =========== ===================================================

The run took 3,937 s, with a peak resident memory of 18.9 GB. With
the 16,547 s of the first run from the empty folder, the release's
stages took about 5.7 hours on this machine. Both levels give SIGNOFF
PASS and every project script passes, so release 1.1 is signed off.

``make handoff handoff-check`` then ran in the same checkout (123 s): 18
read-backs passed (*Hand-off views*, Release 1.1).

Run of the mended RTL from an empty build folder
------------------------------------------------

The mended RTL and constraints (c118d8a: the flush, the AXI4-Lite slave and
the uplink merge mended, the link lanes timed against the link-layer
neighbours' registers, ``scan_en`` timed in shift mode) are laid out again
at both levels. On 2026-12-25 at 17:21 UTC a clean clone of c118d8a beside
the project, its ``build`` a link to an empty
``/var/cache/jarosite/release_build``, started ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_SLICE_JOBS=10`` under ``/usr/bin/time -v``. CI of
later commits ran beside it at 4 cores for its first two hours.

================== =========== ===================================================
stage              wall (s)    result
================== =========== ===================================================
synthesis to       563         synthesis 95 s, floorplan 21 s, grid 51 s, placement
placement                      396 s; placement setup +63.1 ps (clock ideal)
cts-8              536         setup +3.3 ps, hold +9.9 ps, 3,447 hold buffers, SLVT
                               17.0%; spread 37.4 ps SS, 28.8 ps FF (36.2 and
                               22.3 ps in cts-7)
route-13, global   612         no overflow; setup +24.2 ps and hold +9.7 ps after
                               repair, 43,948 cells; spread 61.1 ps SS on the
                               global routes (69.0 ps in route-12)
route-13, detailed stopped     17 violations after 21 iterations at 20:57 UTC,
                               13 after 26 at 21:22 UTC, 1 from 21:47 UTC on,
                               still 1 in the 43rd iteration at 22:29 UTC,
                               when the session's end stopped it
================== =========== ===================================================

The link outputs' new minimum of -62 ps asked for little: the tree stage
placed 3,447 hold buffers, against 3,417 on the same tree in release 1.1.
The detailed route converged more slowly than route-12's, whose 5,450 s it
passed with about 53 violations left after 17 iterations, most of them
shorts and end-of-line spacing on M2 and M3 in one cluster of the steering
unit (near x 89 to 96 um, y 42 to 48 um), where the flush's marking logic
now sits beside the bank queues.

The session ended during the 43rd iteration, which stopped the run. Its
slice stages up to the global route stay in
``/var/cache/jarosite/route13_db`` for comparison; the rest of this run did
not run, and its route-13 has no detailed result.

Guide demand of route-13's global routes, counted in 4 um squares of the
slice from ``6_grt.odb`` by a scratch script (guides overlapping a 1 um
cell, summed over the square), put the steering unit's fourth bank queue
at the top of M2, M3 and M4:

======= ============ ============ ============ ====================
layer   median       99th pct     slice peak   hotspot square
======= ============ ============ ============ ====================
M2      855          1,363        1,626        1,561 (x 92, y 40)
M3      545          1,011        1,177        1,107 (x 92, y 40)
M4      129          583          705          705 (x 92, y 40)
M5      39           342          400          212
======= ============ ============ ============ ====================

The square at the slice's west edge that reads higher on M2 and M3 lies at
the register file pins and routed clean. Cell utilization (0.5 to 0.8 in
2 um squares) and pin density (14 to 19 signal pins per um2) in the
hotspot were no higher than elsewhere, so the crowding is in the wiring of
the bank queue's entries, which stays local.

Three remedies were tried, and the third was kept:

- Holding back more of M2, M3 and M4 in the box x 86 to 102 um, y 38 to
  54 um at global route (715d622: 0.45, 0.35, 0.30) kept the global router
  in overflow through its 50 extra rounds, after which it began dropping
  the clock nets' non-default rules; the run was stopped at 22:59 UTC.
  Scratch global routes of ``5_cts.odb`` at 3 threads with milder values
  (0.35, 0.25, 0.15 in the same box; 0.30, 0.30, 0.25 in x 88 to 100, y
  40 to 52) had not cleared the overflow after eight and nine extra
  rounds, where the same route without a region needed nine in all, and
  were stopped.
- Routability-driven global placement (a56fce6) ended at +5.65% inflation,
  and placement gave setup +80.7 ps against +63.1 ps (place-4). Its clock
  tree (cts-9, 421 s) gave setup +1.9 ps, hold +9.8 ps, 3,411 hold
  buffers, SLVT 17.1%, 43,274 cells, spread 35.4 ps SS and 26.9 ps FF
  (37.4 and 28.8 ps in cts-8). Its global route (route-14, 23:14 to 23:23
  UTC) had no overflow and gave setup +7.0 ps and hold +10.0 ps after
  repair, but the same square read higher still: 1,632, 1,299 and 799 on
  M2, M3 and M4. Its detailed route had 19,900 violations after the first
  pass and 5,413 after the second, and was stopped at 23:52 UTC.
- The wiring in the square comes from the splitter and the steering unit
  together: of the 308 nets with guides in x 92 to 96 um, y 40 to 44 um
  on route-14, 168 only pass through, among them splitter nets 50 to 62 um
  wide and the third weight memory's read data, whose pins face the
  channel west of the memory just below. The 140 others have a pin in the
  square, most of them the fourth bank queue's entries and clocks. A soft
  placement blockage over x 86 to 100 um, y 36 to 48 um (place-5) keeps
  the queue's cells out, so only through routes use the square. In a
  scratch worktree of the blockage (8 threads) placement gave setup
  +92.8 ps; the clock tree (cts-10, 491 s) setup -20.3 ps, hold +9.8 ps,
  3,528 hold buffers, 43,139 cells, spread 36.6 ps SS and 25.7 ps FF; and
  the global route (route-15, 577 s) no overflow, setup -217.1 ps before
  repair and +17.5 ps after, hold +8.9 ps, 43,785 cells. The square then
  read 552, 246 and 421 on M2, M3 and M4, under the slice's median on M2
  (877) and M3 (561), and the slice's peaks moved to its west edge, where
  route-13 routed clean:

======= ============ ============ ============ ====================
layer   median       99th pct     slice peak   hotspot square
======= ============ ============ ============ ====================
M2      877          1,304        1,627        552
M3      561          971          1,239        246
M4      121          565          693          421
M5      31           344          416          14
======= ============ ============ ============ ====================

a56fce6 also ends the detailed router's passes at 30 and routes the nets
still named in its report again, wires destroyed, twice at most, as the
ECO stage does, so that one stubborn violation cannot hold the stage for
hours. The blockage commit goes back to timing-driven placement. Its
placement, tree and global route, made in the scratch worktree with the
same flow files, were moved into the release build folder, whose ``make
signoff`` kept them by their inputs' hashes.

The slice's detailed route on route-15's global routes (``make signoff``
from 23:53 UTC, 12 threads) took 3,040 s: 18,900 violations after the
first pass, 3,436, 385 and 101 after the next three, 19 after the sixth
and seventh, scattered over the slice (12 of them near x 24 to 32 um, y 40
to 48 um), and none after the eighth. Extracted, it read setup -5.4 ps
(TNS -8.1 ps) and hold +4.8 ps.

================== =========== ===================================================
stage              wall (s)    result
================== =========== ===================================================
route-15, detailed 3,040       no violation after 8 passes, no antenna violation;
                               extracted setup -5.4 ps, hold +4.8 ps, 43,785
                               cells
eco-12             1,920       extracted input: 12 pins over the slew limit, 21
                               clock pins over 55 ps; 7 clock leaves split, 52
                               cells new or resized, 109 nets routed again; its
                               route kept 40 violations for three passes and
                               ended clean; setup +0.3 ps, hold +6.4 ps, 10 pins
                               over the slew limit
eco-13 (round 2)   1,474       2 buffers in front of far loads, 4 cells, 8 nets;
                               setup +0.7 ps, hold +6.4 ps, no pin over the slew
                               limit
finish, views      98          insertion beside the views (pin slew 21 ps):
                               mean 236.2 ps, spread 48.5 ps SS; 147.4 ps and
                               42.4 ps FF
signoff-15         beside      SIGNOFF FAIL on slack alone: hold in shift mode,
                               -16.7 ps at TT, -16.5 ps at FF and -13.1 ps at
                               SS, ``scan_en`` to ``u_cfg/access_word[58]``'s
                               SE pin, 18 of 17,453 endpoints; setup +0.7 ps;
                               the other 27 checks passed
================== =========== ===================================================

The shift-mode miss is new with 822f0f1, which times ``scan_en`` in shift
mode with an input minimum of 0. The functional constraints leave
``scan_en`` free in the flow so that its net is buffered, but give it no
input delay, so no repair saw its hold. 117199c adds a third ECO round
that runs the ECO stage once more with the shift-mode constraints (eco-14).

The top's tree stage on these views (cts-7 of the top, 242 s) ended with
setup -273.4 ps and hold -246.3 ps and 2,276 hold buffers, its worst paths
on the link lanes: ``cr_data[83]`` into slice 1 with an input delay of
807.7 ps, that is an offset of 337.7 ps after the reference register,
against about 80 ps that the finished tree gives. The block constraints
measure the offset when they are read, and the stage had read them before
the spine's delay chains were in and without parasitics. A session on the
finished tree without parasitics measured means of 361.7 ps (SS) and
206.1 ps (FF) and an offset of 233.3 ps; the tree stage's own measure,
with parasitics, gave the spine a mean of 516.9 ps (SS) and 300.0 ps
(FF). The route stage that followed was stopped, and 117199c makes every
repair session of the top read the constraints again once its tree and
parasitics are in.

``make signoff`` at 117199c in the same folder (from 02:00 UTC) kept the
slice through eco-13 and went on:

================== =========== ===================================================
stage              wall (s)    result
================== =========== ===================================================
eco-14 (round 3,   1,195       extracted in shift mode: hold -18.8 ps at FF; 3
shift mode)                    cells new or resized, 5 nets routed again, route
                               clean after 4 passes; hold +6.4 ps in shift mode
signoff-16         beside      SIGNOFF PASS, 28 checks: setup +0.5 ps (SS,
                               ``u_steer`` write pointer to a bank queue's clock
                               gate enable), hold +6.4 ps (FF, both modes),
                               slew 312.2 ps (SS), clock slew 44.1 ps, skew
                               48.8 ps, IR drop 0.653% VDD and 0.678% VSS, 61.96
                               mW at TT on the workload
cts-8 of the top   247         setup -24.7 ps (a spine path from the grant
                               splitter to a downward lane), hold -1.6 ps, 2,210
                               hold buffers; spine 18.4 ps after the slices'
                               mean
================== =========== ===================================================

.. figure:: pictures/cte_slice_eco14_gds.png

   The slice of the c118d8a layout after eco-14, rendered from its GDS by
   ``scripts/gds_picture.py``: M4 yellow and M5 blue over the n-wells.

The top's route on cts-8 (route-18, 2,414 s at 12 threads) read no global
overflow and no antenna violation, and its detailed route ended with no
violation after 7 passes; the stage's own summary read setup -31.2 ps (TNS
-11,447.2 ps) and hold +2.3 ps. Its ECO stage then stopped in
``flow/budgets_top.tcl``: "g_slice[1].u_slice has other port bits on block
ports than g_slice[0].u_slice". The script walks from each slice pin
through buffers and inverters to a block port, over at most 16 cells. On
the routed database read with its extraction, ``scan_en`` and one
``bnd_data`` bit reached a block port within 16 cells in slice 0 and not in
slice 1, whose paths ran through longer chains of repair and hold buffers;
a walk over 200 cells found the same 270 port bits in all eight slices.
The checks after it failed for want of the top's database, except the
slice's Vt mix (SLVT 16.988%, 7,448 of 43,843 cells), its floorplan items
and the four-state simulation, which passed.

2a94e71 lets the walk follow up to 256 cells. Since the script is an input
of the top's tree and route stages, the top was built again from its tree
stage, from 03:24 UTC (``make signoff-top`` and then the project's checks,
in the same folder).

The second build of the top (from 03:24 UTC) repeated the tree stage's
figures (cts-9, 234 s) and route-18's (route-19, 2,481 s: no overflow, no
detailed routing violation after 7 passes, setup -31.2 ps and hold +2.3 ps
in the stage's summary, which includes the slice ports' budgets). Its ECO
stage read the extraction per corner as setup -25.0 ps with the budgets,
hold +7.4 ps and no pin over the slew limit, and passed the route on
unchanged (80 s), since its default repairs hold and slew only. The top's
sign-off of that database (signoff-12 of the top, from about 04:16 UTC)
was still running when this record was written; its log had by then shown
four failures, each a finding of this run:

- ``slack``: output hold in functional mode at TT, -57.2 ps,
  ``g_slice[7].u_slice/bnd_data[140]`` to ``bnd_data[1484]``, 1,616 of
  1,772 output endpoints. The block constraints take the neighbours'
  registers at 595 ps at the typical corner as at the slow one, so the
  link outputs' minimum at TT carries an offset of 595 ps less the
  block's own typical mean arrival, far above the slow corner's. The
  neighbours' figure at TT needs the same scaling as at FF. The flow
  repairs the slow and the fast corner only, so it did not see this.
- ``crossings``: in shift mode, ``axi_aresetn`` reaches
  ``s_axi_arready``, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_bresp[1]`` and 54 more as if each were the first stage of a
  synchronizer that feeds more than one flip-flop. This is new with the
  mended AXI4-Lite slave; its cause has not been traced.
- ``routing``: 12 of 17 items, among them 15,732 minimum-area markers on
  M2, 777 on M3 and 1,396 corner-spacing markers on M3. The ECO stage,
  with no edit needed, had written its database after extracting the
  route, which drops the router's patches, where the routing stage writes
  its own before extraction. f594ad8 passes the routing stage's database
  on in that case; it has not run yet.
- ``lvs``: one wire, via or pin of the database missing from the GDS, on
  M2 at x 176.694 um, y 3.195 um, which may have the same cause; it has not
  been traced.

The checks after the top's sign-off (flat timing with the budget table,
flat insertion, Vt mix, scan shift, floorplan, four-state) had not run.

Run of the stalled-lane mend
----------------------------

The top was built again for the merge that lets a ready uplink lane go on
while the other is stalled (c9d9914), with the typical corner's link
reference (8244e12) and the reset synchronizer entry of the crossings
check given to functional mode (99a757b). The slice was not built again:
none of its stages' inputs changed, and its sign-off at d99702a
(signoff-17) repeated signoff-16's figures.

The crossings entry was tried first on the c118d8a layout of signoff-12,
alone (``signoff run --only crossings``): 5 of 5 items passed in both
modes. In shift mode ``test_mode`` takes both resets straight from their
pins, ``scan_en`` is left free since c118d8a, and so the check had
followed ``axi_aresetn`` through the bypass into the slave's registers
and judged them as synchronizer first stages. The shift SDC times both
resets as inputs of their own clocks, so they are no crossing there.

Three builds of the top were needed to reach its route:

================== =========== ===================================================
stage              wall (s)    result
================== =========== ===================================================
place-2 of the top 500         c9d9914: ``north_to_spine`` setup -108.1 ps, 418 of
                               556 endpoints, from ``upl_ready[0]`` to the north
                               queue (568 ps of logic after the 640 ps input
                               delay); the spine +2.3 ps elsewhere
cts-10 of the top  stopped     GRT-0229 in the tree stage's first global route:
                               a vertical edge at gcell (311, 471) read a usage
                               of 65455 against a limit of 3400
place-3 of the top 416         06d5ed4 (picks made ahead of ``upl_ready``):
                               ``north_to_spine`` +6.9 ps, spine +2.3 ps
cts-11 of the top  stopped     GRT-0229 again, at (311, 478), usage 65460
cts-12 of the top  379         d99702a: setup -32.8 ps (with the slice budgets),
                               hold +2.1 ps, 2,154 hold buffers; spine 20.6 ps
                               after the slices' mean on the stage's estimate
route-20           2,510       no congested gcell, no antenna violation, no
                               detailed routing violation after 5 passes;
                               summary setup -31.3 ps, hold -0.7 ps
================== =========== ===================================================

The global router's cells are 0.57 um square, so column 311 is x 177.3 um,
the spine's axis, on which the slice branch's three wide nets run between
its centre and the north branch point, and row 478 is y 272.5 um, just
above the tap of slice row 1. The placement's own global route passed. On
a copy of cts-11's database taken before that route, the route failed
again at once, and passed with the tree builder's double-spacing rule
taken off its 144 nets, with the branch's wide rules taken off its 9, or
with the builder's rule taken off only the spine taps' 13 nets or only
the gated clocks' 131; with the rows' 4 rules alone taken off it failed.
The count of that edge was driven below zero by the rules together, and
d99702a takes the builder's rule off, keeping the branch's, which set its
delay.

On route-20's extraction the ECO stage read the slice ports' budgets
50.1 ps short at ``cfg_req_addr[5]`` of ``g_slice[4]``, behind long
buffered wires and two hold buffers from the tree stage, and, in a session
of its own without budgets, a downward lane's station in the spine
(``u_spine.g_port[1].g_outer.u_dn.in_data[21]``) 4.5 ps short. The ECO
had repaired hold and slew alone since route-17, whose setup misses lay
within the budgets' margin; 149cbbe lets it repair setup, and hold again
after that. The first ECO on route-20, with hold repair alone, was
stopped in its detailed route.

================== =========== ===================================================
stage              wall (s)    result
================== =========== ===================================================
eco-3              1,336       149cbbe: extracted setup -50.1 ps with the budgets,
                               hold -8.6 ps; 69 hold buffers, then setup repair
                               by 11 resized cells (3 larger, 8 of a faster
                               Vt) to -21.2 ps, left on the link inputs'
                               budgets of ``g_slice[6]``, with hold +5.1 ps; the
                               whole top routed again on its guides, no
                               violation after 5 passes; extracted setup
                               -21.9 ps with the budgets, hold +3.3 ps
finish             58          fill and GDS
================== =========== ===================================================

The sign-off of eco-3's layout (signoff-13 of the top, at 149cbbe) failed
setup by 6.1 ps on one spine path of the grant splitter,
``u_spine.u_grant_split.s1_count[1]`` to
``u_share.product_shares[118]`` at SS, which the ECO's setup repair had
left behind the 432 link inputs' budget misses. It passed output hold at
TT, the crossings in both modes, routing and LVS, so the three pending
rows of signoff-12 failed as rows under which nothing fails and were
removed. The run was stopped in its DRC.

74623cb to 5ea6115 add a Vt swap stage after the ECO (``top-eco_vt``,
``flow/eco_top_vt.tcl`` on ``6_eco.odb``) for setup endpoints inside the
top. Its first two versions found no such endpoint: timed without the
slice budgets, the session took the link ports' larger offset at both
corners and read hold -137.8 ps, and with the budgets it read each path's
pins in OpenSTA's order, from the endpoint back to the clock source. The
third (125 s) swapped ``_36389_`` to ``XOR2x2_ASAP7_75t_L`` and
``place4070`` to ``BUFx10_ASAP7_75t_SL`` for ``product_shares[118]``
(setup +12.6 ps) and ``fanout7562`` to ``BUFx2_ASAP7_75t_SL`` for a clock
gate enable of the hub (+13.8 ps), with hold unchanged at +3.3 ps.

``make ci`` at 149cbbe (CI_CORES=4, 3,190 s, a clean clone) failed its
four-state simulation: Icarus Verilog 13 refuses a part-select of a packed
array element picked by a loop variable, which the merge's oldest-entry
search used. 8fbff50 copies each entry whole before it compares it; the
top's synthesis gave a netlist byte for byte the same as 06d5ed4's, so
every later stage kept its inputs, and the four-state simulation passes.

The top's sign-off at 8fbff50 (signoff-14 of the top, from 08:05 UTC, 10
jobs) passed 28 checks: setup +6.6 ps (SS, functional mode), hold +3.3 ps
(FF), slack 30 of 30 items, routing 6 of 6, LVS 7 of 7, DRC on 310 of
1,548 windows, crossings 5 of 5 in both modes, bench 15 of 15, gate-level
simulation 22 of 22, mutants 29 of 30 and 19 of 20 in control logic,
max slew 274.6 ps (SS), clock slew 45.7 ps, skew 67.0 ps, IR drop 0.294%.
It failed ``levels`` alone ("cte_slice: no run of its own has judged this
GDS"), because the slice's sign-off was run again beside it into the
folder that ``levels`` reads (signoff-18, from 08:06 UTC, SIGNOFF PASS
with signoff-16's figures), and its power figure (7.0 mW) left the slices
out for the same reason. A later top sign-off judges the finished slice
run.

The project's checks on the 8fbff50 pair (``build/flat/final``): flat
timing and flat insertion are recorded in *Rebudget from the closure
layouts* (Tenth flat run). ``make vt-mix``: SLVT 16.988% of the slice
(7,448 of 43,843 cells) and 14.784% of the spine (5,120 of 34,631).
``make scan-shift``: all 44 chains shifted, the slice's 4 (1,350 and
1,351 flops) and the top's 40, of which chains 32 to 37 now have 575 and
576 flops with the merge's larger queue. ``make signoff-floorplan``:
every item passes, utilization 54.2%, widest row channel 2.15 um.
``make fourstate``: passed.

156360f took ``scan_en`` at 1,500 ps in the block's shift constraints,
against flat timing's shift miss; its sign-off (signoff-15 of the top)
failed the sdc check, since the locked limits ask for at least 2.5 ns on
every port in shift mode, and 29c011b takes it back.

The top's sign-off at 29c011b (signoff-16 of the top, from 09:17 UTC, 10
jobs, ``--record``, after the slice's signoff-18 had ended) gives SIGNOFF
PASS with 29 checks: setup +6.6 ps (SS), hold +3.3 ps (FF), in shift mode
setup +4.73 ns and hold +3.3 ps, max slew 274.6 ps (SS), clock slew 45.7
ps, skew 67.0 ps, IR drop 0.359%, 502.7 mW at TT on the workload, DRC
2,092 s into the run, and mutants 29 of 30 and 19 of 20 with the two
survivors of signoff-14. Its constraints, RTL and flow are those of
8fbff50, so the project's checks above stand for it.

================== ============================= ============================
check              signoff-12 of the top         signoff-16 of the top
                   (c118d8a)                     (29c011b)
================== ============================= ============================
hold at TT         -57.2 ps on 1,616 link        +11.7 ps, worst endpoint
                   outputs
crossings          4 of 5, shift mode fails      5 of 5
routing markers    19,061                        0
GDS shapes missing 1                             0
setup at SS        passed                        +6.6 ps
hold at FF         passed                        +3.3 ps
================== ============================= ============================

.. figure:: pictures/jarosite_cte_eco3_gds.png

   The top of the mended design (route-20, eco-3 and its Vt swap),
   rendered from its GDS by ``scripts/gds_picture.py``: M4 yellow, M5
   blue and M7 red over the n-wells, the slices in two mirrored columns
   around the spine.

Run of the scan-enable budget and the spine's aim
-------------------------------------------------

9b45416 makes the two changes that the stalled-lane run left open
(*Rebudget from the closure layouts*, Tenth flat run), in one layout of
both levels, built from 10:20 UTC on 2026-12-26 in the build folder of the
29c011b layout, whose stages rerun where their inputs' content changed:

- the slice's shift-mode budget for ``scan_en`` is 3,500 ps, the block's
  own 2,500 ps and 1 ns for the top's buffer tree to the eight slices
  (``constraints/cte_slice_shift.sdc``);
- the top's spine tree aims 3 ps short of its band's middle on its own
  estimate (``TOP_SPINE_FLAT_OFFSET`` -3, was 11.5), since flat timing of
  the 8fbff50 layout read the spine 5.3 ps later than the estimate.

The slice's shift constraints are an input of its third ECO round, so
that round ran again (eco-15, 1,082 s, shift-mode setup +4,335.1 ps on
its extraction, 3 hold buffers as before). Its database came out byte for
byte as eco-14's: the finishing and view stages found their inputs
unchanged and were kept, so the slice's layout and views are those of
signoff-18. The slice's sign-off at 9b45416 (signoff-19, 6 jobs) gives
SIGNOFF PASS with 28 checks and signoff-18's figures: setup +0.5 ps, hold
+6.4 ps.

The top reran from its tree stage, since both changes are inputs of it:

================== =========== ===================================================
stage              wall (s)    result
================== =========== ===================================================
cts-13 of the top  310         setup -29.8 ps (with the slice budgets), hold
                               +1.7 ps, 2,203 hold buffers; spine 8.8 ps after
                               the slices' mean register arrival on the
                               stage's estimate (aim 7.0 ps)
route-21           2,226       0 congested global routing cells (usage 14.1%,
                               M3 30.2% the highest), no antenna violation,
                               no detailed routing violation; summary setup
                               -23.5 ps, hold -10.6 ps
eco-5              1,181       extracted setup -15.6 ps with the budgets, hold
                               -16.8 ps, 6 pins over the slew limit; 111 hold
                               buffers, 1 slew buffer, setup repair by 3 Vt
                               swaps to -13.9 ps, left on the link inputs'
                               budgets of ``g_slice[6]`` (``cr_data[27]``);
                               the whole top routed again on its guides, no
                               violation; extracted setup -15.6 ps, hold +6.0 ps
eco-6 (Vt swap)    93          setup -15.3 ps, hold +5.1 ps; no endpoint inside
                               the top under 3 ps, so nothing swapped; SLVT
                               5,956 of 34,350 cells
finish             41          fill and GDS
================== =========== ===================================================

The setup figures of the flow's stages include the slice ports' budgets
with 5 ps of margin (``TOP_BUDGET_MARGIN``). Sign-off times the slices by
their views, and flat timing, below, compares the ports with the budgets.

The top's sign-off at 9b45416 (signoff-17 of the top, from 12:02 UTC, 10
jobs, ``--record``, after the slice's signoff-19 had ended) gives SIGNOFF
PASS with 29 checks: setup +8.5 ps (SS), hold +6.0 ps (FF), output hold at
TT +59.5 ps, in shift mode setup +4.72 ns at the outputs and +6.24 ns
inside, max slew 282.6 ps (SS, limit 320 ps), clock slew 47.7 ps, port
skew 42.0 ps at SS (limit 58.8 ps), IR drop 0.359%, 502.7 mW at TT on the
workload, crossings 5 of 5 in both modes, routing 6 of 6, LVS 7 of 7, DRC
2,278 s into the run, and mutants 29 of 30 and 19 of 20, with the two
survivors of signoff-14 (*Function runs*). The worst setup path, from
the sign-off's report at SS (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_spine.u_grant_split.s1_count[0]$_DFF_P_ (clk)
   Endpoint:   u_spine.u_grant_split.u_share.product_shares[93]$_DFF_P_/D
   0.5692 ^ u_spine.u_grant_split.s1_count[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   1.5988   data arrival time   (26 cells after the flop, fanout7507 with 24 loads)
   1.6479 ^ u_spine.u_grant_split.u_share.product_shares[93]$_DFF_P_/CLK
   1.6073   data required time
   0.0085   slack (MET)

The project's checks on this pair (``build/flat/final``, at 9b45416):
flat timing passes in both modes at both corners, and flat insertion
passes every item but the slice clock pins' window, an item added after
the chain's run, which six of the eight pins miss by up to 11.3 ps at SS
(open); both are recorded in *Rebudget from the closure layouts*
(Eleventh flat run). ``make vt-mix``: SLVT 16.988%
of the slice (7,448 of 43,843 cells) and 17.339% of the spine (5,956 of
34,350), against 25%. ``make scan-shift``: all 44 chains shifted, the
slice's 4 and the top's 40, 512 bits each. ``make signoff-floorplan``:
every item passes at both levels, slice utilization 54.2% of the core,
widest row channel of the top 2.15 um. ``make fourstate``: 4,001 checks
passed, none failed. The chain of these checks ended at 13:01 UTC with
none failed.

================== ============================= ============================
figure             signoff-16 of the top         signoff-17 of the top
                   (29c011b)                     (9b45416)
================== ============================= ============================
setup at SS        +6.6 ps                       +8.5 ps
hold at FF         +3.3 ps                       +6.0 ps
cell area          4,423.0 um2                   4,416.7 um2
wire length        290,884 um                    290,495 um
power at TT        502.7 mW                      502.7 mW
spine after slices 25.9 ps (flat, SS)            13.5 ps (flat, SS)
slice clock pins   259.4 to 269.9 ps (flat, SS)  269.1 to 281.3 ps (flat, SS)
``scan_en`` at the 3,265.4 ps against 2,500 ps   3,270.0 ps against 3,500 ps
slice pins
================== ============================= ============================

.. figure:: pictures/jarosite_cte_eco5_gds.png

   The top of the scan-enable and spine-aim run (route-21, eco-5 and its
   Vt swap eco-6), rendered from its GDS by ``scripts/gds_picture.py``:
   M4 yellow, M5 blue and M7 red over the n-wells, the slices in two
   mirrored columns around the spine.
