Slice routing
=============

Run: ``make slice-grt`` at 8 threads and ``make slice-route`` at 12 on the clock
tree of 19:10 UTC (``make slice-cts`` on the constraints that leave
``scan_en`` free in the flow, so that placement buffers its net and the
shift paths get hold repair). Synthesis, floorplan, grid, placement and tree
were kept by their stamps. Both stages load the slow and fast corners. The
global stage routes signals on M2 to M5 with the capacity adjustments of
``SLICE_GRT_ADJUST`` (0.3 on M2, 0.2 on M3, 0.15 on M4 and M5), times the
routed wires, repairs slew, setup and then hold with the 6 ps margin, swaps
SLVT back to LVT where it is over its share, legalizes and routes the moved
nets again. It writes ``6_grt.odb``, from which the detailed stage starts.

.. image:: pictures/slice_route.png

The picture is of ``6_final.odb``, written by ``scripts/layout_picture.py``
with the colours of the placement picture. The splitter (green) fills the
south half around the four weight memories.

Starting point
--------------

The tree that routing starts from has ``scan_en`` on one port buffer, where
the first tree had 5,002 loads on the port. Its figures
(``build/cte_slice/reports/cts_summary.txt`` and ``cts_insertion.txt``)::

  setup_wns_ps       1.2
  hold_wns_ps        3.1
  cells              42149
  hold_buffers       2365
  slow     sinks 4952  insertion min 194.1  max 258.9  mean 225.6  spread 64.8 ps

Insertion is within the 350 ps limit. The spread is 4.8 ps over the 60 ps
share of the skew, which was left for the next tree run.

Global route
------------

Global routing took 3 min 29 s after 3 min 31 s of pin access, and left no
overflow. M5 carries little, so there is room to move long nets up::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              365187        161009           44.09%             0 /  0 /  0
  M3              532000        208453           39.18%             0 /  0 /  0
  M4              448662        120970           26.96%             0 /  0 /  0
  M5              428109         42334            9.89%             0 /  0 /  0
  Total          1773958        532766           30.03%             0 /  0 /  0

A first trial on the tree of the first run, with 0.5 on M2, 0.3 on M3 and
0.2 on M4 and M5, was still resolving overflow after 39 extra iterations of
the router and was stopped. The adjustments were lowered to the values above.

