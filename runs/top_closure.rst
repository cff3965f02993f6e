Top closure on the 16,000 um2 slice
===================================

The top is rebuilt on the slice of the locked outline. With the row
channels of 2.16 um and the edge strips of 52f4b40 its outline is 354.50 x
427.68 um (151,617 um2), against the goal of 167,000 um2. The floorplan
check passes on it::

  check_floorplan: PASS outline: die 354.50 x 427.68 um, derived 354.50 x 427.68 um from a 152.93 x 104.22 um slice
  check_floorplan: PASS channels: widest row channel 2.15 um, farthest slice 2.00 um from the spine, 0 cells in the channels
  check_floorplan: PASS scan: 4 chains a slice, 40 chains at the pins, 32 of 32 slice chains registered at their pins

Its grid (an M8 and M9 mesh over the slice columns, with legal
via and clock trunk widths), its clock tree targets, the buffering of
``test_mode``, the timing of ``rst_n`` in shift mode and the spine's scan
registers at the scan pins came in with 52f4b40.

Clock tree trial on the slice's tree
------------------------------------

The slice's routed views do not exist yet on this outline, so the top's
clock tree was tried on timing views written from the slice's clock tree
database (5_cts.odb of 70a0e8b) with ``flow/abstract.tcl``, one session a
view, by a make file outside the repository. The top was then built with
``make top-cts THREADS=3`` on those views, at 3 threads. Views of a
placement without a tree (the CI views) are no use here: their clock pin
loads the top with every flop of the slice, and the same trial on them put
the slice pins at 2.5 ns.

The stage's own lines::

  cts_top: slow  slice  sinks    8  insertion min 252.6  max 252.9  mean 252.8  spread 0.3 ps
  cts_top: slow  spine  sinks 3247  insertion min 441.0  max 588.1  mean 498.5  spread 147.1 ps
  cts_top: slow  axi    sinks  102  insertion min 492.7  max 494.7  mean 493.9  spread 2.0 ps
  cts_top: slow  latest slice register 525.9 ps (pin 252.9 + slice 273.0), latest spine register 588.1 ps
  cts_top: slice pins outside 225 to 245 ps
  cts_top: spine mean 5.2 ps after the slices' mean register arrival, band 0 to 20 ps
  cts_top: setup_wns_ps   -79.1
  cts_top: hold_wns_ps    -92.7
  cts_top: hold_buffers   5049
  [ERROR RSZ-0060] Max buffer count reached.

The eight slice pins are balanced within 0.3 ps, but the trunk alone
brings them to 252.8 ps, 7.8 ps after the window's end, so the trunk's
root must move up or its repeaters shrink. The spine's registers spread
over 147.1 ps at the slow corner, against 20 ps around the slices' mean, so
the spine's own tree has to be built again before routing. Hold repair ran
out of buffers on the spread. Nothing of this trial is routed, and its
figures rest on views of an unrouted slice, so they are estimates.

Spine clock tree rebuilt
------------------------

The builder's one tree over the whole spine, a column 36 um wide and the
die's height, reached the spine's registers through 17 to 24 levels, and
gated and free branches came out up to 150 ps apart. The tree is now built
by ``flow/cts_top.tcl`` as follows:

* the 839 sinks on ``clk`` itself (registers and the 63 clock gates) are cut
  along the spine into eight clusters of equal count, each with a tap
  buffer at its centroid and a tree of its own from the builder, gated
  clocks listed;
* each tap is fed from a feed buffer beside a spine centre buffer on the
  trunk, so the spine and the slices share the root and the trunk;
* each tap is delayed until its latest leaf reaches the target (the slices'
  mean register arrival plus half the 20 ps band), then every earlier leaf
  is delayed to it, behind a clock buffer that drives the leaf's registers;
* the row tap buffers of the slice branch are gone, since the north and
  south branch buffers drive their four slice pins directly.

