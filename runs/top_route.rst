Top clock tree, routing and GDS
===============================

Run: ``make top-finish TOP_ROUTE_END_ITER=1 TOP_HOLD_BUFFER_PCT=5`` at 4
threads, started at 21:58 UTC. Synthesis, floorplan, grid and placement
were kept by their stamps, from the placement run of 19:30 UTC on the same
flow. The slice is still the macro of the placement record's views
(``make slice-abstract`` on the placed slice), because the routed slice's
views were not ready when the run had to start. Its Liberty was written before the
slice had a clock tree, and gives the slice clock pin 1,874 fF, the clock
pins of every slice register lumped onto the port. The clock tree and every
slack below that crosses a slice pin are therefore not meaningful, and the
run serves to take the flow through every stage. The routed passes were cut
to one and hold repair to 5% of the cells to fit the time.

.. image:: pictures/top_route.png

The picture is of the global-route checkpoint (``5_route_global.odb``),
with the colours of the placement picture. The eight slices are black, and
the clock, hold and scan buffers are too small to show at this scale.

Scan
----

The spine's 3,285 scan flops are stitched after global placement, one set
of chains for each clock (``build/jarosite_cte/reports/scan_chains_top.txt``)::

  chain 32: clk, scan_in[32] to scan_out[32], 530 flops
  chain 33: clk, scan_in[33] to scan_out[33], 531 flops
  ...
  chain 37: clk, scan_in[37] to scan_out[37], 531 flops
  chain 38: axi_clk, scan_in[38] to scan_out[38], 51 flops
  chain 39: axi_clk, scan_in[39] to scan_out[39], 51 flops

Each clock's flops are cut by x into stripes of equal count. A chain walks
north along the west half of its stripe and back south along the east half,
so it starts and ends at its pins on the south edge. The last flop replaces
the RTL's tie on the chain's ``scan_out``, and a reset synchronizer's first
stage is never last in a chain.

Scan enable is left free in the flow. With it free, global placement
stopped with RSZ-2008 while buffering its 3,356 loads, so it is held at 0
through global placement and freed before repair. Slew repair then left it
unbuffered (a slew of 1.4 us at the slow corner), and a fanout limit of 24
in the flow made repair build its tree. Its setup is not timed in the flow,
because it belongs to shift mode.

Clock tree
----------

The slice clock pins are taken off ``clk`` before
``clock_tree_synthesis``, which then builds the trees of the spine's ``clk``
registers and clock gates and of the ``axi_clk`` registers from
``BUFx12f_ASAP7_75t_L``, with clock wires estimated on M5. The slices get a
branch of their own. A root buffer below the clock pin drives a trunk down
the spine's axis to the centre between rows 1 and 2, and a symmetric H-tree
reaches one tap a row, level with the row's slice clock pins, which drives
the west and east slice. Its nets carry a rule of double width and
spacing. Delay cells (``BUFx2_ASAP7_75t_L``) are added at the root of each
group until its mean arrival at the slow corner reaches its target. For the
slice pins the target is the middle of the 225 to 245 ps window. For both
spine clocks it is the middle of the 20 ps band above the slices' mean
register arrival, which is the slice pins' mean (held to the window) plus
the slice's mean insertion from its clock tree report, 225.6 ps.

Insertion is the midpoint of early and late arrival from the clock's edge
at the constraints' pin driver (``build/jarosite_cte/reports/cts_insertion.txt``).
The trial column is a session of the same script on the same placement with
a copy of the slice views under ``build/`` in which only the clock pin's
capacitance was set to 4 fF, and with the trunk in three segments.

============== ======= ========================== ==========================
group          corner  this run (ps)              trial, 4 fF pin (ps)
============== ======= ========================== ==========================
slice pins     slow    2,084.1 to 2,121.5         245.6 to 245.9
spine ``clk``  slow    449.7 to 522.8, mean 480.6 449.7 to 522.8, mean 480.6
``axi_clk``    slow    492.1 to 494.5             509.5 to 511.9
slice pins     fast    1,261.9 to 1,306.6         147.0 to 147.3
spine ``clk``  fast    273.7 to 322.8, mean 294.3 273.8 to 322.8, mean 294.3
``axi_clk``    fast    269.5 to 271.2             279.2 to 280.8
============== ======= ========================== ==========================