Timed on the routed wires before repair, setup was at -247.9 ps. The worst
paths run from the splitter's weight registers to the write data of its
weight memories. The weight register drives 37.6 fF at 493 ps of slew, and
the last buffer drives 52.2 fF to the memory pin at 502 ps
(``build/cte_slice/reports/grt_before_repair_setup_paths.txt``)::

     5   37.6  493.4  219.3  800.7 ^ u_split/u_share.in_weights[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   52.2   29.5   38.4 1695.3 v u_split/place2063/Y (BUFx5_ASAP7_75t_L)
               502.1  223.4 1918.7 v u_split/g_ram[0].u_ram.u_macro/wdata_in[57] (fakeregfile_128x64)
                             -247.9   slack (VIOLATED)

``repair_design`` buffered the 70 nets over the slew limit (125 buffers),
after which setup stood at -150.4 ps on 104 endpoints. Setup repair took it
to +0.6 ps, and hold repair inserted 339 buffers. Legalization and the
incremental route then left six endpoints at -23.9 ps
(``build/cte_slice/reports/grt_setup_endpoints.txt``)::

  u_split/u_share.product_shares[143]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1661.4 1685.2  -23.9 (VIOLATED)
  u_split/u_share.product_shares[141]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1668.6 1686.3  -17.7 (VIOLATED)
  u_split/u_share.product_shares[142]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1667.3 1678.2  -10.9 (VIOLATED)
  u_split/u_share.product_shares[140]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1668.7 1674.8   -6.1 (VIOLATED)
  u_steer/g_queue[2].g_entry[7].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1516.3 1517.8   -1.5 (VIOLATED)
  u_steer/g_queue[0].g_entry[4].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1522.2 1522.3   -0.1 (VIOLATED)

The worst is a product of the splitter. Its weight register is clocked at
581.9 ps from a leaf under ``clkbuf_4_8__f_clk_regs``, and the product
register at 508.2 ps from an early leaf, so 73.7 ps of the tree's spread
(30 ps after reconvergence pessimism) works against a path that is 23
cells deep. The other two are the clock gate enables that the clock tree
record names. The hold margin came out at +5.4 ps at the fast corner. The
figures were within 30 ps of met, so detailed routing went ahead.

=========================== ===================== ===================== ==========
figure                      clock tree            global route          target
=========================== ===================== ===================== ==========
setup WNS, TNS (slow)       +1.2 ps, 0.0 ps       -23.9 ps, -60.1 ps    met
hold WNS, TNS (fast)        +3.1 ps, 0.0 ps       +5.4 ps, 0.0 ps       met
overflow                    not routed            0
cells                       42,149                42,627                52,000
utilization                 48.7%                 49.1%                 53%
stage run time              463 s                 1,200 s
=========================== ===================== ===================== ==========

The utilization at global route is that of a fill trial on ``6_grt.odb``,
which counted 5,810.9 um2 of cells and taps.

Detailed route
--------------

The first detailed route was stopped by the kernel for lack of memory, at
17.5 GB in its iteration 1, while other jobs on the machine held about
26 GB. It was started again from ``6_grt.odb`` with the same settings at
20:19 UTC. Pin access took 4 min 3 s and iteration 0 took 21 min 34 s. It
left 15,828 violations, most of them end-of-line keep-outs and shorts on
M2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0    169      0    106      0
  EOL                  0    880      0    176      0    119      0      8
  Metal Spacing       63    383      0    998      0    385      0     35
  Recheck             14   2412      0   1428      0    372      0     52
  Short                0   1461     47    429     12    383      6     13
  eolKeepOut           0   4707      0    588      0    558      0     24

Iteration 1 took 35 min 23 s at a peak of 17.3 GB and left 3,348::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0     82      0     29      0
  EOL                  0    219      0     65      0     50      0      0
  Metal Spacing       27     81      0    479      0    138      0      5
  Recheck              2    111      0     75      0      9      0      0
  Short                0    197      6    120      2    142      1      5
  eolKeepOut           0    999      0    218      0    280      0      6

That run was lost at 21:42 UTC, with iteration 2 at 70%, when the process
that had started it ended and took its jobs along. The detailed stage then
got a thread count of its own (``SLICE_ROUTE_THREADS``, 12), and was run
again from ``6_grt.odb`` at 21:44 UTC. It ended at 23:16 UTC after 87 min
28 s of routing (12 h 36 min of CPU) at a peak of 18.9 GB, with no
violation left:

========= ========== ==========
iteration violations minutes
========= ========== ==========
0         15,828     21
1         3,348      21
2         2,263      17
3         159        about 10
4         49
5 to 6    2
7         0
========= ========== ==========

``check_antennas`` found no violation. Timed with parasitics from
``extract_parasitics`` (the kit's ``rcx_patterns.rules``), at both corners
(``build/cte_slice/reports/route_summary.txt``)::

  setup_wns_ps       -45.0
  setup_tns_ps       -448.0
  hold_wns_ps        2.8
  hold_tns_ps        0.0
  cells              42627

Setup lost 21 ps from global route. The worst path is still a product of
the splitter (``build/cte_slice/reports/route_setup_paths.txt``). Its weight
register is clocked at 540.9 ps, 69.3 ps after the product register at
471.6 ps, and its ``QN`` drives 18.8 fF through two buffers at 247.6 ps of
slew::

    10   33.8   45.1   33.3  495.6 ^ clkbuf_4_8__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    22   14.4   22.5   43.8  539.3 ^ clkbuf_leaf_149_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     5   18.8  247.6  151.8  692.8 ^ u_split/u_share.in_weights[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   14.6  343.6  152.7 1228.7 ^ u_split/_17754_/Y (AOI221x1_ASAP7_75t_R)
                51.3    1.5 1667.4 ^ u_split/u_share.product_shares[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            1622.4   data required time

=========================== ===================== ===================== ===================== ==========
figure                      clock tree            global route          detailed route        target
=========================== ===================== ===================== ===================== ==========
setup WNS, TNS (slow)       +1.2 ps, 0.0 ps       -23.9 ps, -60.1 ps    -45.0 ps, -448.0 ps   met
hold WNS, TNS (fast)        +3.1 ps, 0.0 ps       +5.4 ps, 0.0 ps       +2.8 ps, 0.0 ps       met
routing violations                                                      0                     0
antenna violations                                0                     0                     0
cells                       42,149                42,627                42,627                52,000
=========================== ===================== ===================== ===================== ==========

Sign-off
--------

``signoff run signoff/cte_slice.toml -j 6 --record`` ran on ``6_final.odb``
and ``6_final.gds`` from 23:19 to 00:04 UTC and ended in SIGNOFF FAIL, with
20 checks passed and 7 failed. Its figures are in ``runs/signoff.csv``, and
each failed item stands in ``signoff/pending`` with its figure.

=========== ======= =====================================================================
check       verdict what it found
=========== ======= =====================================================================
lvs         pass    7 of 7 items, GDS equal to the database
drc         pass    258 rules of the kit's deck
equiv       pass    final netlist equal to the synthesized one
routing     pass    5 of 5 items
power       pass    60.83 mW on the workload run at TT, 100% of 152,954 pins annotated
coverage    pass    lines and branches
mutants     pass    both draws
gatesim     fail    every run, both netlists: ``upl lane 0 drives reserved bits 110``
                    in its first cycle
rtl         fail    ``cr_ready[1]``, 1,653 of 4,900 register next states and 45
                    register-file inputs differ from the RTL
structure   fail    reserved ``cr_data`` bits, ``test_mode`` and reserved ``up_data``
                    bits not listed (listed since, and ``--only structure`` passes)
ir          fail    1.35% on VDD, 1.37% on VSS, against 1.0%
slack       fail    setup -45.0 ps (34 endpoints), hold -0.3 ps (one scan path)
clocks      fail    slew 106.0 ps against 60 ps at 49 clock pins (TT)
electrical  fail    45 pins over the 320 ps slew limit (SS), in the splitter
=========== ======= =====================================================================

A second run of the same command on the same layout, from 01:38 to 02:25
UTC on 2026-12-22 with the bench of 79a6c91, ended in SIGNOFF FAIL with 21
checks passed, five open under their pending rows (``rtl``, ``ir``,
``slack``, ``clocks``, ``electrical``) and one failed: ``gatesim`` passed
all 16 of its runs, and failed only because its pending row no longer
covered a miss, so the row was removed. A third run from 04:31 to 05:05
UTC, with that row gone, ended in SIGNOFF OPEN: 22 checks passed, and
``rtl``, ``ir``, ``slack``, ``clocks`` and ``electrical`` open under their
rows, with the same figures. The gate-level failure of the
first run lay in the bench, and the ``rtl`` mismatch in the names that
synthesis gave the flops; neither needs an RTL change. Both are traced in
`Slice netlist against the RTL <rtl_check.rst>`_. The layout of this pass
predates the synthesis fix, so its ``rtl`` item stays open until the slice
is synthesized again.

=========== ======= =====================================================================
check       verdict second run (02:25 UTC)
=========== ======= =====================================================================
gatesim     pass    16 runs (8 tests, 4 starts, both netlists); the stale pending row failed
rtl         open    the same figures as the first run
mutants     pass    both draws, with the bench of 79a6c91
ir          open    1.35% on VDD, 1.37% on VSS (9.47 and 9.58 mV)
slack       open    setup -45.0 ps (34 endpoints, TNS -448 ps); hold -0.3 ps
clocks      open    106.0 ps at 49 of 4,936 clock pins (TT)
electrical  open    45 pins over 320 ps, worst 348.9 ps at ``u_split/place3291/A``
=========== ======= =====================================================================

Open
----

The slice misses setup by 45.0 ps on 448 ps of total negative slack, all
of it measured by the flow's own extraction; sign-off has not timed it yet.
The first thing to fix is the spread of the tree (64.8 ps at the slow
corner), whose late leaves launch the splitter's weight registers.
Balancing those leaves, a setup margin of about 25 ps in the repair after
the tree, and a stronger flop or a buffer on the weight registers' ``QN``
would each take the products of the splitter out of the worst paths. The
remaining misses can then be repaired by an ECO stage on the routed
database. The router needs about 19 GB at 12 threads and must run alone
beside at most one other large job.

The stream of the GDS stops on any reader warning but that of the DEF
units. ``make slice-finish-cases`` held it to two bad inputs in
``tests/cases/slice_finish`` on the global-route checkpoint, and both
stopped it: without the SLVT cell layouts (72 empty cells), and with a
technology LEF that cannot be found (65 warnings, the first
``Cannot determine routing layers for via: VIA23_1_3_36_36``).
