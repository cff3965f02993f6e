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
GDS. Sign-off, flat timing and the clock insertion check have not yet run
on this layout, so its IR drop, DRC, LVS, the slice pins' window and the
block's skew are not known.