In the trial the slice pins came out 6 ps after the window's edge once
repair and legalization had moved the branch, and the latest slice register
was 504.8 ps (245.9 plus the slice's 258.9). The spine's spread of 73 ps
is well over the plan's 20 ps band. The builder drives the registers behind
each clock gate straight from its ``ICGx1`` cell (up to 96 loads), and in a
first trial on the previous placement those registers spread from 360 to
500 ps while the ungated ones spread from 380 to 440 ps.

Result
------

The stage reached is global routing. Detailed routing ran its first pass
and was terminated from outside (``Terminated`` in the log, no error from
the router) a few minutes into its second pass, at 14.6 GB. The routing stage of
the 4 fF trial was terminated the same way at 14.0 GB, 80% into the
router's first pass. A second trial, detailed routing alone from that
trial's global-route checkpoint, was stopped by hand at 80% of its first
pass after 33 minutes, to free the threads for this run. No ``6_route.odb``,
``6_final.odb`` or GDS was written, so finishing and the sign-off timing
run were not reached. Slack is at the slow corner for setup and over both
corners for hold (``report_worst_slack``).

=========================== ============== ==================== ==================
figure                      placement      clock tree           global route
=========================== ============== ==================== ==================
setup WNS                   +4.2 ps        -1,567.9 ps          -1,761.5 ps
setup TNS                   0.0 ps         -2,710,143.5 ps      not reported
hold WNS                    not repaired   -1,076.7 ps (fast)   -1,976.1 ps
cells (without taps)        not counted    25,748               not reported
hold buffers                                1,778 (5% limit)    1,868 (5% limit)
overflow                                                        0
detailed routing violations                                     6,953 after pass 1
=========================== ============== ==================== ==================

Global routing used 7.8% of M2, 16.1% of M3 and 9.7% of M5, with no
overflow anywhere, including the cut between rows 0 and 1. The 4 fF trial
reached -72.7 ps of setup and -107.6 ps of hold after its tree (with hold
repair limited to 4%) and had no overflow either.

Worst paths
-----------

Every worst path of this run crosses a slice clock pin, which the view
places 2.1 ns late, from a slice's ``scan_out`` pin to the block's
``scan_out`` pin on the south edge (``build/jarosite_cte/reports/cts_setup_paths.txt``)::

  Startpoint: g_slice[0].u_slice (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[3] (output port clocked by clk)
                              -1567.9   slack (VIOLATED)

In the 4 fF trial the worst setup path is the other direction of the same
route, from the south ``scan_in`` pins to the north row's slices, which the
placement record expected::

  Startpoint: scan_in[3] (input port clocked by clk)
  Endpoint: g_slice[0].u_slice (rising edge-triggered flip-flop clocked by clk)
                               -72.7   slack (VIOLATED)

Its worst hold path after the capped repair runs from slice 6 into the
spine's ``cfg_rsp`` station (``u_spine.g_port[6].g_outer.u_cfg_rsp``) at
-107.6 ps at the fast corner. The placement views were written before the slice
had a clock tree, so the slice outputs change earlier there than the routed
slice's will.

Clock tree on the routed slice's views
--------------------------------------

``make top-finish`` was started again at 23:20 UTC at 8 threads, as soon
as the routed slice's views were in ``build/cte_slice/views`` (Liberty clock
pin 15.5 fF), without the two overrides. Floorplan, grid and placement were
run again, because the views changed. Placement gave the spine +5.2 ps of
setup with its chains stitched. The clock tree then came out as the plan
asks, except for the spine's spread
(``build/jarosite_cte/reports/cts_insertion.txt``)::

  slow  slice  sinks    8  insertion min 248.1  max 248.6  mean 248.4  spread 0.5 ps
  slow  spine  sinks 3183  insertion min 430.7  max 510.2  mean 472.9  spread 79.6 ps
  slow  axi    sinks  102  insertion min 489.5  max 494.2  mean 492.0  spread 4.7 ps
  slow  latest slice register 507.5 ps (pin 248.6 + slice 258.9), latest spine register 510.2 ps

================================ ===================== ===================
clock point (slow corner)        plan                  this run
================================ ===================== ===================
slice clock pins                 225 to 245 ps         248.1 to 248.6 ps
spine ``clk`` registers          474.0 to 494.0 ps     430.7 to 510.2 ps,
                                                       mean 472.9
``axi_clk`` registers            as the spine          489.5 to 494.2 ps
latest register                  at most 595 ps        510.2 ps
================================ ===================== ===================

The spine's band is taken from the slice pins' mean (248.4 ps) and the
slice's own mean insertion (225.6 ps at the slow corner, from the slice's
clock tree report). After the tree, setup and hold repair left +3.6 ps of
setup and +4.5 ps of hold with 861 hold buffers and 24,840 cells
(``cts_summary.txt``). Global routing then left no congested cell.
Timed on the global routes, setup stood at -50.2 ps and hold at -33.5 ps,
and repair took them to +3.0 ps and +6.0 ps with 573 hold buffers
(``build/jarosite_cte/logs/6_route.log``).

