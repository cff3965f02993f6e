Jarosite-CTE integration guide
==============================

Jarosite-CTE (``jarosite_cte``) is delivered as one merged layout of the
block, in which a hardened slice (``cte_slice``) is placed eight times in
mirrored pairs around a spine that is implemented flat. The slice is also
delivered on its own, ready to be placed unmirrored or mirrored. The block
runs at 850 MHz in ASAP7. *Jarosite-CTE interface* gives what you see at
the ports and registers, and this guide gives what you need to place,
clock, power and test the block.

This guide describes release 1.1, commit 5b2fab9. Both levels give SIGNOFF
PASS, every slice port meets its budget in all eight placements, and every
clock target of the plan is met. Unless a figure names another run, the
figures below come from the release 1.1 run, ``make signoff`` at 5b2fab9
(run record *Full sign-off runs*, Release 1.1 run): the slice's eco-11
(signoff-14), the top routed on its views with its ECO (route-17, eco-1,
signoff-11), and flat timing of both levels on that pair (rebudget-9, run
record *Rebudget from the closure layouts*, Eighth and ninth flat runs).
Release 1.0 (4213929) is the previous release.

The register files have a typical-only timing view, which carries a 10%
derate at every corner, and their power is the one that the specification
assumes (1.5 and 2.0 mW a macro). Figures on paths through them, power and
IR drop figures, and the top's own figures, which read the slice through
its abstract and timing views, are estimates and are marked so. Flat
timing reads both layouts.

Outline and pins
----------------

The block measures 354.50 x 427.68 um (151,610 um2), and each slice
152.928 x 104.220 um.

The spine is a vertical column in the middle of the die. Four rows of
slices sit on each side of it, and slice ``s`` is in row ``s/2``, counted
from the north, on the west side for even ``s``. The link lanes of each
slice leave the die on the edge beside that slice, so the pins of one
slice's lanes lie within the height of its row.

========= =============================================================== ===== =============
edge      ports                                                           pins  layer
========= =============================================================== ===== =============
north     ``upl_*``, ``grant_*``, ``s_axi_*``, ``clk``, ``axi_clk``,       244   M5 and M7
          ``rst_n``, ``axi_aresetn``
west      link lanes of slices 0, 2, 4 and 6                              1,072 M4
east      link lanes of slices 1, 3, 5 and 7                              1,072 M4
south     ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``            82    M5 and M7
========= =============================================================== ===== =============

The north and south pins lie within the width of the spine. ``clk`` is on
M5 at the middle of the spine's width on the north edge. The link lanes of
slice ``s`` are ``cr_valid`` and ``cr_ready`` bits ``2s`` and ``2s+1``,
``cr_data`` bits ``64s`` to ``64s+63``, ``bnd_valid`` bits ``8s`` to
``8s+7`` and ``bnd_data`` bits ``192s`` to ``192s+191``. The pins are at
least two routing tracks apart. Take the exact shapes from the block's
abstract LEF.

Clocks
------

=========== ========= ======================================================
clock       period    source
=========== ========= ======================================================
``clk``     1176.5 ps core clock, 850 MHz
``axi_clk`` 2353 ps   ``clk`` divided by two outside the block, with its
                      rising edges aligned with those of ``clk`` at the pins
=========== ========= ======================================================

You must make ``axi_clk`` by dividing ``clk`` by two, and you must align
the rising edges of the two clocks at the block's pins. The paths between
the configuration hub on ``clk`` and the AXI4-Lite slave on ``axi_clk`` are
timed as synchronous within one ``clk`` period, so any offset between the
two pins adds to their skew. In scan shift mode both clocks run at 10 ns
and can come from one source.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The block's own tree takes ``clk`` from its pin to the eight slice clock
pins and the spine's registers, and ``axi_clk`` to the AXI4-Lite slave. The
block is built to these limits, counted from the edge at the block's clock
pin at the slow corner.

==================================== =========== ================================
clock point                          limit (ps)  rebudget-9, slow corner (ps)
==================================== =========== ================================
slice clock pins                     250 to 270  3.0 apart; 262.1 to 262.4 in
                                                 the top's tree (estimate)
latest ``clk`` register              595         541.3
latest ``axi_clk`` register          700         503.8
skew over every ``clk`` register     100         70.4 (46,423 pins)
spine mean after the slices' mean    0 to 20     19.2
==================================== =========== ================================

