Slice closure on the 16,000 um2 outline
=======================================

The slice was rebuilt on the outline of the locked goal (152.928 x 104.220
um, 15,938 um2) from the RTL of 19d271c, in which the splitter's products
are registered in carry-save form ahead of the adders. Every stage ran with
``make`` at 8 threads on a clean build folder, so each figure below comes
from the stage's own log.

.. image:: pictures/cte_slice_cts_outline16k.png

The picture is of the clock tree database (5_cts.odb), rendered by
``scripts/layout_picture.py``. The register files stand in four columns,
the weights on the south edge and the accumulators on the north edge, and
every east-west net crosses the slice through the middle band between
them.

Placement and clock tree
------------------------

Synthesis gave 5,381 flops. The floorplan estimated 58.2% at the end of
repair, and placement reached 51.3%.

========================== ============ ============
figure                     placement    clock tree
========================== ============ ============
setup WNS (ps, SS)         +91.3        +36.3
setup TNS (ps)             0.0          0.0
hold WNS (ps, FF)                       +6.3
cells                      39,066       42,896
hold buffers                            3,265
SLVT share                 20.1%        18.4%
utilization                51.3%        53.9%
========================== ============ ============

The tree is built with ``-balance_levels`` and a ``BUFx12f`` beside the
clock pin. Its insertion and spread, as the stage prints them::

  cts: slow     sinks 5397  insertion min 220.0  max 276.3  mean 236.8  spread 56.3 ps
  cts: typical  sinks 5397  insertion min 165.8  max 212.3  mean 178.0  spread 46.5 ps
  cts: fast     sinks 5397  insertion min 135.1  max 177.7  mean 145.3  spread 42.5 ps

The spread is within the slice's 60 ps share of the skew budget at every
corner, against 64.8 ps in the first pass, and the insertion is within the
350 ps limit. The same figures came out of two runs on two machines at 8
threads.

Global route
------------

The first global route on this outline ran 47 minutes through 50 extra
congestion passes and stopped with overflow 14 (M2 3, M4 11) at three
gcells at x 88.35 to 88.92 um and y 53.6, 66.1 and 72.4 um. They lie on
the west edge of the third column's register files, where the pins of
both macros of the column meet the east-west traffic of the middle band.
Both layers that overflowed are the horizontal ones, so only their reserve
was cut (d7a6112)::

  SLICE_GRT_ADJUST := M2 0.25 M3 0.2 M4 0.10 M5 0.15    (was M2 0.3 ... M4 0.15)

The second global route cleared the overflow in about 25 minutes::

  M2              357888        161956           45.25%             0 /  0 /  0
  M4              415940        124347           29.90%             0 /  0 /  0
  Total          1654216        557564           33.71%             0 /  0 /  0
  route: global route overflow 0

With global route parasitics and before repair the stage read setup -126.2
ps (TNS -793.7 ps) and hold -39.8 ps. Hold repair then worked on the scan
inputs (SI) of flops in the splitter and in bank 1, which the clock tree
stage had left at +6.3 ps on placement estimates.
That repair did not converge. Each ten of its iterations took about eight
minutes on global route parasitics, and after 50 iterations hold was still
-26.6 ps (TNS -3,917.6 ps), so the run was stopped.

Clock tree at global route
--------------------------

The tree's arrivals were read twice in one session on the clock tree
database, once on placement estimates and once on global route
parasitics (an OpenROAD session outside make, at 4 threads). The spread of
the register clock pins nearly doubled:

=========== ================== ====================
corner      placement estimate global route
=========== ================== ====================
fast        39.5 ps            74.8 ps
slow        60.4 ps            102.6 ps
=========== ================== ====================

Nearly all of the growth was in the builder's last level, whose 16 nets
(``clknet_4_*__leaf_clk_regs``) each drive 8 to 19 leaf buffers over a
region of about 30 x 35 um. On global route the stage from such a net's
driver to its leaf buffers took up to 35 ps more at the fast corner than on
placement estimates (``clknet_4_13``, 17 leaves, 64 to 72 ps against 30 to
39 ps). These nets run around the register file columns, which block M1 to
M4, and their wire delay grows with the square of their length, so a
Steiner estimate on M5 misses it. The latest leaves fell under nets that
cross a column, and the earliest under short ones, which set the hold
misses on the scan inputs of neighbouring flops.

The clock tree stage now cuts each net of the last level in two at its
loads' median, with a buffer at the centre of either half (``make
slice-cts``, ``SLICE_CTS_SPLIT_MIN`` of 8). Every register leaf gains one
buffer, so the levels stay balanced::

  cts: 16 last-level nets split by 32 buffers
  cts: slow     sinks 5397  insertion min 220.0  max 273.0  mean 240.6  spread 53.0 ps
  cts: typical  sinks 5397  insertion min 165.8  max 205.2  mean 180.8  spread 39.3 ps
  cts: fast     sinks 5397  insertion min 135.1  max 167.0  mean 147.3  spread 31.9 ps

=============================== =============== ===============
figure                          one last level  split last level
=============================== =============== ===============
spread at CTS, slow             56.3 ps         53.0 ps
spread at CTS, fast             42.5 ps         31.9 ps
setup WNS at CTS                +36.3 ps        +29.1 ps
hold buffers at CTS             3,265           3,179
global route overflow           0               0
hold WNS before repair (FF)     -39.8 ps        -26.1 ps
hold TNS before repair          -5,139.6 ps     -1,063.2 ps
setup WNS before repair (SS)    -126.2 ps       -127.7 ps
=============================== =============== ===============