Detailed routing, GDS and sign-off
----------------------------------

``make top-finish`` was run again from the clock tree at 00:55 UTC on
2026-12-22 (commit 34e6aa4, 8 threads, with nothing else large in memory)
and kept every stage up to ``5_cts.odb`` by its stamps. Global routing and
its repair repeated the figures above. Detailed routing took 37 passes and
98 minutes, with a peak of 17.0 GB::

  violations after each pass: 6177 823 534 46 12 12 8 (8 passes) 4 4 3 (19 passes) 0
  route_top: 0 detailed routing violations
  route_top: setup_wns_ps   3.0
  route_top: hold_wns_ps    6.0

Finishing placed 684,856 filler cells and merged the routed slice's GDS
into ``6_final.gds`` (68 s). The picture is of ``6_final.odb``; fillers
are not drawn.

.. image:: pictures/top_final.png

``signoff run signoff/jarosite_cte.toml -j 8 --record`` ran on that layout
from 02:53 to 04:29 UTC and ended in SIGNOFF FAIL, with 18 checks passed
and 11 failed. ``drc`` took 5,730 s of it, on 365 of the die's 1,824
windows. Its figures went to ``runs/signoff.csv`` (491.83 mW of power, the
eight slices at 60.83 mW each).

=========== ======= ==========================================================================
check       verdict what it found
=========== ======= ==========================================================================
lock        pass    the locked limits
design      pass    14 of 14 items
size        pass    2 of 2
grid        pass    7 of 7
placement   pass    4 of 4
parasitics  pass    3 of 3
corners     pass    11 of 11
routing     pass    6 of 6
macros      pass    7 of 7
sdc         pass    21 of 21; ``exceptions`` 3 of 3, ``constrained`` 19 of 19
bench       pass    12 of 12 runs
gatesim     pass    16 of 16 (both netlists, three random starts and all ones)
coverage    pass    lines and branches
mutants     pass    both draws; two survivors listed in its notes
power       pass    4 of 4; each slice counts with its own run's 60.83 mW
structure   fail    8 constant outputs and 4 unread inputs not under ``[[allow]]``
equiv       fail    every spine register: scan enable was not held (no ``[[inserted]]``)
rtl         fail    as ``equiv``, and 7 slices' ``rst_n`` inputs
crossings   fail    the shift-mode ``other`` entry for ``rst_n`` matched nothing
electrical  fail    18 pins over 320 ps at SS, worst 1,266 ps: ``test_mode`` is unbuffered
slack       fail    output setup -10.6 ps (``scan_out[3]`` from slice 0); hold -5.1 ps (SS),
                    -7.2 ps (FF) on scan inputs; in shift mode -86.0 ps from ``rst_n``
                    to the core reset synchronizer
clocks      fail    slew 70.6 ps against 60 ps at 6 of 3,285 spine clock pins (TT)
lvs         fail    ``wells``: 4,520 n-wells reach no tap, the first five at x = 284.626 um
                    inside the east slices (the slice alone passes ``wells``)
