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
(``build/jarosite_cte/logs/6_route.log``). Detailed routing left 6,177
violations after its first pass and was still running when this record was
written, so this run has no routed database, GDS or sign-off run yet.

Open
----

* The run must be repeated with the routed slice's views, without the two
  overrides, once they are written. That redoes the top from the
  floorplan. No figure here that crosses a slice pin will stand.
* Detailed routing needs more memory than this session allowed at 4
  threads. Fewer threads for the router, or a larger allowance, is the first
  thing to try, and a routed database, the GDS merge with the slice's GDS
  and the sign-off timing run follow from it.
* The slice scan ports run about 400 um between the north row and the south
  pins and miss the 470 ps port budget in the trial. A spine register on
  each slice chain near the south edge is the fix the placement record
  named.
* The spine registers spread over 73 ps against the plan's 20 ps band.
  Sizing up the clock gates, or a buffer level below each gate, is the next
  step.
* The AXI4-Lite slave was placed at the north pins, not at the centre, so
  its tree is 80 ps deep and needed 21 delay cells to reach the spine's
  band.
* The trunk and H-tree are not held to M7 and M5. The router chose their
  layers, under the double width and spacing rule.
* The overflow check of the routing stage has not yet been seen to fail.
  ``make top-route-case``, whose settings in ``tests/cases/top_route``
  leave 3% of every layer, was run on this clock tree, and after 17 minutes
  global routing was still in its congestion passes, the second round after
  it had dropped the non-default rules. The check also depends on the
  congestion report's ``violation type`` lines, which no run has shown
  yet.