The figures come from ``make flat-insertion`` on the slice's eco-11 inside
the top's eco-1 (rebudget-9). At the fast corner the same run gave
46.4 ps of skew. Balance your own tree to the block's ``clk`` pin, and
count the insertion above into the latency of every path between your
registers and the block's.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own
registers, which the constraints find with ``at_mean_arrival``. For
``clk`` ports these are the spine's registers, and for ``axi_clk`` ports
the AXI4-Lite slave's. The register outside the port is taken to be
clocked at that same insertion. In rebudget-9 the spine's mean arrival was
508.7 ps at the slow corner. If your register is clocked later than
the reference, the difference comes off your input paths into the block
and is added to your output paths from it, and the reverse holds for hold.

The link lanes are timed against the link-layer neighbours' registers
instead, at 595 ps after the block's clock pin at the slow corner, 452 ps
at the typical corner and 371 ps at the fast corner (595 ps scaled by the
block's own tree: the latest register insertion at the fast and slow
corners, 337.2 and 541.3 ps in rebudget-9, and the slice's mean register
insertion at the typical and slow corners, 179.8 and 236.5 ps). Their
offset after the block's mean arrival is added to the maximum of
``cr_valid`` and ``cr_data`` and taken from the minimum of ``cr_ready``,
``bnd_valid`` and ``bnd_data``, at each corner. The maximum of the outputs
and the minimum of the inputs keep the mean arrival, which is the stricter
reference for both.

=============================================== =========== ========= ========= =========
ports                                           clock       max (ps)  min (ps)  direction
=============================================== =========== ========= ========= =========
``cr_valid``, ``cr_data``                       ``clk``     470 + N   0         in
``cr_ready``, ``bnd_valid``, ``bnd_data``       ``clk``     470       -N        out
``upl_ready``, ``grant_valid``, ``grant_data``  ``clk``     640       0         in
``upl_valid``, ``upl_data``, ``grant_ready``    ``clk``     640       0         out
``s_axi_*``                                     ``axi_clk`` 1,100     0         both
``scan_in[0]`` to ``[37]``, ``scan_en``,        ``clk``     470       0         in
``test_mode``
``scan_out[0]`` to ``[37]``                     ``clk``     470       0         out
``scan_in[38]``, ``scan_in[39]``                ``axi_clk`` 470       0         in
``scan_out[38]``, ``scan_out[39]``              ``axi_clk`` 470       0         out
=============================================== =========== ========= ========= =========

These are the budgets of the functional mode, with N the neighbours'
offset after the mean arrival (86.3 ps at the slow corner in rebudget-9).
In shift mode every timed port, ``scan_en`` included, has a maximum of
2,500 ps and a minimum of 0 on its own clock.

Slice budgets
~~~~~~~~~~~~~

If you place the slice yourself, its constraints give its ports these
budgets. They count from the mean arrival at the slice's own registers,
with the clock arriving at the slice pin within a source latency window of
250 to 270 ps. They are the revised budgets: the worst figure of each
group over the eight placements in the first flat run, plus 15 ps, and on
the link lanes the neighbours' offset as well (*Jarosite-CTE plan*, Revised
slice budgets).

============================================== ======== ======== =========== ===========
ports                                          max (ps) min (ps) shift max   shift min
============================================== ======== ======== =========== ===========
``cr_valid``, ``cr_data``                      639      -47      2,602       -47
``cr_ready``, ``bnd_valid``, ``bnd_data``      550      -62      2,532       -62
``dn_valid``                                   565      -20      2,500       0
``dn_group``                                   520      -20      2,500       -17
``dn_count``                                   450      -20      2,500       -17
``up_ready``                                   450      -20      2,500       -17
``up_valid``                                   450      -20      2,500       0
``up_data``                                    450      -82      2,500       -82
``cfg_req_valid``                              450      -20      2,500       0
``cfg_req_write``                              458      -20      2,500       0
``cfg_req_addr``                               502      -20      2,500       0
``cfg_req_wdata``                              605      -20      2,500       0
``cfg_rsp_valid``                              450      -37      2,500       -37
``cfg_rsp_error``                              450      -80      2,500       -80
``cfg_rsp_rdata``                              450      -82      2,500       -82
``rst_n``                                      616      -20      2,500       0
``init_done``                                  450      -37      2,500       -37
``scan_in``                                    511      0        2,500       0
``scan_out``                                   450      -68      2,500       -68
``scan_en``                                    (held 0) (held 0) 3,500       0
============================================== ======== ======== =========== ===========

The flat figures of each port in each of the eight placements are in the
budget tables (*Slice port budgets, first round*, and the revised one from
the ninth flat run, rebudget-9, in which every port meets its budget in
every placement). The block's
flow times every slice port against these budgets in its repair, the link
lanes' shift-mode maximums included (*Jarosite-CTE plan*, Revised slice
budgets); a block of your own that places the slice needs the same.