ir          fail    3.50% on VDD (24.5 mV) and 4.81% on VSS (33.7 mV) against 1.5%,
                    worst inside the south row's slices 6 and 7
drc         fail    3 of 6 items: M4.W.3 (8 markers on the clock trunk's double-width
                    M4), M6.W.2 (204) and M7.W.2 (311), wide M6 and M7 shapes of the
                    top's grid; 108,988 markers in 21 rules that stock blocks break
                    too are not judged
levels      fail    the slice's own report said FAIL (its stale gatesim row); OPEN in
                    ``--only levels`` after the slice's third run (05:06 UTC)
goals       pass    3 of 3
=========== ======= ==========================================================================

The first four failures were of the configuration, which had not been
run on a routed top before. ``signoff/jarosite_cte.toml`` now holds the
scan entry, lists the reserved bits and the AXI4-Lite response bits with
their reasons, and drops a crossing entry for shift mode, which sign-off
does not search. ``signoff run --only structure,equiv,rtl,crossings`` on
the same layout then passed all four (03:13 UTC, ``--out
build/signoff/jarosite_cte.fix``). The rest are misses of the layout.

Worst paths
-----------

From sign-off's ``timing/func/SS/setup.rpt`` (times in ns), the only
output setup miss runs from slice 0's scan output, in the north-west
corner, to the block's ``scan_out[3]`` on the south edge, about 400 um,
through two placement buffers and a long-wire buffer::

  Endpoint: scan_out[3] (output port clocked by clk)
                      0.0532    0.0091    0.3055 ^ g_slice[0].u_slice/clk (cte_slice)
   1   22.1040    0.1528    0.4701    0.7756 ^ g_slice[0].u_slice/scan_out[3] (cte_slice)
   1   18.6910    0.0904    0.1137    0.8893 ^ place4323/Y (BUFx3_ASAP7_75t_L)
   1   21.2992    0.1033    0.1129    1.0022 ^ place4322/Y (BUFx3_ASAP7_75t_L)
   1   13.1313    0.0228    0.1092    1.1115 ^ wire2132/Y (BUFx16f_ASAP7_75t_R)
   1    8.1573    0.0544    0.0757    1.1871 ^ output6697/Y (BUFx2_ASAP7_75t_L)
                      0.0544    0.0008    1.1879 ^ scan_out[3] (out)

The slice's own clock-to-output on that port is 470 ps of the 1,176.5 ps
cycle.

The shift-mode hold miss is the core reset synchronizer's first stage,
whose ``D`` the reset pin drives with no hold buffer, because the flow
times ``rst_n`` as asynchronous and leaves its hold out.

Open, in the order of the next work
-----------------------------------

* Power: the top's grid drops 3.5% and 4.8% against 1.5%, worst in the
  south slices, fed from 17 pin shapes a rail on M9. More supply pins and
  straps, and the slice's own grid (1.35% alone), come first, since they
  change the floorplan.
* ``test_mode`` is held by case analysis in the flow, so repair never
  buffered it: buffer it as ``scan_en`` is.
* The slice scan paths of the north rows miss their budgets by up to
  412 ps in the flat table; a spine register on each slice chain near the
  south pins is the fix.
* The spine's clock spread and the slice's own spread (75.7 ps in the
  flat session against 60), and clock slew at six spine pins.
* The east slices' n-wells at x = 284.626 um, which the slice alone does
  not show, need a diagnosis.
* The top's grid: M6 and M7 shapes wider than 640 nm, and the clock
  trunk's double-width rule on M4, which the deck's even-multiple rule
  forbids.
* The overflow check of the routing stage (``make top-route-case``) has
  still not been seen to fail. Its recipe, run by hand on this clock tree
  from 02:26 UTC, was still in global routing's congestion passes (286 of
  them, in rounds of 100) at 05:05 and was stopped. The case now sets
  ``TOP_ROUTE_CONGESTION_ITER`` to 5, which ``flow/route_top.tcl`` passes
  to ``global_route``; run again from 05:08, it was still going at 05:39
  (71 passes) and was stopped too. After each round the router drops the
  non-default rule of a few more of the 519 clock nets (123 by then) and
  starts another, so the case should also take those rules off before
  routing.