Hold TNS before repair fell by a factor of five. The setup miss before
repair is unchanged, because it comes from long data nets in the splitter
(slews up to 339 ps on ``u_share.in_count`` at the slow corner), which
repair fixes by buffering: setup repair ended at +17.2 ps.

Global route with the split tree
--------------------------------

``make slice-grt`` on 70a0e8b's tree routed without overflow in 6 minutes,
and its repairs took 90 minutes, most of them in hold repair, whose
iterations on global route parasitics took about 30 s each. It ended with
setup and hold met at the flow's estimate::

  20:25:54 global: global route overflow 0
  21:56:33 global: global route after repair, overflow 0
  21:57:10 global: setup_wns_ps       8.3
  21:57:10 global: hold_wns_ps        4.8
  21:57:10 global: cells              43753

  M2              357888        161338           45.08%             0 /  0 /  0
  M4              415940        125393           30.15%             0 /  0 /  0
  Total          1654216        557613           33.71%             0 /  0 /  0

.. image:: pictures/cte_slice_grt_split_tree.png

For about 300 of its iterations hold repair stood at -10.1 ps on the scan
input of ``u_share.added_carry[145]``, adding and removing buffers without
gain, and the endpoint closed only in the legalization and incremental
route that follow. Its capture clock runs through the slowest branch of
the split tree (``clkbuf_4_0__f``, 40.0 ps at FF, and its split buffer,
31.3 ps), while its launching flop sits under a short one, so 80 ps of
clock separate two neighbouring flops of the splitter. Setup came in at
+8.3 ps against the 30 ps that repair aims at, because the repairs of hold
took from it.

The floorplan check reads 54.6% utilization on this database, within the
51% to 55% band of 53% with the tree in::

  check_floorplan: PASS utilization: 54.6% of the core with the clock tree, target 53% (51.0% to 55.0%), 0 filler and decap cells left out

Detailed routing started at 22:03 UTC at 12 threads, side by side with a
CI run of 12 cores on the same machine for its first 20 minutes. Its first
iterations, as the router printed them:

=========== ============ ========== ==========
iteration   violations   wall time  peak memory
=========== ============ ========== ==========
0           19,814       22.7 min   16.6 GB
1           4,916        24.4 min   19.0 GB
2           4,177        17.6 min   19.0 GB
=========== ============ ========== ==========

That run was stopped in its third iteration at 23:20 UTC, at the end of a
working session.

Detailed route (route-6)
------------------------

``make slice-route`` of 70a0e8b then ran again from the same 6_grt.odb at 12
threads, from 23:40 to 03:08 UTC (3 h 26 min, 19.2 GB peak). The router
repeated the first run's counts exactly and went on to a clean route after
22 iterations::

  19814 4916 4177 791 328 241 188 127 134 95 78 64 61 61 3 3 1 1 1 1 1 0

  03:08:14 detailed: detailed route left 0 violations
  03:08:24 detailed: antenna violations 0
  03:09:44 detailed: setup_wns_ps       -18.4
  03:09:44 detailed: setup_tns_ps       -36.0
  03:09:44 detailed: hold_wns_ps        4.4

.. image:: pictures/cte_slice_route6.png

The picture is of the finished database (6_final.odb), written by
``scripts/layout_picture.py``: banks red, steering blue, splitter green,
drain orange, configuration purple, register files black.