Resets
------

``rst_n`` and ``axi_aresetn`` are active low and asynchronous at the pins.
Each enters a two-flop synchronizer on its own clock in the spine and a
stretch register, and the core reset also passes the reset stations to the
slices. Hold ``rst_n`` low for at least 8 ``clk`` cycles and
``axi_aresetn`` for at least 4 ``axi_clk`` cycles: a reset acts inside the
block only from the 8th ``clk`` edge, or the 4th ``axi_clk`` edge, at which
its pin is low, and with a shorter pulse credits or a transaction taken in
the first cycles after the pin rises can be lost. The constraints bound the wire from each pin to the first
stage by one period of its clock and time no hold on it in functional
mode.

The synchronized core reset is stretched to at least 32 ``clk`` cycles and
reaches the slices through the reset pipeline. After it, each slice
initializes its memories and raises ``init_done``, which takes about 130
cycles. The hub raises ``grant_ready`` and lets the AXI4-Lite slave accept
transactions only when all eight ``init_done`` are high, at most 173
``clk`` cycles after ``rst_n`` rises. Either reset can be applied alone,
and *Jarosite-CTE interface*, section Resets, gives what each one clears.
In test mode the core reset is taken straight from ``rst_n``.

Scan and test
-------------

Hold ``scan_en`` and ``test_mode`` at 0 in functional mode. To shift, set
both to 1, keep both resets inactive and run both clocks at 10 ns. While
``scan_en`` is 1, every clock gate passes the clock. A scan flop has only
an inverted output, so a chain of an odd length inverts its data.

============================ ============ ======= =========
chains                       clock        flops   inverting
============================ ============ ======= =========
``4*s``, slice ``s``         ``clk``      1,352   no
``4*s+1`` to ``4*s+3``,      ``clk``      1,353   yes
slice ``s``
32, 34, 36                   ``clk``      575     yes
33, 35, 37                   ``clk``      576     no
38, 39                       ``axi_clk``  51      yes
============================ ============ ======= =========

Chain ``c`` of slice ``s`` runs through the slice's ``scan_in[c]`` and
``scan_out[c]``, with two top registers around the slice's chain. The
lengths are those that ``make scan-shift`` traced and shifted on the final
databases of the 9b45416 layout (signoff-17 of the top), slice chains of 1,350
and 1,351 flops.

Supplies and IR drop
--------------------

The block has one supply domain, ``VDD`` and ``VSS``. Its grid runs rails
on M1 and M2 and straps on M5 in the spine, and a mesh on M8 and M9 over
the whole die, whose straps are the block's supply pins. Each slice brings
its supplies out as M6 straps over its whole area, which the top joins
from above. Connect your grid to the block's pins over its whole area,
because the slices draw most of the current and each is fed only through
the straps above it.

The specification allows 2.5% of the supply for the static drop from the
block's supply pins to any cell, and the block takes all of it. The drop
of the two levels adds on the way to a slice cell, so it is shared out as
follows.

=============================================== ========== ===============================
path                                            share      sign-off
=============================================== ========== ===============================
block pins to the slice pins and spine cells    1.5%       0.358% a rail (eco-1,
                                                           signoff-11, estimate)
slice pins to the slice cells                   1.0%       0.68% (eco-11, signoff-14,
                                                           estimate)
=============================================== ========== ===============================

The drop of your own grid up to the block's pins is not part of this
share. Sign-off of the top's eco-1 and the slice's eco-11 gave the block 501.1 mW in the
testbench's sustained workload at the typical corner, and the slice alone
61.9 mW (both estimates).

Placing the slice
-----------------

The slice is one layout for two orientations, R0 and MY. Place it in R0
where its link lanes face west and mirrored (MY) where they face east.
Other orientations are not checked. A mirrored slice keeps the vertical
order of its pins, so lane ``i`` of every bus is at the same height in both
orientations. Place each slice with its y on the M4 pitch, as
``place_macro`` does, so that its pins stay on tracks.

The slice's signal pins are on M4 on its two vertical edges. The outer
(west) edge carries the link lanes, and the spine (east) edge carries the
up and down lanes, the configuration port, the reset, ``init_done``, scan
and ``clk``, which is at mid-height. The slice uses M1 to M6, and M7 and
above are free over it except where you join its supply straps.

The rows of slices in the block are separated by channels of at most
10 um (9.98 um in the first pass, ``make signoff-floorplan``). Only taps,
fill and power are placed in a channel, and no signal crosses one, because
the slice's pins are on its vertical edges only.