The trial ran on views written from the slice's clock tree database. The
views of the same database used before were timed with an ideal clock, so
the slice's outputs reached the spine 150 ps early at the fast corner and
hold repair at the top ran out of buffers. ``flow/abstract.tcl`` now times a
view of a clock tree database with its tree.

========================== ================= =================
figure at the clock tree   cts-3             cts-4
========================== ================= =================
spine spread, slow         147.1 ps          30.2 ps
spine spread, fast         97.8 ps           28.5 ps
spine mean after slices'   +5.2 ps           +8.3 ps
setup WNS                  -79.1 ps          +8.8 ps
hold WNS (margin 15 ps)    -92.7 ps          +13.2 ps
hold buffers               5,049 (limit)     1,754
========================== ================= =================

Cts-4 ran with 07f67ec's flow at 3 threads, on views of the slice's 5_cts.odb
of 70a0e8b, so its figures are estimates.

The slice pins came out at 284.5 to 291.6 ps slow on placement estimates,
after the window's end. The estimate times every clock wire at M5's
minimum width, while the trunk and branch wires are routed five times as
wide on M7, and on the same estimate the trunk segments take 70 to 100 ps
each. So the figure is pessimistic, and the window is judged on the
extracted route and in flat timing. The west pins are 6.5 ps later than
the east ones in the estimate, because the branch buffer was legalized
0.7 um east of the spine's axis.

Clock tree on the routed slice (cts-5)
--------------------------------------

``make top-finish`` with ce91f00's flow (placement before the tie cell
repair of f792457) rebuilt the top from synthesis on the
views of the routed slice (route-6), which carry the routed tree's
insertion (mean 231.6 ps, latest 283.1 ps at SS). The clock tree stage::

  cts_top: slow  slice  sinks    8  insertion min 275.2  max 281.6  mean 278.4  spread 6.4 ps
  cts_top: slow  spine  sinks 3247  insertion min 497.7  max 534.1  mean 518.7  spread 36.5 ps
  cts_top: slow  axi    sinks  102  insertion min 511.3  max 515.0  mean 513.3  spread 3.7 ps
  cts_top: slow  latest slice register 564.7 ps (pin 281.6 + slice 283.1), latest spine register 534.1 ps
  cts_top: spine mean 8.7 ps after the slices' mean register arrival, band 0 to 20 ps
  cts_top: setup_wns_ps   3.7
  cts_top: hold_wns_ps    12.4
  cts_top: hold_buffers   1847

The spine sits inside its band and the latest register of the block is
564.7 ps from the clock pin, within 595 ps, on these estimates. The slice
pins lie 30 to 37 ps after the window's end on the same estimates, whose
M5 minimum-width wire is about five times as resistive as the trunk's; the
window is judged on the routed top. The west pins are 6.2 ps later than
the east ones. Global routing ended with no congested cell, and detailed
routing was in its second iteration at 04:35 UTC (6,806 violations after
its first).

Route on the routed slice (route-7)
-----------------------------------

The same ``make top-finish`` routed the top on the cts-5 tree. Detailed
routing ended clean after seven iterations (6,806, 887, 600, 39, 10, 10, 0
violations), and the routing stage took 4,819 s at 8 threads, beside the
slice's sign-off and a CI run for most of it. The flow's own timing on its
extracted parasitics::

  route_top: 0 detailed routing violations
  route_top: setup_wns_ps   1.1
  route_top: hold_wns_ps    13.1
  route_top: overflow       0

.. image:: pictures/jarosite_cte_route7.png

The picture is of 6_final.odb: slices black, the spine's units in the
colours of the slice picture. The GDS was merged with the routed slice's
GDS.

Sign-off of route-7 (signoff-2)
-------------------------------