The late violations sat in the logic channel at x 45 to 95 um, where the
steering queues, the splitter and bank 1 and 2 logic meet, and the last
one for six iterations was a gated clock root (``clknet_0_u_steer/
g_queue[2].g_entry[3].entry_clk``, on the tree's double-spacing rule)
beside a VSS via on M4.

On the extracted route, two endpoints miss setup, both from one register of
the splitter's share count::

  u_split/u_share.in_count[4]$_DFF_P_/QN (SDFHx1)   6 loads, 22.4 fF, slew 287.8 ps, 173.6 ps
  u_split/place3134/Y (BUFx3)                       22 loads, slew 149.6 ps
  ...
  u_split/_22872_/Y (OR3x1)                         17.2 fF, slew 190.3 ps
  u_split/lane_flags[1]$_DFF_P_/D                   -18.4 ps slack

The scan flop drives six loads and a long net straight from QN, and the
last OR3x1 drives a long wire to the lane flag register. Both are sizing
and buffering repairs of the kind the ECO stage makes.

The ECO stage (``make slice-eco``, its first run) read the extracted route,
repaired it with four cells changed and eleven nets to reroute, and then
ran the router again. The router has no incremental mode: its first
iteration went over the whole slice again and left 331 violations after
25 minutes. At that rate the ECO's route would have taken about as long as
the first route's last iterations, so it was stopped, and the slice was
finished from the route as it is (``make slice-views SLICE_ECO=skip``), so
that its views and sign-off could be made in the same session. The setup
miss of 18.4 ps therefore stands in this layout, and the ECO's route is
open work: it has to keep the unchanged wires, for example by making them
fixed before the router runs.

Sign-off of the routed slice (signoff-3)
----------------------------------------

``signoff run signoff/cte_slice.toml -j 6 --record`` ran on the finished
route-6 database of ce91f00 (no ECO) from 03:44 to 04:20 UTC. It renewed
the slice's figures in ``runs/signoff.csv``. Its verdict::

  SIGNOFF FAIL cte_slice (not signed off): 23 passed; failed: rtl, ir, slack, electrical; open: clocks

``rtl`` and ``ir`` failed only because their pending rows no longer had
anything to cover, so the rows were removed: the netlist now matches the
RTL (6 of 6 items, from the synthesis that maps memories first), and the
static drop is 0.65% on VDD and 0.68% on VSS against the slice's 1.0%
(was 1.35% and 1.37%). The hold rows went for the same reason (hold
+4.4 ps). What stays open:

============================== ================================ ===========================
check                          figure                           cause
============================== ================================ ===========================
setup, func, SS                -18.4 ps on 2 endpoints           splitter count register and
                               (TNS -36.0 ps)                    lane flag wire, see above
slew, every corner             883 ps at u_split/_23096_/A;      one tie cell for four
                               42 to 59 pins over 320 ps          memories' unused inputs
clock slew, TT                 101.7 ps at 23 of 5,381 pins      a leaf of eight drain queue
                                                                 registers
============================== ================================ ===========================

Among the checks that passed: DRC, LVS, routing, equivalence, gate-level
simulation (16 of 16), coverage (99.7% lines, 98.7% branches), mutants
(100% and 80%), clocks' port skew (24.2 ps at SS against 58.8 ps), and the
outline goal (15,938 um2 against 16,000 um2). Utilization is 54.6%, power
on the workload 61.9 mW. ``signoff run --only slack,electrical,clocks`` with
the new pending rows then gave OPEN on each of them.

The routed tree's own insertion, as the views measure it, is 206.9 to
283.1 ps at SS (spread 76.2 ps, mean 231.6 ps), 157.0 to 222.7 ps at TT
and 127.6 to 188.7 ps at FF, against 53.0 ps of spread at the clock tree
stage. The spread is over the 60 ps share and has still to be read at its
leaves.

Re-closure against the revised budgets
--------------------------------------

The slice was placed again on the revised constraints (7189d30 and
4f7ab92) with the tie fanout repair of f792457, which gave each constant
load its own tie cell (16 TIEHIx1 and 31 TIELOx1 instead of one cell a
module). The clock tree stage moved 57 leaf buffers onto their registers
and delayed four early leaves:

.. code-block:: text

   cts: 57 leaf buffers moved onto their registers
   cts: delay round 0, 99th percentile 521.5 ps, target 496.5 ps, 1 leaves short, 1 delay cells
   cts: delay round 1, 99th percentile 523.5 ps, target 498.5 ps, 3 leaves short, 3 delay cells
   cts: slow     sinks 5397  insertion min 222.3  max 273.7  mean 240.6  spread 51.4 ps

With the leaf buffers on their registers, only four leaves lay more than
25 ps ahead of the 99th percentile, so the delays did little. The tree
stage's repair left setup at -9.6 ps on the link input ``cr_valid[0]``,
whose path now carries six hold buffers for the -47 ps minimum budget
ahead of the lane's handshake logic; the routing stage's repair met it.

Global routing stopped on its first try with 27 overflows in nine gcells
beside the register files' pin edges (M2 2, M3 6, M4 15, M5 4) after the
router's 50 extra rounds. M4 and M5 carried 28% and 11% of their capacity,
so their adjustments went from 0.10 and 0.15 to 0.05 and 0.10, and M3's
from 0.20 to 0.15. The second try routed with no overflow in 6.5 minutes:

.. code-block:: text

   07:09:14 global: global route overflow 0
   07:09:37 global: setup_wns_ps       -172.0
   07:09:37 global: hold_wns_ps        -30.5
   07:43:34 global: global route after repair, overflow 0
   07:44:18 global: setup_wns_ps       17.9
   07:44:18 global: hold_wns_ps        9.7
   07:44:18 global: cells              44035

Before repair, the worst path was the splitter's count register to the
lane flags (``u_share.in_count[1]`` through a NOR2x1 of 195.9 ps slew and an
AO32x1 driving 28.1 fF at 319.8 ps), the same endpoints that missed in
signoff-3. Hold repair took 34 minutes for 426 endpoints, and stayed at
-14.7 ps on one scan input of the splitter's carry-save registers for a
hundred rounds before it cleared.

Detailed routing (route-9) ran from 07:45 to 11:01 UTC at 12 threads
(11,930 s for the stage) and ended with no violation (15,634 after the
first iteration, 5,226, 4,516, then 394 and 194 by the sixth). The flow's
timing on its extracted parasitics::

  11:03:06 detailed: setup_wns_ps       -2.2
  11:03:06 detailed: setup_tns_ps       -2.2
  11:03:06 detailed: hold_wns_ps        4.1

Setup misses by 2.2 ps on one endpoint, against -18.4 ps on two in
route-6. The finishing stage wrote the GDS, and the views stage stopped
because the running make had read the settings before
``SLICE_CLOCK_PIN_SLEW`` was added (2d6d4da); ``make slice-views
SLICE_ECO=skip`` wrote them again from the kept stages (12:20 UTC,
125 s).

Sign-off of route-9 (signoff-4, ``signoff run signoff/cte_slice.toml -j 6
--record``, 12:21 to 13:13 UTC on cf6a707) gave SIGNOFF OPEN with
25 checks passed and three open:

.. code-block:: text

   fail setup/func/SS: -0.002166 ns (at least 0), u_steer/write_pointer[3][0]$_SDFF_PN0_/QN
        to u_steer/g_queue[1].g_entry[0].u_gate.u_cell/ENA; 1 of 11940 endpoints miss
   fail slew/func/SS: 19 pins over; worst u_split/place2398/A 0.4258 ns (at most 0.32)
   fail slew/func/TT: 84.677 ps (at most 60), u_drain/g_queue[0].entry[191]$_DFF_P_/CLK;
        6 of 5381 pins over

DRC (0 violations beyond the stock block's markers), LVS, IR drop (0.68%
against the slice's 1.0% share), power (61.9 mW), the bench, mutants and
equivalence passed. Hold was +4.1 ps at FF and the clock skew 75.2 ps.

The tie cell of f792457 cleared the 883 ps tie net. The 19 slew misses are
placement and repair buffers in the splitter whose routed wires came out
longer than their global routes. The six clock pins are on two leaves of the
first drain queue's gated clock at the slice's north edge. Each leaf serves
two groups of registers 20 to 30 um apart, and its wire was routed over 100
um (70 um of it on M3) around the congestion there, for 89 ps of slew at SS
on the far group. The ECO stage (ded5a37) now repairs slew on the extracted
route with a 15% margin, and gives the far group of such a leaf a copy of
its buffer, driven from the same branch and placed at the group's centre, so
that the group's insertion stays near the leaf's.

ECO on route-9
--------------

The first full run of the new ECO stage (ded5a37, 13:47 to 15:20 UTC at 12
threads beside the top's route) read the route as sign-off had, and its
repairs brought the flow's own figures to:

.. code-block:: text

   eco: extracted setup -2.2 ps, hold 4.1 ps, 19 pins over the slew limit, 9 clock pins over 55 ps
   eco: 3 clock leaves split
   eco: 43 cells new or resized
   eco: 95 nets rerouted
   eco: extracted setup 4.2 ps, hold 5.3 ps, 10 pins over the slew limit, before -2.2 ps, 4.1 ps and 19

Its route took 93 minutes (5,581 s) and ended clean, but sign-off's
``structure`` check of the finished database found the nine registers of
the split leaves undriven:

.. code-block:: text

   fail undriven: 9 undriven nets and pins not listed under [[allow]] what = "undriven":
        u_drain.g_queue[0].entry[146]$_DFF_P_.CLK, ...

``make_net`` had created no net in the database, so each copy's output
stayed open and the registers lost their clock. The flow's slack then read
them as unclocked, which hid their paths. The run was discarded, and the
sign-off run on it was stopped. The copies are now made and joined with
``odb::dbInst_create``, ``odb::dbNet_create`` and ``dbITerm connect``, and
the stage stops when a copy drives fewer registers than it should. On the
route-9 database, before routing, each copy then drove its group and the
registers read the copy's clock.

The ten pins still over the limit were the far loads of a few long splitter
nets. On ``u_split/net3101`` a BUFx5 at (77, 11) um drives 19 NOR2 inputs,
and the eleven that lie 30 um to the west read 318 to 344 ps while the near
ones read 104 ps. ``repair_design`` judges such a net by its own estimate of
the wire, which stays under the limit, so it left them. The stage now gives
the loads of such a net that lie over the margin a buffer of their own,
halfway from the driver to their centre (dd53701).

The third run (15:40 to 17:26 UTC, 6,341 s, at 12 threads beside the top's
ECO) made the same repairs, two far-load buffers and three leaf copies,
and its route ended clean:

.. code-block:: text

   eco: 2 far loads of u_split/g_ram[0].u_ram.write_data[47] behind eco_far_0
   eco: 11 far loads of u_split/net3101 behind eco_far_1
   eco: 3 clock leaves split
   eco: 46 cells new or resized
   eco: 103 nets rerouted
   eco: detailed route left 0 violations
   eco: extracted setup 4.9 ps, hold -2.1 ps, 0 pins over the slew limit, before -2.2 ps, 4.1 ps and 19

Setup and slew now meet on the flow's extraction, but hold reads -2.1 ps
after the new route, against +5.3 ps before it in the session. The stage
repairs hold before its route and times the new route only to report it,
so a second round is needed for what the route moves.

Sign-off of the ECO's route (signoff-5, ``signoff run signoff/cte_slice.toml
-j 12 --record``, 17:35 to 17:58 UTC on dd53701's stage) passed every check
but hold, whose figure is the flow's own within 0.1 ps:

.. code-block:: text

   fail hold/func/FF: -0.002146 ns (at least 0), u_cfg/access_word[9]$_SDFF_PN0_/QN
        to u_split/g_ram[2].u_ram.u_macro/wdata_in[9]; 1 of 11940 endpoints miss

========================= ===================== =====================
figure                    signoff-4 (route-9)   signoff-5 (eco-3)
========================= ===================== =====================
setup, SS                 -2.2 ps (1 endpoint)  +4.9 ps
hold, FF                  +4.1 ps               -2.1 ps (1 endpoint)
pins over 320 ps (SS)     19                    0
clock slew (TT)           84.7 ps at 6 pins     29.8 ps
clock skew                75.2 ps               75.5 ps
IR drop                   0.68%                 0.68%
cells                     44,035                44,077
DRC, LVS, equivalence     pass                  pass
========================= ===================== =====================

Its other three failures were the pending rows of route-9, which no longer
matched anything and were then replaced by one row for the hold miss. The
miss is on a register file's write data input, the kind of pin that needs
the most hold, and it appeared with the new route. The next round of the
ECO stage must repair hold on the route that it has just made.

.. figure:: pictures/cte_slice_eco3_gds.png

   The slice after its ECO (eco-3) rendered from its GDS by
   ``scripts/gds_picture.py``: M4 yellow and M5 blue over the n-wells.

Fourth and fifth ECO runs
-------------------------

Two changes to the ECO stage were tried on route-9 on 2026-12-23, each
judged on the route that the stage made:

- eco-4 (711972f): the hold margin from 5 to 12 ps, so that a move of
  eco-3's size (7.1 ps) would still leave about 4 ps. Its repair found
  380 endpoints under 12 ps and made 421 cells new or resized (46 in
  eco-3). It was stopped in its route's first pass to make way for eco-5.
- eco-5 (d7d200d): the same margin, and copies of a split buffer for its
  late leaves, for the clock spread. On eco-3's route the registers spread
  from 488.7 to 564.2 ps at the slow corner (source latency included):
  the bulk within 493 to 532 ps, and the tail under nine leaf buffers of
  four split nets whose inputs read 54 to 96 ps of slew, where the rest
  read at most about 40 ps. Each such net's late leaves were moved to a
  copy of its driver at their centre (455 cells new or resized, 906 nets
  rerouted).

eco-5's route (97 minutes at 12 threads) ended its 64 passes with one
metal spacing marker between ``u_split/net8177``, a long net from a wire
buffer to ten NOR2 inputs, and the edge of ``g_ram[1]``, so the stage
stopped. Its database, extracted in a session of its own, read:

.. code-block:: text

   setup -4.5 ps, hold -14.1 ps (u_split/u_share.added_carry[174]/SI),
   11 pins over the slew limit, register clock spread 488.6 to 560.8 ps (72.2 ps)

The late tail had moved to other leaves (``added_carry[168]`` to ``[171]``
at 560.8 ps), and hold and setup read worse than eco-3's. The ECO's route
goes over the whole slice again, and the clock nets through the splitter
take other detours in each route, which moves leaf arrivals by up to about
25 ps; neither a larger margin before the route nor copies of late leaves
survive that. Both changes were taken back (604627e, ba5d16f), and the
stage now routes again the nets that a leftover marker names (255c3ba).

The hold miss is repaired after the route instead, without new wires: the
cells of a path still short of hold get the slower Vt of the same cell,
whose footprint and pins are the same and whose implants alone differ, so
the routed wires stand (96cbfbc). On eco-3's route and extraction, read in
a session of its own, one swap took the miss away:

.. code-block:: text

   BEFORE setup 4.9 hold -2.1
   eco: u_split/place2469 to BUFx2_ASAP7_75t_R for u_split/g_ram[2].u_ram.u_macro/wdata_in[9], hold 1.9 ps
   AFTER setup 4.9 hold 1.9 slew 0

The stage lists its swaps, and the finishing stage applies them before it
fills the rows, so that the fillers take the new implants.

Sixth ECO run: Vt swap after the route
--------------------------------------

The stage with the Vt swap (eco-6, 96cbfbc, 21:31 to 23:35 UTC at 12
threads beside the top's route-11) made eco-3's repairs again and its
route took the same course (1,674, 381, 383, 50, 28, 28 and 0 violations
over its passes), so the route is eco-3's. After it:

.. code-block:: text

   eco: detailed route 1 left 0 violations
   eco: extracted setup 4.9 ps, hold -2.1 ps, 0 pins over the slew limit, before -2.2 ps, 4.1 ps and 19
   eco: u_split/place2469 to BUFx2_ASAP7_75t_R for u_split/g_ram[2].u_ram.u_macro/wdata_in[9], hold 1.9 ps
   eco: after the swaps setup 4.9 ps, hold 1.9 ps, 0 pins over the slew limit
   finish: u_split/place2469 swapped to BUFx2_ASAP7_75t_R

The views written from it are eco-3's byte for byte (LEF, the three
Liberty views, SDC and insertion; ``cmp``), and only the GDS differs, so
the top built on eco-3's views is the top of eco-6 too, once its GDS
merges eco-6's slice.

Its sign-off (signoff-6, ``signoff run signoff/cte_slice.toml -j 6
--record``) ran twice: the first run, started before the slice's pending
hold row was removed, failed only on that row (``nothing fails under the
pending row``) with every other check that had finished passing, and was
stopped; its netlist and parasitics were kept for the third flat run. The
second run is the recorded one.
The second run (23:55 to 00:33 UTC) passed:

.. code-block:: text

   SIGNOFF PASS cte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=15938 power_mw=61.901 setup_slack_ns=0.004942 hold_slack_ns=0.001934 ...

The slice is signed off at its targets on eco-6.

Rebuild from an empty build folder
----------------------------------

The slice was built again from an empty build folder on 2026-12-24
(``make slice-views`` at the scripts of c660299, which the slice's stages
share with every later commit, 8 threads and 12 for detailed routing and
the ECO). Every figure that the stages print came out as in route-9 and
eco-6: the tree's 51.4 ps of spread at the slow corner, 17.9 ps of setup
and 9.7 ps of hold on global routes with 44,035 cells, setup -2.2 ps and
hold +4.1 ps after detailed routing, the ECO route's 1,674, 381, 383, 50,
28, 28 and 0 violations, and the same swap:

.. code-block:: text

   route: detailed route left 0 violations
   route: setup_wns_ps       -2.2
   route: hold_wns_ps        4.1
   eco: u_split/place2469 to BUFx2_ASAP7_75t_R for u_split/g_ram[2].u_ram.u_macro/wdata_in[9], hold 1.9 ps
   eco: after the swaps setup 4.9 ps, hold 1.9 ps, 0 pins over the slew limit
   slow     sinks 5397  insertion min 219.8  max 295.4  mean 237.7  spread 75.5 ps

This run is route-10 and eco-7. Its detailed route took 19,848, 5,425,
4,719, 768, 394 and 194 violations over its first six passes. Route-9's
record gives 15,634, 5,226 and 4,516 for its first three, which this run
does not repeat, while its end figures are the same; route-9's log is no
longer there to compare.

========================= ========== ==========
stage                     time (s)   threads
========================= ========== ==========
synthesis                 59
floorplan and grid        44         8
placement                 201        8
clock tree                424        8
global route and repair   1,328      8
detailed route            5,535      12
ECO                       2,831      12
finishing and views       104        8
total                     10,526
========================= ========== ==========

The first 30 minutes shared the machine with a CI run at 6 cores. The
detailed route peaked at 18.5 GB. On the earlier machine route-9's
detailed route took 11,930 s, and eco-6's stage about two hours beside the
top's route-11.

The slice's sign-off ran inside that ``make signoff`` (signoff-7,
``signoff run signoff/cte_slice.toml -j 4 --record``, beside the top's
build) and gave eco-6's figures again, so ``runs/signoff.csv`` did not
change for the slice:

.. code-block:: text

   SIGNOFF PASS cte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=15938 power_mw=61.901 setup_slack_ns=0.004942 hold_slack_ns=0.001934 ...

The release candidate run at bc0ba3c (*Full sign-off runs*) signed off
the same eco-7 databases again (signoff-8, ``signoff run
signoff/cte_slice.toml -j 10 --record``, from a clean checkout): SIGNOFF
PASS, 28 checks, with the same figures (setup +4.9 ps, hold +1.9 ps, slew
316.9 ps, clock slew 29.8 ps, IR drop 0.65% and 0.68%, 61.9 mW).

The release 1.0 run at 4213929 signed off the same databases once more
(signoff-9, ``-j 10``): SIGNOFF PASS, 28 checks, the same figures.

Clock spread at routing
-----------------------

The slice's clock spread stood at 51.4 ps at the tree stage and 75.5 ps
on the routed slice (eco-7, flat timing at SS), against its 60 ps share
of the block's 100 ps skew. Three attempts acted before the route or in
the ECO (the sections above). This fourth attempt reads where routing
adds to the leaves and acts on that cause.

The build folder of this session began empty (the machine was replaced),
so eco-7's detailed route was not there to read; rebuilding it costs
about 2.6 hours of the machine and was not run. The reading below is of
the released tree (the scripts of 2e10456, whose slice stages are those
of release 1.0) at the tree stage and on its global routes, built again
from the same placement: the tree stage gave 51.4 ps and 3,495 hold
buffers, and global routing with repair gave setup +17.9 ps, hold +9.7 ps
and 44,035 cells, the figures of route-10. On route-10 the global routes
gave 76.1 ps and the extracted route 75.5 ps, so the global routes carry
the spread that sign-off reads.

Every stage of the slice now writes ``reports/clock_TAG.txt``
(``flow/clock_report.tcl``): the insertion of the 5,389 sinks (the
registers outside the clock gates and the eight register files' write
clock pins, from the tree's first buffer) at each corner, one row for
each net of the tree's last two levels (its estimated length, its guide
or routed length with layers and vias, the slew at its driver's input and
output, the earliest and latest arrival at its loads), and the 20 latest
and 20 earliest leaves with their place. ``scripts/clock_compare.py``
joins two stages' reports; ``make slice-clock-report`` writes one for
any checkpoint.

Reading of the released tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the tree stage the eight latest sinks are the register files' write
clock pins (261.4 to 273.7 ps), ahead of the latest register leaf at
255.7 ps: each register file's buffer, hung beside a leaf on the same
parent net, drives 50 fF of clock pins and takes 42 ps from input to
output where a leaf takes 25 ps. The earliest leaves are the gated
trees of the steering queues (222 to 229 ps).

On the global routes the late side grows by 35 ps and the early side by
11 ps. The parent nets that grow most, from the tree's estimate to the
global route (SS, ``clock_compare.py --top 12``; ``grt_um`` is the length
of the route's guide boxes, pin via stacks included; ``in`` is the slew at
the net's driver input, ``hi`` the latest arrival at its loads):

.. code-block:: text

   net                 fan est_um grt_um grt_layers                   tree_hi grt_hi grown
   clknet_split3824      6   53.4  138.5 M1:7,M2:7,M3:7,M4:22,M5:7      219.0  270.6  51.6
   clknet_split3830      5   37.2  105.4 M4:20,M5:9,M3:6,M2:6,M1:6      217.2  257.5  40.3
   clknet_split3816     10   58.3  132.2 M1:11,M2:11,M3:11,M4:29,M5:11  225.0  261.4  36.4
   clknet_split3807      7   52.5  148.2 M4:34,M5:11,M3:8,M2:8,M1:8     220.0  247.7  27.7
   clknet_split3815      9   42.3   70.1 M4:20,M3:10,M2:10,M1:10,M5:9   222.0  248.4  26.4

Of the 20 latest leaves on the global routes, 18 hang on four of these
split nets (3824, 3816, 3830, 3807) and two are register files' buffers
(on 3816 and 3819); they read 41 to 87 ps of slew at their inputs. Of
all 465 leaf buffers, 53 read more than 40 ps at their inputs, up to
87.4 ps.

The latest and earliest leaves on the global routes (mean arrival of
their registers at SS; ``macro_um`` is the distance to the nearest
register file, ``in`` the slew at the leaf's input):

.. code-block:: text

   leaf                                 mean_ps sinks  x_um   y_um region       macro_um  in parent
   clkbuf_leaf_180_clk_regs               307.2  15   52.06   8.37 u_split           4.5 87.3 clknet_split3824
   g_bank[2].u_bank/clkbuf_macro_53844    306.7   1   84.78  99.63 g_bank[2]         3.1 59.2 clknet_split3816
   clkbuf_leaf_183_clk_regs               303.4  15   50.11  18.09 u_split           6.5 85.7 clknet_split3824
   clkbuf_leaf_85_clk_regs                295.1  21  101.52  81.54 g_bank[2]         5.2 70.9 clknet_split3816
   clkbuf_leaf_2_clk_regs                 288.1  22   21.33  19.98 u_split           3.9 56.8 clknet_split3830
   ...
   clkbuf_2_3__f_u_steer/g_queue[0]...    233.4   5   43.47  68.04 u_steer          15.8 23.9 (gated tree root)
   clkbuf_2_2__f_u_steer/g_queue[0]...    233.6   7   42.39  66.42 u_steer          16.4 23.9 (gated tree root)

The late leaves sit in the splitter and the banks within 2 to 10 um of a
register file, in the bands of the register file columns (y below 36 um
and above 74 um); the early ones are the steering queues' gated trees in
the middle band, away from the columns. The picture
``runs/pictures/cte_slice_clock_released_grt.png`` draws the clock nets
from their guides over the usage of M2 to M5 per 2 um tile (the highest
of the four layers, from the guides: white 0%, yellow 50%, red 100% and
over), the register files as grey outlines, the 20 latest leaves as red
squares and the 20 earliest as green ones.

The guides show why. The register files block M1 to M4, and the clock
nets above the leaves route on M4 (across) and M5 (along) only, so over a
register file a clock net has no horizontal layer. ``clknet_split3824``
has its split buffer at (67.1, 17.3) um, right of the column of weight
register files at x 56.6 to 65.0 um, y 2.2 to 35.8 um, and two of its six
leaves at (50.1, 18.1) and (52.1, 8.4) um on its left: its guides go up
M5 to y = 49 um, across the column's end on M4 and back down, about 60 um
for a 17 um gap. ``clknet_split3816`` reaches a leaf at (101.5, 81.5) um
across the column of accumulator register files at x 87.9 to 96.3 um, y
74.0 to 102.0 um, the same way. The tree's estimate, a Steiner tree over
the die, sees no such blockage.

What was tried on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every test below ran global routing alone, as the routing stage runs it
(the same layer adjustments, ``pin_access``, ``global_route``), on a tree
stage of this session, and read the spread with ``estimate_parasitics
-global_routing``. The rows marked "no constraints" ran without the SDC,
so the router saw no clock nets and routed them as signals; they show
only whether the rules route.

========================================================== ============================================================
test                                                        result
========================================================== ============================================================
register files hung one level up (tree stage, 1bc7f5e)      tree stage 51.4 to 36.2 ps; hold buffers 3,495 to 3,417
rule above the leaves: 5x width on M4 and M5 (0.12 um),     stopped at once: GRT-0228, a tile's usage beyond its limit
2x spacing; leaves 2x spacing on M4 and M5 (flow, 1bc7f5e)
the same, register files' clock nets without a rule         GRT-0228 (no constraints)
5x width above the leaves with the leaves' spacing          GRT-0228 (no constraints)
5x width above the leaves, no rule on the leaves            49 of 50 extra rounds without clearing the overflow when
                                                            stopped (no constraints)
2x spacing above the leaves and on the leaves               25 extra rounds when stopped (no constraints)
5x width above the leaves at 1x spacing, leaves 2x spacing  26 extra rounds when stopped (no constraints)
leaves' 2x spacing only (no constraints)                    routed in 10 extra rounds, as without rules
leaves' 2x spacing only (4cc55f3, the flow, constraints)    routed after 85 extra rounds logged (the released tree:
                                                            10), 428,672 um of wire against 404,145 um; spread
                                                            76.5 ps SS, 63.9 ps FF; setup -259.3 ps before repair
                                                            (the released tree: -172.0 ps)
no rule, register files hung one level up (4cc55f3's tree)  spread 60.9 ps SS, 56.9 ps FF
driver copies for the far half of every parent net whose    66.3 ps before, 75.8 ps after: the copies' own nets went
leaves read over 40 ps (session script on 1bc7f5e's tree,   round the same columns (clknet_split3814's copy left a
leaves' rule in)                                            leaf at 55.2 ps of slew and 304.0 ps)
leaves kept on their side of the columns, leaves' rule in   spread 62.1 ps SS, 57.2 ps FF
leaves kept on their side of the columns, no rule           spread 44.0 ps SS, 41.5 ps FF; the same again on 8f2f810's
                                                            tree stage, which the release 1.1 run built
========================================================== ============================================================

A wide rule on M4 and M5 does not route in this slice: M4 carries 26% of
its capacity and the register files' pin edges leave it no room for wires
of 4.5 tracks. A spacing rule at the leaves cost the router 85 extra
rounds and 6% more wire for no gain in spread. The copies at global
routing moved the problem rather than removing it. What removed it was
the cause in the guides: no parent net may reach across a register file
column inside the column's height.

Changes (8ce836e)
~~~~~~~~~~~~~~~~~

- Each register file's clock buffer is driven from the input of the split
  buffer that drives its nearest leaf, one level above the leaves, so that
  its 50 fF load no longer makes the register files the tree's latest
  sinks.
- After the split and the leaf moves, the tree stage legalizes the
  buffers and then moves each leaf whose split buffer lies across a
  register file column, both within the column's height, to the nearest
  split buffer that it reaches without such a crossing, within 40 um
  (``SLICE_CTS_SIDE_REACH``). On this placement nine leaves moved and none
  was left across.
- The tree is estimated on M4's resistance and capacitance across and
  M5's along (``SLICE_CLOCK_WIRE_LAYERS``), the layers that the router
  gives the clock nets, where it used M5's alone.
- The clock nets keep the default routing rule, for the reasons in the
  table above (``flow/cts.tcl`` says so where the rule would be set).
- Every slice stage writes its clock report (``clock_cts``,
  ``clock_grt_before_repair``, ``clock_grt``, ``clock_route``,
  ``clock_eco``).

Release 1.1 build of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 run (``make signoff SIGNOFF_JOBS=10
SIGNOFF_SLICE_JOBS=10`` on a clean checkout of 8f2f810, its build folder
empty at 23:22 UTC) built the slice with these changes. Its tree stage
moved nine leaves and gave 36.2 ps of spread at SS (22.3 ps at FF),
setup -9.6 ps, hold +9.7 ps and 3,082 hold buffers (the released tree:
51.4 ps, 32.9 ps, -9.6 ps, +9.2 ps, 3,495).

Its global route, the flow's own, gave 69.0 ps at SS and 67.7 ps at FF
before repair, where the test session had given 44.0 ps and 41.5 ps on
the same tree stage. The flow's global route runs at 8 threads, with the
constraints' scan enable free and with ``-verbose``; the test ran at 6
threads with the scan enable under case analysis and without
``-verbose``. Which of these moved the routes was not isolated. The
latest leaf of the flow's route is a gated tree of the drain's first
queue (``clkbuf_2_2__f_u_drain/g_queue[0].g_entry[0]``, 288.8 ps mean,
95.2 ps of slew at its input), whose root buffer stands left of the
accumulator column at x 56.6 to 65.0 um and whose leaves stand right of
it, both within its height: the tree stage keeps only the leaves of
split buffers on their side, and a gated tree's leaves cannot move to
another tree's root. On this tree stage 22 clock nets still reach across
a column within its height: six nets of the tree's upper levels (to
split buffers and register files' buffers), the six root nets of the
drain's first queue's gated trees and four of their leaf nets, five
leaf nets of the register tree with one to three of their registers
across, and one net to the clock gates of the drain's second queue. Routing repair then gave setup +27.8 ps, hold
+6.5 ps, 43,500 cells and 319 hold buffers (the released tree: +17.9 ps,
+9.7 ps, 44,035 cells, 554 hold buffers), with the spread unchanged.

The detailed route (route-11, 3,499 s at 12 threads) ended with no
violation after 20,229, 5,139, 4,412, 880, 408 and 186 over its first six
passes, and on its extracted wires gave setup -14.2 ps, hold +1.8 ps and
a spread of 58.9 ps at SS (57.4 ps at FF). Of its 466 leaf buffers, 20
read more than 40 ps of slew at their inputs (53 of 465 on the released
tree's global routes), up to 98.6 ps; the latest is still the drain's
gated tree ``g_queue[0].g_entry[0]`` (265.0 ps mean, 75.6 ps of slew).

The ECO (eco-8) found 38 pins over the slew limit and two clock pins over
55 ps. It put six buffers in front of far loads, moved two of that gated
leaf's six registers to a copy of its buffer, and added 37 repair buffers
and 7 hold buffers. Its own route then gave setup +2.3 ps, hold +5.4 ps
and a spread of 43.8 ps at SS (34.5 ps at FF), but 48 pins over the
320 ps slew limit, on four ``u_split`` nets that the round's repair had
made (``u_split/net7620``, 26 loads behind ``u_split/wire7626``, worst
455.0 ps at ``u_split/_19020_/B``). The slice's sign-off in the run
(signoff-10) failed on that alone:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 55 s
   slew/func/SS: 48 pins over; worst u_split/_19020_/B 0.455 ns (at most 0.32)
   SIGNOFF FAIL cte_slice (not signed off): 27 passed; failed: electrical

A second ECO round (bc4fe66, ``slice-eco2``) runs ``flow/eco.tcl`` again
on the first round's route, with its swaps applied. In the same build
folder (``make slice-eco2``, 1,490 s) it put the four nets' far loads
behind four buffers, routed the eight changed nets and the slice again,
and gave setup +3.6 ps, hold +5.8 ps, no pin over the slew limit and a
spread of 43.8 ps at SS (34.5 ps at FF).

Before and after
~~~~~~~~~~~~~~~~

Spread of the slice's clock sinks (ps, from the tree's first buffer;
flat: inside the slice instance with the widest spread, from the clock
insertion check) and hold buffers added at each stage. Before: the
released tree (tree stage and global routes rebuilt in this session at
2e10456's scripts; route-10, eco-7 and rebudget-6 from their records).
After: the release 1.1 run.

====================== ============ ============ =================== ===================
point                  before SS    before FF    after SS            after FF
====================== ============ ============ =================== ===================
tree stage             51.4         32.9         36.2                22.3
global routes          76.1         64.8         69.0                67.7
routed (extracted)     not read     not read     58.9                57.4
after the ECO          75.5 (eco-7)              43.8 (two rounds)   34.5
flat, inside a slice   75.5         66.9         43.8 (rebudget-9)   34.5
====================== ============ ============ =================== ===================

====================== ================= =================
hold buffers           before            after
====================== ================= =================
tree stage             3,495             3,082
global route repair    554               319
ECO                    not recorded      7, then 0
====================== ================= =================

The picture ``runs/pictures/cte_slice_clock_release11_eco.png`` draws the
routed clock nets of the second ECO round over the usage of M2 to M5 per
2 um tile from the routed wires, with the 20 latest leaves in red and the
20 earliest in green, as the released tree's picture does from its
guides.

In the new picture the latest leaves gather in the second bank between
the accumulator columns at x 56.6 to 65.0 um and 87.9 to 96.3 um, under
three split nets (3827, 3828 and, in the splitter, 3814); the earliest
are 15 gated trees of the drain's queues in the upper half, three of
the steering queues' and two others. No tile of the routed slice reaches
100% (highest 95%).