The routed slice's own tree (eco-11) reaches its registers up to 263.8 ps
after its clock pin at the slow corner in the block, with a spread of
43.8 ps (34.5 ps at the fast corner) within its 60 ps share of the skew
(``make flat-insertion``, rebudget-9).

Hand-off views
--------------

``make handoff`` collects the views into ``build/handoff`` from the built
databases, and writes the views of the top that the flow does not write,
each Liberty view in a session that loads its corner alone. A part is
copied or written again only when the content of its inputs changes, and
the target fails with the name of every input that is missing.

=============================================== =====================================================
file in ``build/handoff``                       content
=============================================== =====================================================
``cte_slice/cte_slice.gds``                     layout of the slice
``cte_slice/cte_slice.lef``                     abstract of the slice
``cte_slice/cte_slice.v``                       netlist of the slice
``cte_slice/cte_slice_CORNER.lib``              timing view at the slow, typical and fast corner
``cte_slice/cte_slice_CORNER.spef``             parasitics at each corner
``cte_slice/cte_slice_MODE.sdc``                constraints of the ``func`` and ``shift`` modes, with
                                                the source latency window
``jarosite_cte/jarosite_cte.gds``               merged layout of the block
``jarosite_cte/jarosite_cte.lef``               abstract of the block
``jarosite_cte/jarosite_cte.v``                 netlist of the block, with each slice as a cell
``jarosite_cte/jarosite_cte_CORNER.lib``        timing view at the slow, typical and fast corner
``jarosite_cte/jarosite_cte_CORNER.spef``       parasitics of the block's own nets at each corner
``jarosite_cte/jarosite_cte_MODE.sdc``          constraints of the ``func`` and ``shift`` modes
``timing/MODE_CORNER/``                         flat timing summary, paths and port figures of each
                                                mode at the slow and fast corner
``timing/insertion_CORNER/insertion.txt``       clock insertion and skew at the slow and fast corner
``timing/budgets/budget_table.rst``             the first-round budget table
``timing/budgets/budget_table_revised.rst``     the revised budget table, each with the worst
                                                flat figure of every port in every instance
=============================================== =====================================================

The kit has one set of extraction rules, so each level's three SPEF files
hold the same extraction under each corner's name. The netlists leave out
fill, decap and tap cells. The Liberty views are written without a driving
cell on the ports, because the timing model would otherwise add the clock
driver's delay to every arc. The constraints source ``sdc.tcl`` of the
sign-off tool (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so your
timing session needs that file.

``make handoff-check`` reads every view back once, each in a fresh session
of the tool that consumes it, and writes the result to
``build/handoff/readback.txt``. A check fails on a missing file, a crash or
a result that it cannot read.

============== ========= ===================================================================
check          tool      passes when
============== ========= ===================================================================
``lef_lib``    OpenROAD  the LEF and the corner's Liberty link a netlist that instantiates
                         the cell, with the same pins and directions as the level's netlist
``sdc``        OpenSTA   the mode's constraints read against the linked netlist with no
                         warning of an unmatched object, and give the clocks (and for the
                         slice the source latency window) and port budgets back
``spef``       OpenSTA   the corner's parasitics read with every name matched, and every
                         driver with a load annotated
``gds``        KLayout   one top cell of the level's name and no empty cell other than the
                         register files, the slice inside its abstract's outline, and in the
                         block the slice placed eight times, MY on the odd slices
============== ========= ===================================================================

``make handoff-check-cases`` runs each bad input in ``tests/cases/handoff``
and requires the failure named on its Expect line.

Open misses
-----------

These misses stand at the runs named above.

- None of the plan's targets is missed in release 1.1. The spine's
  registers sit 19.2 ps after the slices' mean at the slow corner,
  0.8 ps inside the plan's 0 to 20 ps band (rebudget-9).
- The layout, timing and power figures in this guide are release 1.1's
  (5b2fab9) unless they name another run. The mended RTL and constraints,
  which the interface describes, were laid out at 9b45416, where both
  levels give SIGNOFF PASS (signoff-19 of the slice, signoff-17 of the
  block) and every slice port meets its budget in all eight placements
  (rebudget-11); those figures are in the run record *Full sign-off
  runs* (Run of the scan-enable budget and the spine's aim). On that
  layout six of the eight slice clock pins see the clock up to 11.3 ps
  after the end of the slice constraints' latency window of 250 to
  270 ps at the slow corner (269.1 to 281.3 ps, rebudget-11), which is
  open.