``signoff run signoff/jarosite_cte.toml -j 6`` on route-7 took 6,341 s, most
of it in DRC. Every check of the top's own layout passes except slew:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   OPEN  electrical   7 of 13 items passed
   FAIL  slack        30 of 37 items passed     (pending rows that no longer fail)
   FAIL  clocks       16 of 18 items passed     (the same)
   FAIL  lvs          7 of 8 items passed       (the same)
   FAIL  ir           2 of 3 items passed       (the same)
   PASS  gatesim      16 of 16 items passed
   FAIL  drc          3 of 6 items passed       (the same)
   FAIL  levels       0 of 1 items passed       (cte_slice fails)
   FAIL  record       12 of 19 items passed     (figures of the first pass)

========================== ============================= =============================
item                       signoff-1 (layout 34e6aa4)    signoff-2 (route-7)
========================== ============================= =============================
setup, worst of all modes  -10.6 ps (``scan_out[3]``)    +16.6 ps (uplink skid, SS)
hold, worst of all modes   -86.0 ps (shift, ``rst_n``)   +7.2 ps (FF)
IR drop VDD / VSS          3.50% / 4.81%                 0.358% / 0.358%
LVS n-wells without a tap  4,520 (east slices)           0
DRC rule markers           523 (M4.W.3, M6.W.2, M7.W.2)  0
clock slew at TT           70.6 ps at 6 pins             48.9 ps
worst slew                 1,266 ps (``test_mode``)      698.7 ps (tie net)
power, workload at TT                                    501.1 mW
========================== ============================= =============================

The remaining slew is one TIELOx1 that drives the output buffers of the
reserved ``upl_data`` bits and the low bits of ``s_axi_bresp`` and
``s_axi_rresp`` along the north edge (8 to 11 pins at 698.7 to 707.7 ps),
then 353 ps at ``_17365_/Y`` and 330 ps at ``scan_out[23]``'s register. The
tie fanout repair of f792457 gives each such load a tie cell of its own, but
the top's placement has not run with it yet. The pending rows that no longer
fail were removed (4716387), and the record check waits for a run of the
rebuilt top with ``--record``.

Clock routing of the slice branch
---------------------------------

The first flat run on these layouts (*Rebudget from the closure layouts*)
found the slice trunk routed on M3 and the north branch on M2 to M4. The
routing stage had given clocks the signal layers, and the trunk's
non-default rule is five times the minimum width on M4 to M7 but the
minimum on M2 and M3, so the router found M3 the cheapest. The fixes were
tried on a copy of the top on the route-6 slice views (build folder of its
own, 4 threads, no stage of record):

=============================== =========================== =================================
trial                           result                      what followed
=============================== =========================== =================================
clocks on M5 to M7 at global    ``GRT-0228`` (edge usage    M4 to M7
route, row taps                 65,245 against 3,300)
clocks on M4 to M7, row taps    pins 232.9 to 233.2 ps,     the tree's delays are set on
(tree of the placement's        21 ps of slew (was 248 to   global routes, since the
estimate)                       289 ps, up to 127 ps)       estimate put the pins at 269 ps
tree balanced on global routes  one delay cell driving the  delay cells go ahead of the root
                                trunk added 82 ps           instead
delay ahead of the root         pins 260.5 to 260.9 ps,     routing stage: one gcell at the
                                spine spread 37.5 ps, spine centre over by 72 tracks
                                12.0 ps after the slices'
                                mean, axi_clk spread 3.7 ps
feeds at minimum width          pins 260.7 to 261.1 ps,     routing stage to global route:
                                spine spread 38.4 ps, spine no overflow, setup +2.4 ps and
                                9.7 ps after the slices'    hold +15.0 ps after its repair
                                mean; setup -34.5 ps and    (46 hold buffers); stopped before
                                hold +10.9 ps on global     detailed routing
                                routes before repair
=============================== =========================== =================================

At the centre the two branch nets and the eight spine feeds, all five times
the minimum width, left on M5 and M7 and took 99 tracks of a gcell's 27. The
feeds now keep the minimum width, because their taps are delayed by 200 ps
or more in any case. With them, the trial's routing stage routed globally
with no overflow (M7 1.21% and M6 0.09% used) and met setup and hold after
its repair, so the clock structure is ready for the top's next assembly on
the re-closed slice. The trial's figures rest on the route-6 slice views,
not on the slice that the top will be built on.

Assembly on the re-closed slice (route-9)
-----------------------------------------

The top was built again from its floorplan on the views of the slice's
route-9 (``make top-finish``, scripts of cf6a707, 8 threads, 12:19 to 14:34
UTC beside the slice's sign-off and ECO). The clock tree stage, on global
routes:

.. code-block:: text

   cts_top: slow  slice  sinks    8  insertion min 268.1  max 268.4  mean 268.2  spread 0.3 ps
   cts_top: slow  spine  sinks 3247  insertion min 499.4  max 528.7  mean 511.9  spread 29.4 ps
   cts_top: slow  axi    sinks  102  insertion min 512.0  max 518.6  mean 515.7  spread 6.6 ps
   cts_top: slow  latest slice register 563.0 ps (pin 268.4 + slice 294.6), latest spine register 528.7 ps
   cts_top: spine mean 6.4 ps after the slices' mean register arrival, band 0 to 20 ps

Global routing had no overflow. After the routing stage's repair, setup was
+1.0 ps and hold +15.0 ps on global routes. Detailed routing (112 minutes
for the stage, beside the slice's ECO) stopped at its 64th iteration with
three Rect Only markers on M4 where the row clock net ``clknet_slice_row_1``
enters the clock pin of ``g_slice[2]``.

The stage's closing figures are those of global routing, because its
extraction annotates the slow corner alone. Read the same way as sign-off
(written to SPEF and read back for each corner), the route gave setup
+7.0 ps, hold -0.6 ps and one pin over the slew limit, the figures that
sign-off then gave.

Sign-off of this route (``signoff run signoff/jarosite_cte.toml -j 6
--record -D slice_views=build/cte_slice/views_route9``, from 14:35 UTC, on
a copy of the route-9 slice views) passed LVS with the mirrored slices, the
clock checks, IR drop, the power grid, equivalence, the bench and the
gate-level runs, and failed three checks:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _33414_/B 0.3412 ns (at most 0.32)
   fail hold/func/FF: -0.000641 ns (at least 0), dn_count[129]$_DFFE_PP_/QN to
        u_spine.u_uplink_merge.g_input[5].u_input.g_skid.skid_data[27]$_DFF_P_/SI; 2 of 7871 endpoints miss
   fail rules/Rect_Only/M4: 3 in .../routing/violations.txt: clknet_slice_row_1 at 157.336 266.988 um, ...

The tie net's 698.7 ps of signoff-2 is gone (each constant load has its own
tie cell), so the six pending rows of the top's slew at TT and FF no longer
match anything. The run was stopped in its DRC and mutant checks once the
ECO stage had been written, because the ECO replaces this layout.

The top's new ECO stage (9045a82, ecef3af) repairs slew and hold on the
extraction read back for each corner, destroys the wires of any net that
the router left with a violation so that it is routed again, and delays
``up_valid`` of ``g_slice[1]`` for the second flat run's one miss
(`Rebudget from the closure layouts <rebudget.rst>`_, Second flat run).
Its first run routed with the kit's default layers, because the session had
not set the stage's own, and its first iteration ended with 734,932
violations. It was stopped, and the stage now sets the routing stage's
layers and adjustments. Its third run (15:56 UTC) repaired as intended:

.. code-block:: text

   eco_top: extracted setup 7.0 ps, hold -0.6 ps, 1 pins over the slew limit, 1 nets with routing violations
   eco_top: 2 buffers behind g_slice[1].u_slice/up_valid
   eco_top: 16 cells new or resized
   eco_top: 29 nets rerouted

Its detailed route, though, read the same 486,636 violations at 70% of its
first iteration and 644,427 at 80% as the run without the layers, and was
stopped at 17:15 UTC. The router read 195,523 guides, against 241,753 in
the routing stage, so the incremental global route of the ECO session
left part of the block without guides; the cause is not yet found. The
stage is skipped by default (``TOP_ECO ?= skip``) until it routes, and the
top's misses of route-9 stay open.

.. figure:: pictures/jarosite_cte_route9_gds.png

   The top's route-9 rendered from its GDS by ``scripts/gds_picture.py``.

Cause of the ECO's divergent route
----------------------------------

A session that read route-9's routed database and counted the guides of
its nets found 195,388 guides on 28,680 nets; an empty incremental global
route (``global_route -start_incremental`` then ``-end_incremental`` with
the routing stage's layers) left the same 195,388. The routing stage had
run ``detailed_route -save_guide_updates``, which writes the detailed
router's own updates of the guides into the database in place of the
global router's. The ECO's incremental global route starts from the guides
in the database, so its detailed route read those updates (195,523 with
the ECO's own nets) rather than the 241,753 global routing guides, and
routed the block from them with some 644,000 violations. The slice's
routing stage never saved its guide updates, and its ECO routes.

The routing stage now keeps the global router's guides (711972f), and the
top's ECO runs by default again (``TOP_ECO ?= run``). The top is built
again on the ECO'd slice's views to show it (route-10, below).

Route-10 and route-11: the top on eco-3's views
-----------------------------------------------

The top was built again from its floorplan on a copy of the views that
eco-3's finished slice gave (``make top-finish
TOP_SLICE_VIEWS=build/cte_slice/views_eco3``, 711972f, 8 threads, from
18:57 UTC beside the slice's ECO runs). The clock tree stage gave the
slice pins 268.0 to 268.3 ps at the slow corner and the spine's mean
6.6 ps after the slices' mean register arrival. The routing stage (route-10)
read no global overflow, inserted 19 buffers for slew and 50 for hold, and
its detailed route ended with no violation. Read as sign-off reads it
(extraction written to SPEF and read back for each corner):

.. code-block:: text

   eco_top: extracted setup 2.3 ps, hold -7.1 ps, 1 pins over the slew limit, 0 nets with routing violations

The ECO stage, with the global router's guides in the database, read
241,930 guides and repaired as intended (7 buffers for slew on 4 nets and
68 hold buffers, 77 cells new or resized, 145 nets to route again), but
its detailed route reported ``checkConnectivity break`` on nets that it
had not touched in its first pass and then stopped with a segmentation
fault. The stage is skipped by default again.

The hold miss was 22.1 ps under the global routing figure (+15.0 ps), at
scan inputs and spine registers between clock clusters, and the pin over
the slew limit was again ``_33414_/B``, the load of ``init_done[7]``: an
output of ``g_slice[7]`` that crosses 137 um of the spine to one AND2, at
178.9 ps of slew at the slice's pin and 325.3 ps at the load. The routing
stage now repairs hold to 30 ps and slew to 25% below the limit on global
routes (ba5d16f). Route-11 (the routing stage again on the same clock
tree, 99 minutes) inserted 64 buffers for slew on 32 nets and 3,108 hold
buffers, ended at setup +0.7 ps and hold +29.6 ps on global routes, and
its detailed route again ended with no violation. Its extraction, read in
a session of its own the same way:

.. code-block:: text

   hold (FF, clk): worst u_spine.u_hub.request_addr[14]$_DFF_P_/D +12.9 ps
   max slew (SS): _33414_/B 326.7 ps against 320 (one pin)

Hold now meets, 16.7 ps under its global routing figure. The slew on
``init_done[7]`` stays: repair left that net at the 25% margin as at 15%,
so the net is not read as the extraction reads it, and its fix is a buffer
beside the slice's output pin or a stronger driver inside the slice.

Sign-off of route-11 (signoff-4, ``signoff run signoff/jarosite_cte.toml -j 6
--record -D slice_views=build/cte_slice/views_eco3``, 23:01 to 00:48 UTC)
ended:

.. code-block:: text

   SIGNOFF FAIL jarosite_cte (not signed off): 25 passed; failed: routing, slack; open: electrical, levels

DRC, LVS, IR drop, clocks, mutants, the bench and the gate-level runs
passed. ``routing`` and ``slack`` failed only on the pending rows of
route-9's Rect Only markers and hold miss, which nothing matched any more
(removed since). ``electrical`` is open on the one pin over the slew limit
and ``levels`` on the slice GDS that the top merged (eco-3's, not eco-6's).

Route-12: buffers beside the far slice outputs
----------------------------------------------

The placement stage now gives every slice output whose loads lie over
60 um away a buffer of the top's own beside the slice pin (f3549bb), and
the routing stage runs at 12 threads (c9504e1). The top was built from an
empty build folder by ``make signoff SIGNOFF_JOBS=10`` at 3b04eaa on
2026-12-24, on the views of the slice's eco-7 (the same as eco-6's), with
the slice's sign-off beside it. Stage times and lines:

.. code-block:: text

   floorplan 18 s, grid 62 s, placement 209 s, clock tree 170 s, routing 2,323 s, finishing 43 s
   place_top: buffered g_slice\[7\].u_slice/init_done, loads up to 139.7 um away
   place_top: 51 slice outputs buffered beside their pins
   cts_top: slow  slice  sinks    8  insertion min 268.0  max 268.3  mean 268.1  spread 0.3 ps
   cts_top: spine mean 6.6 ps after the slices' mean register arrival, band 0 to 20 ps
   route_top: setup_wns_ps   2.5
   route_top: hold_wns_ps    29.4
   route_top: drc            3

The buffered outputs are the scan outputs of every slice (their loads are
the scan registers at the south pins), ``init_done`` of the south slices
and part of ``cfg_rsp_rdata`` of slices 4 and 5. Repair on global routes
added 58 buffers for slew on 32 nets and 3,105 hold buffers. The detailed
route ended its 64 passes with three Rect Only markers on M4, where the row
clock net ``clknet_slice_row_1`` meets the clock pin of ``g_slice[2]``, as
in route-9: the row nets carry the trunk's non-default rule, 0.12 um wide
on M4, and the slice's clock pin is an M4 shape 0.024 um tall.

Sign-off of route-12 (signoff-5, ``signoff run signoff/jarosite_cte.toml
-j 10 --record``, from 04:54 UTC, 2,827 s from the start of ``make
signoff``):

.. code-block:: text

   fail rules/Rect_Only/M4: 3 in .../routing/violations.txt: clknet_slice_row_1 at 157.336 266.988 um, ...
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed, 2359 s
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL jarosite_cte (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

============================== ===================== =====================
figure                         route-11 (signoff-4)  route-12 (signoff-5)
============================== ===================== =====================
setup, worst of all modes      +6.4 ps               +0.1 ps
hold, worst of all modes       +3.2 ps               +4.4 ps
pins over the slew limit       1 (326.7 ps)          0
routing markers                0                     3 (Rect Only, M4)
levels                         open (eco-3 GDS)      pass (eco-7 GDS)
power, workload at TT          501.4 mW              501.4 mW
wire length                    261,715 um            261,910 um
============================== ===================== =====================

The buffers took the slew miss away, and the levels check passes with the
slice's GDS of the same run, which the slice's own sign-off of the same
run passed (signoff-7). The one failure is the three markers. Setup is met
by 0.14 ps at the slow corner, on the spine's grant splitter
(``u_grant_split.s1_count[4]`` to ``u_share.product_shares[191]``), so a
later route of the top can move it either way.

Reroute of the marked net, first trials
---------------------------------------

``flow/reroute_top.tcl`` destroys the wires of the nets that the routing
stage's report names and runs the detailed router again on the routed
database, whose other wires it keeps. It was tried outside make on a copy
of route-12 (6 threads, beside the sign-off runs). The first trial ended in
the router's second pass:

.. code-block:: text

   reroute_top: round 1 routes clknet_slice_row_1 again
   [INFO DRT-0199]   Number of violations = 279.
   [INFO DRT-0199]   Number of violations = 259.
   [ERROR DRT-1231] Pin u_spine.g_port\[1\].g_outer.u_up.out_data\[7\]$_DFF_P_/SI does not have access point

The script now reads the router's log of each round, destroys the wires of
the net on such a pin as well, and starts a new round (four at most). Its
second trial did so (``net7371``) and its next round began with 538
violations; it had not ended when this was written. Rerouting one net
makes the router's first passes report a few hundred violations over the
block, so each round costs most of a detailed route. The stage is
``TOP_ECO=reroute``, not the default.

The second trial was stopped with the session that ran it, and the stage
was not tried again: route-13 below took the markers away at their cause.

Route-13: slice budgets in the repair, minimum M4 width at the slice pins
-------------------------------------------------------------------------

Two changes of 05c3f1e, each at a cause that route-12 showed:

- The row clock nets (tap to the two slice clock pins of a row) take a rule
  of their own, ``clock_row``, with M4 at its minimum width of 0.024 um and
  the trunk's widths above, so that no 0.12 um M4 wire meets the slice's
  M4 clock pin (``TOP_ROW_WIDTH``).
- The clock tree, routing and ECO stages time every slice port bit of the
  eight instances against its revised budget as well as against the view
  (``flow/budgets_top.tcl``, derived in *Jarosite-CTE plan*, Revised slice
  budgets), because rebudget-4's two port misses were invisible to a
  repair that timed the slices by their views alone.

``make top-finish`` at 05c3f1e on 2026-12-24 kept synthesis, floorplan,
grid and placement of route-12 (their inputs did not change) and built the
rest from 06:52 to 07:33 UTC on the views of the slice's eco-7:

.. code-block:: text

   clock tree 190 s, routing 2,227 s (12 threads, peak 17.7 GB), finishing 36 s
   budgets_top: 433 of 436 port bits have budgets, in 8 slices; 26560 arcs take their budget, 0 keep the view's stricter value
   budgets_top: mean insertion 237.7 ps (slow) and 149.1 ps (fast), setup margin 5 ps
   cts_top: slow  slice  sinks    8  insertion min 268.9  max 269.3  mean 269.1  spread 0.5 ps
   cts_top: spine mean 7.5 ps after the slices' mean register arrival, band 0 to 20 ps
   cts_top: hold_buffers   2032
   route_top: 0 congested global routing cells
   route_top: setup_wns_ps   -1.3
   route_top: hold_wns_ps    29.0
   route_top: drc            0

The three ports without a budget are ``clk``, ``scan_en`` and
``test_mode``. Repair on global routes added 58 buffers for slew on 32
nets, as in route-12, and 4,856 hold buffers, against 3,105: the routing
stage repairs hold to 30 ps above each check, and that now includes the
budgets' minimums, such as the link inputs' -47 ps that the flat figures
met by 27 ps. The detailed route ended with no violation. The route stage's
figures now include the budget checks: its worst 20 setup paths all run
from a ``cr_data`` block input to a slice (-1.3 to -0.4 ps), which is
within the budget's 5 ps setup margin, so such a port's flat figure lies
up to 3.7 ps inside its budget by the flow's own estimate.

Sign-off of route-13 (signoff-6, in the release candidate run at bc0ba3c,
*Full sign-off runs*):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 521 s
   PASS  slack        30 of 30 items passed, 75 s
   PASS  drc          3 of 3 items passed, 1781 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS jarosite_cte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ===================== =====================
figure                         route-12 (signoff-5)  route-13 (signoff-6)
============================== ===================== =====================
setup, worst of all modes      +0.1 ps               +11.3 ps
hold, worst of all modes       +4.4 ps               +11.9 ps
pins over the slew limit       0 (263.5 ps)          0 (260.3 ps)
clock slew at TT               42.8 ps               39.2 ps
routing markers                3 (Rect Only, M4)     0
static IR drop                 0.358%                0.359% (estimate)
power, workload at TT          501.4 mW              501.5 mW
wire length                    261,910 um            262,795 um
============================== ===================== =====================

The worst setup path is again the spine's grant splitter
(``u_grant_split.s1_count[23]`` to ``u_share.product_shares[189]``), and
the worst hold path runs from ``upl_ready[0]`` into the uplink merge, at
the fast corner. The budgets in the repair cost no sign-off slack. The
flat run of the same databases (rebudget-5) meets both of route-12's
port misses and misses the link outputs' shift-mode maximum in the north
slices (*Rebudget from the closure layouts*, Fifth flat run), which
route-14 addresses.

.. figure:: pictures/jarosite_cte_route13_gds.png

   The top's route-13 rendered from its GDS by ``scripts/gds_picture.py``.

Route-14: the link lanes' shift-mode maximums in the repair
-----------------------------------------------------------

``flow/budgets_top.tcl`` now also times, on every slice port whose top
path ends at a block port, the slice's shift-mode maximum less the
difference of the block's own port budgets between the modes (af665b6):

.. code-block:: text

   budgets_top: 270 port bits of each slice reach a block port, whose shift-mode maximum counts 2030 ps less
   budgets_top: maximum budgets of those ports as timed here: bnd_data 502 bnd_valid 502 cr_data 572 cr_ready 502 cr_valid 572

``make top-finish`` at af665b6 kept the stages up to placement and built
the rest from 08:58 to 09:37 UTC:

.. code-block:: text

   clock tree 205 s, routing 2,102 s (12 threads, peak 17.6 GB), finishing 41 s
   cts_top: slow  slice  sinks    8  insertion min 268.9  max 269.3  mean 269.1  spread 0.5 ps
   cts_top: spine mean 7.5 ps after the slices' mean register arrival, band 0 to 20 ps
   route_top: setup_wns_ps   -1.3
   route_top: hold_wns_ps    19.8
   route_top: drc            0

The clock tree stage is route-13's to the buffer (2,032 hold buffers),
since the link outputs' paths had room at that stage either way. The
routing stage's hold repair put 3,241 buffers in, against route-13's
4,856, and none ahead of a link output: in the final database, the path
from each of the 1,616 link output pins of the eight slices to its block
port is the port buffer alone, as in route-12. The worst setup paths are again ``cr_data`` block
inputs to the slices against their budget less its 5 ps margin (-1.3 to
-0.8 ps), and the detailed route ended with no violation.

Sign-off of route-14 (signoff-7, in the release 1.0 run at 4213929,
*Full sign-off runs*):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS jarosite_cte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ===================== =====================
figure                         route-13 (signoff-6)  route-14 (signoff-7)
============================== ===================== =====================
setup, worst of all modes      +11.3 ps              +12.6 ps
hold, worst of all modes       +11.9 ps              +14.6 ps
pins over the slew limit       0 (260.3 ps)          0 (283.2 ps)
clock slew at TT               39.2 ps               39.7 ps
routing markers                0                     0
static IR drop                 0.359%                0.359% (estimate)
power, workload at TT          501.5 mW              501.5 mW
wire length                    262,795 um            263,188 um
============================== ===================== =====================

The worst setup path runs from the grant splitter's
``u_share.product_target[0]`` to the ``dn_count[131]`` register, and the
worst hold path again from ``upl_ready[0]`` into the uplink merge. The flat
run of the same databases (rebudget-6) meets every slice port budget.

.. figure:: pictures/jarosite_cte_route14_gds.png

   The top's route-14 rendered from its GDS by ``scripts/gds_picture.py``.
