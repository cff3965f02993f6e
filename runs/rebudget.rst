Rebudget from the closure layouts
=================================

The first budget table was made on the outlines of the first pass, so it was
made again on the closure layouts before any budget was revised. The inputs
are sign-off's layout and parasitics of the slice (signoff-3, scripts of
ce91f00, on the 16,000 um2 outline) and of the top on that slice's routed
views (route-7, scripts of ce91f00). Both were copied aside before the
top's next sign-off run, which empties its folder, and timed from the
copies:

.. code-block:: text

   make flat-timing FLAT_TOP_OUT=build/flat/closure1_inputs/top \
     FLAT_SLICE_OUT=build/flat/closure1_inputs/slice FLAT_RUN=build/flat/closure1 \
     FLAT_THREADS=8 FLAT_JOBS=4
   make flat-insertion (same inputs) FLAT_THREADS=4 FLAT_JOBS=2

Each of the four timing sessions took 487 to 535 s at two threads, and the
slow insertion session had its timing updated after 416 s. The table is `Slice port budgets, first
round <budget_table.rst>`_.

Flat timing
-----------

The block's own paths close except the slice's internal setup miss, which
reads the same as in the slice alone:

.. code-block:: text

   func_slow  block setup: WNS -18.4 ps, TNS -288.2 ps
   func_slow  block hold: WNS 8.4 ps, TNS 0.0 ps
   func_fast  block hold: WNS 3.4 ps, TNS 0.0 ps
   func_slow  flat_timing: 50 port and slice pairs miss their budget
   func_fast  flat_timing: 11 port and slice pairs miss their budget
   shift_slow flat_timing: 68 port and slice pairs miss their budget
   shift_fast flat_timing: 64 port and slice pairs miss their budget
   flat_timing: wrote runs/budget_table.rst, 32 ports miss their budget

The misses fall into five groups.

====================== ============================= ====================
group                  worst figure against budget   instances
====================== ============================= ====================
link inputs, maximum   556.3 against 550 ps          south rows (4 to 7)
link inputs, minimum   -31.5 against -20 ps          north rows (0 to 3)
spine outputs, minimum -66.5 against -20 ps          every row
spine inputs, maximum  601.0 against 450 ps          row 2 for the most
                                                     part
link ports, shift mode 2,586.3 against 2,500 ps      every row
====================== ============================= ====================

The spine outputs are ``up_data``, ``cfg_rsp_*``, ``init_done`` and
``scan_out``, and the spine inputs ``dn_*``, ``cfg_req_*``, ``rst_n`` and
``scan_in``.

Clock arrival
-------------

``make flat-insertion`` at the slow corner:

.. code-block:: text

   group                    pins  clk pin      min     mean      max   spread   inside
   spine clk                3247        -    499.5    530.3    549.4     49.9        -
   g_slice[0].u_slice       5397    268.8    495.3    520.3    572.0     76.7    303.2
   g_slice[4].u_slice       5397    247.8    469.1    494.0    545.5     76.5    297.7
   block clk               46423        -    469.1    508.3    572.3    103.2        -
   clock_insertion: PASS insertion: latest clk arrival 572.3 ps, limit 595 ps
   clock_insertion: FAIL skew: 103.2 ps over 46423 clk pins, limit 100 ps
   clock_insertion: FAIL slice_spread: 76.7 ps inside g_slice[2].u_slice, limit 60 ps
   clock_insertion: FAIL slice_pins: 21.2 ps between the eight slice clock pins, limit 20 ps
   clock_insertion: FAIL spine_offset: spine clk mean 530.3 ps is 23.7 ps after the slices' mean 506.6 ps, window 0 to 20 ps

At the fast corner the skew is 86.0 ps, and the slice spread 61.3 ps.

The top's clock path to the slice pins, read in OpenROAD on the top's routed
database with the same parasitics (slow corner, late arrival), shows where
the pins lose their balance:

.. code-block:: text

     2    9.2   76.8   31.8   31.8 ^ clk (in)
     1   13.0   15.3   30.7   62.5 ^ clkbuf_slice_root/Y (BUFx12f_ASAP7_75t_L)
     2   16.7   16.0   55.4  117.8 ^ clkbuf_slice_trunk_1/Y (BUFx12f_ASAP7_75t_L)
     2   25.5   31.5   70.0  187.9 ^ clkbuf_slice_centre/Y (BUFx12f_ASAP7_75t_L)
     4   31.5   38.8   60.4  248.2 ^ clkbuf_slice_north/Y (BUFx12f_ASAP7_75t_L)
               126.9   40.9  289.1 ^ g_slice[0].u_slice/clk (cte_slice)
     4   28.7   39.6   57.7  245.5 ^ clkbuf_slice_south/Y (BUFx12f_ASAP7_75t_L)
                73.5   21.0  266.5 ^ g_slice[4].u_slice/clk (cte_slice)

The routed wires of the slice branch, summed by layer from the top's DEF:

======================== ========================================= =========
net                      length by layer (um)                      total (um)
======================== ========================================= =========
``clknet_slice_root``    M2 1.1, M3 104.1                          105.2
``clknet_slice_trunk_1`` M2 3.4, M3 105.7, M4 0.6                  109.7
``clknet_slice_centre``  M2 1.3, M3 212.4                          213.7
``clknet_slice_north``   M2 10.5, M3 110.1, M4 73.9, M6 14.6, M7   210.3
                         1.2
``clknet_slice_south``   M2 57.5, M3 107.5, M4 27.5                192.5
======================== ========================================= =========

The trunk that the plan puts on M7 was routed on M3, because the top gave
its clocks the signal layers (M2 to M7). Each segment of 105 to 213 um
therefore took 55 to 70 ps, and the north branch, on a longer route, gave
its pins 126.9 ps of slew against the south's 73.5 ps. The clock tree
stage's estimate, with M5's resistance, had put the pins at 275 to 282 ps
with north and south equal. The flat session also puts each slice's
registers 15 to 20 ps later behind its pin (246.2 to 251.5 ps) than the
slice's view (231.6 ps), which is written without a driver on the clock
pin. The pin's slew accounts for it: the same routed slice, timed alone on
the views' parasitics with a transition set on ``clk``, puts the mean at
231.6 ps with an ideal edge, 237.6 ps at 21 ps and 249.4 ps at 100 ps
(OpenROAD on route-6's database). The signoff extraction and the views'
extraction give the same 231.6 ps. The views now measure the insertion at
the 21 ps that the top's row taps give the pin (2d6d4da).

Inside the slice, the routed tree spreads 76.7 ps against the 53.0 ps of its
clock tree stage. Comparing each register's arrival in the routed slice
with that of its clock tree stage, 24 leaves near the outer edge are 15 to
51 ps later, because their upper nets were routed up to twice their
placement length (``clknet_3_0_0_clk_regs``: 77 um routed, 9.2 fF estimated
and 17.7 fF extracted). The 23 pins over the clock slew limit hang on one
leaf buffer that the tree builder placed 20 um from its eight registers.

Revision
--------

The revised slice constraints of both modes (7189d30 and the window after
it) carry each port group's worst figure plus 15 ps, and a group that lies
well inside its first budget keeps it. The plan derives the margin and
gives every group's figures (*Jarosite-CTE plan*, Port budgets, Revised
slice budgets). The slice's source latency window moves from 225 to 245 ps
to 250 to 270 ps, around the flat pins' 247.8 to 269.1 ps, and the tree
inside the slice is held to 325 ps so that the latest register stays within
595 ps.

What follows from this run:

- The slice is closed again against the revised set, with each leaf buffer
  moved onto its registers and the early leaves delayed to within 25 ps of
  the latest (flow/cts.tcl).
- The top's clocks that drive only buffers route on M5 to M7, and each row
  gets its own tap, so that the branches leave the signal layers
  (flow/route_top.tcl, flow/cts_top.tcl). The top is then assembled again on
  the re-closed slice and timed flat a second time against the revised
  table.

Not run here: sign-off's DRC, LVS and IR drop of the top on these layouts
ran separately (`Top closure on the 16,000 um2 slice <top_closure.rst>`_).

Second flat run
---------------

The second flat run times the re-closed slice (route-9, sign-off's layout
and parasitics of signoff-4, scripts of cf6a707) inside the top assembled
on that slice's views (route-9 of the top, scripts of cf6a707 with the
clock fixes, sign-off's layout and parasitics of its run on 2026-12-23).
Both were copied aside, and the run was made from the copies:

.. code-block:: text

   make flat-timing flat-insertion FLAT_RUN=build/flat/route9 \
     FLAT_SLICE_OUT=build/signoff_saved/cte_slice_signoff4 \
     FLAT_TOP_OUT=build/signoff_saved/jarosite_cte_signoff3 FLAT_THREADS=4

It ran from 15:30 to 15:55 UTC, 537 to 539 s a session at two threads,
and wrote the revised table (`budget_table_revised.rst`):

.. code-block:: text

   func_slow  block setup: WNS -2.1 ps, TNS -17.0 ps
   func_slow  block hold: WNS 1.9 ps, TNS 0.0 ps
   func_fast  block hold: WNS -0.6 ps, TNS -0.9 ps
   flat_timing: wrote runs/budget_table_revised.rst, 1 ports miss their budget
   flat-timing: shift_fast exit 1, flat_timing: 1 port and slice pairs miss their budget

Every port of every instance meets its revised budget in both modes at both
corners but one. The minimum of ``up_valid`` in shift mode reads -4.3 ps in
``g_slice[1].u_slice`` at the fast corner against its budget of 0 (16.6 to
40.8 ps in the other seven). The same figure meets the functional budget of
-20 ps, and the first round read 14.9 ps there. The path at the top was
not read in this run, so the cause of the 19 ps change is not known. The
top's own hold repair cannot see the miss, because it times the
slice by its Liberty view, whose clock-to-output is longer than the budget.
By the rule of the rebudget the budget stays, and the top's ECO stage puts
two buffers on the top's net behind this pin (ecef3af). The block's setup
miss of 2.1 ps is the slice's internal endpoint of route-9 in each
instance, and the hold miss of 0.6 ps is the top's own scan input that its
sign-off also found.

Clock insertion and skew on the same pair (``make flat-insertion``):

============================== ========= ============== ===============
figure                         limit     slow corner    fast corner
============================== ========= ============== ===============
latest ``clk`` register        595 ps    554.4 ps       365.2 ps
latest ``axi_clk`` register    700 ps    483.2 ps       267.7 ps
inside a slice                 350 ps    294.0 ps       197.3 ps
skew over 46,423 clock pins    100 ps    88.9 ps        79.5 ps
spread inside a slice          60 ps     **75.2 ps**    **66.7 ps**
slice clock pins apart         20 ps     8.3 ps         6.4 ps
spine mean after the slices'   0 to 20   5.6 ps         **-5.2 ps**
============================== ========= ============== ===============

The skew across the block is now within 100 ps (103.2 ps in the first run),
and the slice pins and spine band within their shares at the slow corner.
The slice's own spread stays over its 60 ps share, at the drain queue's
late leaves near the slice's north edge, so the block meets its skew limit
with the margin that the pins and the spine leave. The fast corner is
reported only. Not run here: the flat run on the ECO'd slice and top.

Third flat run: eco-6 inside route-11
-------------------------------------

The third flat run (rebudget-3, 2026-12-23 23:55 to 00:21 UTC) timed the
slice's eco-6 inside the top's route-11, from sign-off's netlists and
parasitics of each (the slice's first sign-off run of eco-6, saved before
it was stopped and run again for a stale pending row, and the top's
signoff-4):

.. code-block:: text

   make flat-timing flat-insertion FLAT_RUN=build/flat/route11 \
     FLAT_SLICE_OUT=build/signoff_saved/cte_slice_signoff6 \
     FLAT_TOP_OUT=build/signoff_saved/jarosite_cte_signoff4

.. code-block:: text

   func_slow  block setup: WNS 5.0 ps, TNS 0.0 ps
   func_fast  block hold: WNS 1.9 ps, TNS 0.0 ps
   shift_fast block hold: WNS 1.9 ps, TNS 0.0 ps
   flat_timing: wrote runs/budget_table_revised.rst, 0 ports miss their budget
   flat-timing: func_slow, func_fast, shift_slow and shift_fast exit 0,
     PASS budget: every budgeted slice port is met in all eight slices

Every port of every instance meets its revised budget in both modes and at
both corners (``runs/budget_table_revised.rst``, now from this run). The
minimum of ``up_valid`` in shift mode at the fast corner reads 4.3 ps in
``g_slice[1].u_slice`` against its budget of 0, where the second flat run
read -4.3 ps; the top's ECO, which would have delayed it, did not run, and
route-11's hold repair to 30 ps on its global routes is the change on the
top's side. The block meets setup and hold flat.

Clock insertion and skew on the same pair:

============================== ========= ============== ===============
figure                         limit     slow corner    fast corner
============================== ========= ============== ===============
latest ``clk`` register        595 ps    570.0 ps       372.6 ps
latest ``axi_clk`` register    700 ps    486.2 ps       269.2 ps
inside a slice                 350 ps    294.9 ps       197.9 ps
skew over 46,423 clock pins    100 ps    94.6 ps        83.8 ps
spread inside a slice          60 ps     **75.5 ps**    **66.9 ps**
slice clock pins apart         20 ps     10.3 ps        8.1 ps
spine mean after the slices'   0 to 20   3.6 ps         **-7.2 ps**
============================== ========= ============== ===============

The slice's spread stays over its 60 ps share (``g_slice[2]``), and the
block's skew is within 100 ps with 5.4 ps to spare. The fast corner is
reported only.

Fourth flat run: eco-7 inside route-12
--------------------------------------

``make signoff`` at 3b04eaa ran flat timing and the clock insertion check
on its own sign-off outputs of both levels (rebudget-4, 05:06 to 05:53 UTC
on 2026-12-24, ``build/flat/final``), so ``runs/budget_table_revised.rst``
now comes from this run.

.. code-block:: text

   func_slow  block setup: WNS 0.1 ps, TNS 0.0 ps
   func_fast  block hold: WNS 1.9 ps, TNS 0.0 ps
   shift_fast block hold: WNS 1.9 ps, TNS 0.0 ps
   flat_timing: FAIL budget: g_slice[4].u_slice cfg_req_addr max: 504.1 ps against 502 ps (cfg_req_addr[9])
   flat_timing: FAIL budget: g_slice[1].u_slice up_valid min: -4.9 ps against 0 ps (up_valid)
   flat_timing: wrote runs/budget_table_revised.rst, 2 ports miss their budget

Two port and instance pairs miss, both on the top's
side of the boundary, which route-12 laid out again with the buffers beside
the far slice outputs: ``cfg_req_addr[9]`` reaches ``g_slice[4]`` 2.1 ps
late at the slow corner, and ``up_valid`` of ``g_slice[1]`` in shift mode
at the fast corner is 4.9 ps short of its minimum, the same port that
missed by 4.3 ps in the second flat run and met by 4.3 ps in the third.
The requirements allow one rebudget, so both are to be mended in the top's
layout: the top's ECO stage already holds a delay for ``up_valid`` of
``g_slice[1]`` (``TOP_ECO_SLICE_OUTPUTS``), which no default run uses.

============================== ========= ============== ===============
figure                         limit     slow corner    fast corner
============================== ========= ============== ===============
latest ``clk`` register        595 ps    561.2 ps       370.7 ps
latest ``axi_clk`` register    700 ps    484.3 ps       267.9 ps
inside a slice                 350 ps    294.8 ps       197.9 ps
skew over 46,423 clock pins    100 ps    94.7 ps        82.3 ps
spread inside a slice          60 ps     **75.5 ps**    **66.9 ps**
slice clock pins apart         20 ps     10.3 ps        8.1 ps
spine mean after the slices'   0 to 20   6.2 ps         **-5.1 ps**
============================== ========= ============== ===============

The fast corner is reported only, as before.

Fifth flat run: eco-7 inside route-13
-------------------------------------

``make signoff`` at bc0ba3c (the top's route-13, whose repair times every
slice port against its budget, *Top closure*, Route-13) ran flat timing and
the clock insertion check on its sign-off outputs (rebudget-5, 2026-12-24
from 08:34 UTC, ``build/flat/final``):

.. code-block:: text

   func_slow  block setup: WNS 5.0 ps, block hold: WNS 17.3 ps   PASS budget
   func_fast  block hold: WNS 1.9 ps                             PASS budget
   shift_fast block hold: WNS 1.9 ps                             PASS budget
   shift_slow flat_timing: 12 port and slice pairs miss their budget
   shift_slow flat_timing: FAIL budget: g_slice[0].u_slice cr_ready max: 2539.5 ps against 2532 ps (cr_ready[0])
   shift_slow flat_timing: FAIL budget: g_slice[0].u_slice bnd_valid max: 2536.8 ps against 2532 ps (bnd_valid[1])
   shift_slow flat_timing: FAIL budget: g_slice[0].u_slice bnd_data max: 2538.2 ps against 2532 ps (bnd_data[74])

Both misses of rebudget-4 are gone: ``cfg_req_addr`` now reaches
``g_slice[4]`` at 454.9 ps against 502 ps, and ``up_valid`` of
``g_slice[1]`` reads 44.9 ps against its minimum of 0. Twelve new pairs
miss, all in shift mode at the slow corner and all on the link outputs
(``cr_ready``, ``bnd_valid``, ``bnd_data``) of the north slices 0 to 3, by
up to 7.5 ps against their 2,532 ps; the south slices meet the same
budget on ``cr_ready`` by 1.3 to 2.7 ps. Every link output of every slice now passes a
hold buffer (BUFx2) ahead of its port buffer, which route-12 did not have:
the budgets' shift-mode minimum of 0 on those outputs, with the routing
stage's 30 ps of hold margin, put them there, and they made the paths
about 26 ps longer (``cr_ready`` of ``g_slice[0]`` reads 509.5 ps in
functional mode against 483.2 ps in rebudget-4). The repair did not see
the cost, because ``flow/budgets_top.tcl`` timed only the functional
maximums, which leave those outputs 550 ps. A shift-mode maximum on a port
whose top path ends at a block port is tighter: the block's own link budget
is 470 ps in functional mode and 2,500 ps in shift mode, so the slice's
2,532 ps stands for 502 ps in the functional session. The script now times
that (af665b6), and the top is built again on it (route-14).

The budget table in ``runs/budget_table_revised.rst`` was regenerated by
this run and is replaced by the next one.

============================== ========= ============== ===============
figure                         limit     slow corner    fast corner
============================== ========= ============== ===============
latest ``clk`` register        595 ps    558.6 ps       368.3 ps
latest ``axi_clk`` register    700 ps    486.8 ps       269.5 ps
inside a slice                 350 ps    294.8 ps       197.8 ps
skew over 46,423 clock pins    100 ps    87.5 ps        77.8 ps
spread inside a slice          60 ps     **75.5 ps**    **66.9 ps**
slice clock pins apart         20 ps     8.9 ps         6.9 ps
spine mean after the slices'   0 to 20   6.7 ps         **-5.5 ps**
============================== ========= ============== ===============

The fast corner is reported only, as before.

Sixth flat run: eco-7 inside route-14
-------------------------------------

The release 1.0 run (``make signoff`` from a clean checkout of 4213929,
*Full sign-off runs*) ran flat timing and the clock insertion check on its
sign-off outputs (rebudget-6, 2026-12-24 from 10:34 UTC,
``build/flat/final``), with the top's route-14, whose repair times every
slice port against its budget, the link lanes' shift-mode maximums
included:

.. code-block:: text

   func_slow  block setup: WNS 5.0 ps, block hold: WNS 17.9 ps   PASS budget
   func_fast  block hold: WNS 1.9 ps                             PASS budget
   shift_slow block hold: WNS 17.9 ps                            PASS budget
   shift_fast block hold: WNS 1.9 ps                             PASS budget
   flat_timing: wrote runs/budget_table_revised.rst, 0 ports miss their budget

Every slice port meets its revised budget in all eight instances, in both
modes and at both corners, which is the exit criterion of the rebudget.
The tightest pair is ``cfg_req_wdata`` of ``g_slice[6]`` at 21.3 ps
against its shift-mode minimum of 0 (fast corner). The figures of
rebudget-4's two misses are 450.1 ps against 502 ps (``cfg_req_addr`` of
``g_slice[4]``) and 45.4 ps against 0 (``up_valid`` of ``g_slice[1]``, shift
mode), and the link outputs that rebudget-5 found late read at most
2,497.5 ps against 2,532 ps. The budget table in
``runs/budget_table_revised.rst`` comes from this run.

============================== ========= ============== ===============
figure                         limit     slow corner    fast corner
============================== ========= ============== ===============
latest ``clk`` register        595 ps    558.2 ps       368.0 ps
latest ``axi_clk`` register    700 ps    485.7 ps       268.7 ps
inside a slice                 350 ps    294.7 ps       197.8 ps
skew over 46,423 clock pins    100 ps    88.7 ps        77.3 ps
spread inside a slice          60 ps     **75.5 ps**    **66.9 ps**
slice clock pins apart         20 ps     9.6 ps         7.6 ps
spine mean after the slices'   0 to 20   7.0 ps         **-5.1 ps**
============================== ========= ============== ===============

The fast corner is reported only, as before. The slice's spread stays the
one open clock target (``signoff/pending``).

Seventh flat run: eco-9 inside route-15
---------------------------------------

The release 1.1 build (*Full sign-off runs*, Release 1.1 runs) ran flat
timing and the clock insertion check on eco-9, the slice's fourth attempt
at its clock spread (*Slice closure*, Clock spread at routing), inside the
top's route-15 (rebudget-7, 2026-12-25). Every slice port meets its
revised budget in all eight instances, in both modes and at both corners.
The block's setup is +3.7 ps (``func_slow``) and its hold +5.8 ps
(fast corner); the tightest pair is ``dn_valid`` of ``g_slice[6]`` at
9.6 ps over its shift-mode minimum (fast corner).

============================== ========= ============== ===============
figure                         limit     slow corner    fast corner
============================== ========= ============== ===============
latest ``clk`` register        595 ps    521.1 ps       not kept
latest ``axi_clk`` register    700 ps    486.3 ps       not kept
inside a slice                 350 ps    263.9 ps       not kept
skew over the clock pins       100 ps    67.2 ps        not kept
spread inside a slice          60 ps     43.8 ps        34.5 ps
slice clock pins apart         20 ps     3.0 ps         not kept
spine mean after the slices'   0 to 20   **-1.7 ps**    -10.5 ps
============================== ========= ============== ===============

The slice's spread is within its share at both corners. The spine's
registers sat 1.7 ps before the slices' mean at the slow corner, where
the top's tree stage had put them 9.8 ps after it: the routed spine tree
came out 19.8 ps earlier than its estimate and the slices' registers
8.3 ps earlier. 59b0a04 moves the spine's target by that offset
(``TOP_SPINE_FLAT_OFFSET``, *Jarosite-CTE plan*, clock section). The fast
corner figures marked 'not kept' were printed by the check but lost with
the machine before they were copied here.

Eighth and ninth flat runs: eco-11 inside route-17 and inside its ECO
---------------------------------------------------------------------

The release 1.1 run from an empty build folder (*Full sign-off runs*)
ran flat timing on eco-11 inside route-17 (rebudget-8): every slice port
met its revised budget in all eight instances, in both modes and at both
corners, with block setup +3.7 ps, but block hold at the fast corner read
-3.6 ps on five spine endpoints, as the top's sign-off did. After the
top's ECO (eco-1), the ninth flat run (rebudget-9, 2026-12-25) gives:

.. code-block:: text

   func_slow  block setup: WNS 3.7 ps, block hold: WNS 16.0 ps   PASS budget
   func_fast  block hold: WNS 4.8 ps                             PASS budget
   shift_slow block hold: WNS 16.0 ps                            PASS budget
   shift_fast block hold: WNS 4.8 ps                             PASS budget
   flat_timing: wrote runs/budget_table_revised.rst, 0 ports miss their budget

============================== ========= ============== ===============
figure                         limit     slow corner    fast corner
============================== ========= ============== ===============
latest ``clk`` register        595 ps    541.3 ps       337.2 ps
latest ``axi_clk`` register    700 ps    503.8 ps       278.3 ps
inside a slice                 350 ps    263.8 ps       170.1 ps
skew over 46,423 clock pins    100 ps    70.4 ps        46.4 ps
spread inside a slice          60 ps     43.8 ps        34.5 ps
slice clock pins apart         20 ps     3.0 ps         2.3 ps
spine mean after the slices'   0 to 20   19.2 ps        1.3 ps
============================== ========= ============== ===============

Every item passes at both corners. The spine sits 19.2 ps after the
slices' mean at SS, 0.8 ps inside the band's edge, where rebudget-8 of
the same tree before the ECO read 16.7 ps. The budget table in
``runs/budget_table_revised.rst`` comes from this run.

Tenth flat run, the mended design
---------------------------------

The tenth flat run (rebudget-10, 2026-12-26) is the first on a layout of
the mended RTL: the slice of 117199c (signoff-18) inside the top of
eco-3 with its Vt swap (signoff-14 of the top), at 8fbff50 with the flat
sessions of be1ed8c, which name their corner for the top constraints. Its
four sessions took about 5 minutes each, two at a time:

.. code-block:: text

   func_slow  block setup: WNS 0.5 ps, block hold: WNS 13.5 ps    PASS budget
   func_fast  block hold: WNS 3.0 ps                              PASS budget
   shift_slow block hold: WNS 13.5 ps                             8 port and slice pairs miss their budget
   shift_fast block hold: WNS 3.0 ps                              8 port and slice pairs miss their budget
   shift_slow flat_timing: FAIL budget: g_slice[0].u_slice scan_en max: 3265.4 ps against 2500 ps (scan_en)
   flat_timing: wrote runs/budget_table_revised.rst, 1 ports miss their budget

Every port meets its revised budget in functional mode at both corners.
In shift mode ``scan_en`` reaches the slice pins at 2,729.9 to 3,265.4 ps
(SS) against the slices' shift budget of 2,500 ps, in all eight slices.
The block takes ``scan_en`` at 2,500 ps, the least that the locked limits
allow on any port in shift mode, and its own buffer tree to the slices
adds up to 765 ps. ``scan_en`` is timed in shift mode only since c118d8a
(review row R33), so no earlier flat run saw this. The slices' shift
budget for it needs the rebudget: the slice meets setup in shift mode with
+5.3 ns (signoff-18), but its shift constraints are an input of the
slice's last ECO round and of the top's tree, route and ECO stages, so the
change rebuilds both levels. A trial that took ``scan_en`` at 1,500 ps at
the block (156360f) failed sign-off's sdc check against the locked limits
and was taken back.

``make flat-insertion`` on the same pair:

============================== ========= ============== ===============
figure                         limit     slow corner    fast corner
============================== ========= ============== ===============
latest ``clk`` register        595 ps    553.7 ps       350.2 ps
latest ``axi_clk`` register    700 ps    482.7 ps       266.9 ps
inside a slice                 350 ps    262.0 ps       170.8 ps
skew over 46,869 clock pins    100 ps    82.2 ps        58.7 ps
spread inside a slice          60 ps     48.8 ps        42.6 ps
slice clock pins apart         20 ps     10.5 ps        7.8 ps
spine mean after the slices'   0 to 20   25.9 ps        7.1 ps
============================== ========= ============== ===============

The spine's mean sits 25.9 ps after the slices' at SS (526.0 against
500.1 ps), outside the plan's band. The tree stage aims 11.5 ps beyond the
band's middle on its own estimate (``TOP_SPINE_FLAT_OFFSET``), a figure
read off the release 1.1 pair, where flat timing read the spine 19.2 ps
after; here the stage's estimate was 20.6 ps and flat timing read 5.3 ps
more. Both misses stand in the pending list.

Eleventh flat run, the scan-enable budget and the spine's aim
-------------------------------------------------------------

The eleventh flat run (rebudget-11, 2026-12-26) is on the layout of
9b45416 (*Full sign-off*, Run of the scan-enable budget and the spine's
aim): the slice of signoff-19, whose layout is signoff-18's, inside the
top of eco-5 and its Vt swap (signoff-17 of the top). The slices' shift
budget for ``scan_en`` is 3,500 ps, and the top's spine tree aims 3 ps
short of its band's middle on its own estimate. Its four sessions took
about 5 minutes each, two at a time:

.. code-block:: text

   func_slow  block setup: WNS 0.5 ps, block hold: WNS 19.7 ps     PASS budget
   func_fast  block hold: WNS 6.0 ps                               PASS budget
   shift_slow block setup: WNS 4516.8 ps, block hold: WNS 19.7 ps  PASS budget
   shift_fast block hold: WNS 6.0 ps                               PASS budget
   flat_timing: wrote runs/budget_table_revised.rst, 0 ports miss their budget

Every slice port meets its revised budget in all eight instances, in
both modes at both corners. ``scan_en`` reaches the slice pins at
2,729.7 to 3,270.0 ps at SS (``g_slice[7]`` to ``g_slice[0]``), against
3,500 ps; the top's tree for it is about the same as on the 8fbff50
layout (3,265.4 ps). Its minimum is 64.2 ps at FF, against 0.

``make flat-insertion`` on the same pair:

============================== ========= ============== ===============
figure                         limit     slow corner    fast corner
============================== ========= ============== ===============
latest ``clk`` register        595 ps    560.8 ps       352.2 ps
latest ``axi_clk`` register    700 ps    480.9 ps       265.6 ps
inside a slice                 350 ps    261.8 ps       170.7 ps
skew over 46,869 clock pins    100 ps    82.4 ps        62.5 ps
spread inside a slice          60 ps     48.7 ps        42.6 ps
slice clock pins apart         20 ps     12.2 ps        9.6 ps
slice clock pins (window)      250 to    269.1 to       165.9 to
                               270 ps    281.3 ps       175.6 ps
spine mean after the slices'   0 to 20   13.5 ps        0.7 ps
============================== ========= ============== ===============

The chain's run of ``make flat-insertion`` (13:01 UTC) passed every item
it then had. The window item was added to ``scripts/clock_insertion.tcl``
after that run, on reading the table: the requirements ask for a slice
constraint set whose clock latency window holds in all eight placements,
and the check judged the pins' spread but not their place. Run again on
the same pair, it fails at SS:

.. code-block:: text

   slow clock_insertion: FAIL slice_window: slice clock pins at 269.1 to 281.3 ps,
        window 250 to 270 ps of the slice constraints, 6 of 8 outside
        (g_slice[0].u_slice 281.3, g_slice[1].u_slice 281.0, g_slice[2].u_slice 280.5,
        g_slice[3].u_slice 280.3, g_slice[4].u_slice 270.0, g_slice[5].u_slice 270.1 ps)

The fast corner is reported, not judged, and there every pin lies before
the window, since the constraints give one window for every corner. The
case ``tests/cases/insertion/slice_window.tcl`` (window ending at 0 ps)
fails as expected in ``make flat-cases``. On the 8fbff50 layout the pins
were at 259.4 to 269.9 ps (rebudget-10), inside. The tree stage aims the
pins at the window's middle on its estimate, which read 253.0 to 253.4 ps;
routed, the north slices' pins (``g_slice[0]`` to ``[3]``) came out about
11 ps later than the south ones. The pins' spread, 12.2 ps, leaves a
range of 7.8 ps for their place, and by reckoning moving them earlier by
the 12.1 ps needed takes the link inputs' worst flat figure from 625.1 ps
to about 637 ps, against their budget of 639 ps. So the mend needs the
pins' aim calibrated to flat timing, as the spine's is, and the link
budgets rebudgeted with it, in a new layout of both levels. Every budget
counts from the slice registers' mean arrival, so by reasoning (no run
has shown it) no timing figure of either level depends on the window's
position, only on its width. The miss stands in the pending list.

Where the north pins lose their 11 ps was read in a session of its own on
the same pair at SS (``sta`` with ``scripts/flat_setup.tcl``, outside
make, 14:05 UTC), which walked back from each slice clock pin through the
slice branch's buffers, and in an ``openroad`` session on the top's
``6_final.odb`` for their places. Late rise arrivals at the buffers'
outputs, with the derates in:

.. code-block:: text

   clkbuf_slice_centre  (177.2, 213.8 um)  210.5 ps
   clkbuf_slice_north   (177.2, 319.9 um)  264.7 ps   row_0 298.0, row_1 297.3 ps
   clkbuf_slice_south   (177.2, 107.5 um)  255.7 ps   row_2 286.6, row_3 285.8 ps

The north and south buffers stand 106.1 and 106.3 um from the centre on
the spine's axis, so the 9.0 ps between the two branches does not come
from their places. The routed wire of the centre buffer's net
(``clknet_slice_centre``, 214.2 um), read from the database in an
``openroad -python`` session, takes the two branches on different layers:
to the north buffer 101.8 um of M5 straight up the axis and 2.8 um of M7
at its end; to the south buffer 61.1 um of M7, then 21.6 um of M5 and the
last 23.7 um on M3. The south branch thus runs mostly on M7, whose wider
wire has the lower resistance, and is the faster one, while the north one
runs on M5, as the buffer nets of both branches do (``clknet_slice_north``
and ``clknet_slice_south``, 106.1 and 106.3 um of M5). The router chose the
layers; the tree's estimate sees one layer for both and puts every pin at
253.0 to 253.4 ps, 16 to 28 ps before flat timing. The 8fbff50 layout
showed the same split between the branches, the north pins at 267.2 to
269.9 ps and the south ones at 259.4 to 260.5 ps (rebudget-10), about
10 ps earlier than here on both. A tree whose branch
nets are held to one layer, with the estimate taken on that layer, would
remove both differences; it was not built.

Every other item passes. The tree stage put the spine's mean 8.8 ps after the
slices' mean on its estimate (slices 491.6 ps, spine 500.4 ps), and flat
timing read 13.5 ps (slices 510.9 ps, spine 524.4 ps): 4.7 ps more,
against 5.3 ps on the 8fbff50 layout, so the aim of -3 ps
(``TOP_SPINE_FLAT_OFFSET``) put the spine 3.5 ps after the band's middle.
The fast corner is reported, not judged: there the spine sits 0.7 ps
after the slices, inside the band.

Trials of a split centre, outside make
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two trials on the 9b45416 placement (the top's ``4_place.odb``), in a
scratch clone and build folder that were not committed, changed
``flow/cts_top.tcl`` in two places: each branch got a centre buffer of its
own, both fed from the trunk's last net, so that each centre net runs
straight to one branch buffer as the branch buffers' own nets do; and the
slice pins were aimed 18 ps before the window's middle on the estimate
(``EXP_PIN_OFFSET`` -18 below):

.. code-block:: text

   foreach {name y rows} [list north $north_y {0 1} south $south_y {2 3}] {
     set centre_net [add_buffer $buffer clkbuf_slice_centre_$name $net {} $axis $centre_y]
     set branch_net [add_buffer $buffer clkbuf_slice_$name $centre_net {} $axis $y]
   ...
   set target [expr {($pin_min + $pin_max) / 2.0 + $::env(EXP_PIN_OFFSET)}]

The tree and routing stages ran with the flow's settings otherwise (the
first trial from 13:18 to 14:15 UTC on 6 and 7 threads); the ECO,
finishing and sign-off stages did not run. The routed top was then read
as flat timing reads a finished pair, but on the routing stage's netlist
and on the flow's own extraction of it. The same reading of 9b45416's own
route gives the final figures within 2 ps (pins 270.5 to 279.4 ps against
269.1 to 281.3 ps, spine 13.5 ps against 13.5 ps, latest register
560.4 ps against 560.8 ps), so it stands for the layout's figures at about
that accuracy.

============================== ================= ================= =================
figure at SS                   9b45416 (route)   trial 1 (route)   trial 2 (route)
============================== ================= ================= =================
``TOP_SPINE_FLAT_OFFSET``      -3                -3                7
slice pins, estimate           253.0 to 253.4    241.4 to 241.9    241.4 to 241.9
slice pins, flat               270.5 to 279.4    257.7 to 263.4    256.1 to 263.1
slice pins apart               8.9               5.7               7.0
slice_window                   FAIL (8 of 8)     PASS              PASS
spine after the slices' mean,  8.8               0.3               10.4
estimate
spine after the slices' mean,  13.5              -6.4 (FAIL)       9.4
flat
latest ``clk`` register        560.4             525.8             528.4
skew                           83.5              58.5              60.2
worst ``cr_data`` (max 639)    not read          637.7             639.3 (miss)
worst ``cfg_req_addr`` (502)   not read          501.0             501.2
route summary setup, hold      -23.5, -10.6      -37.0, -25.3      -39.7, -18.3
============================== ================= ================= =================

The split centre balances the branches (north and south rows within
5.7 ps) and puts every pin inside the window. In the first trial the spine
fell 6.4 ps before the slices' mean, since with fewer delay cells its flat
figure exceeded its estimate by 10.9 ps against the slices' 17.6 ps
(9b45416: 24.0 and 19.3 ps). The second trial (14:29 to 15:18 UTC, the
tree stage on 12 threads and routing on 14) raised the spine's aim by
10 ps (``TOP_SPINE_FLAT_OFFSET`` 7), and every item of the clock
insertion check passes at route level. Two things still stop it from
being a mend: the link inputs reach 639.3 ps against their budget of
639 ps, and ``cfg_req_addr`` keeps 0.8 ps, before the ECO stage, whose
repair works on its own estimate of those ports (on 9b45416 it read the
link inputs 15.3 ps short where flat timing found 13.9 ps to spare); and
the pins' place moves in steps of one delay cell, 23.2 ps on the
estimate, so no aim between about 9 and 31 ps before the window's middle
changes it, and the pins cannot be set a few ps later to give the link
inputs room. A finer step at the pins, or link input budgets revised with
the pins' new place, is what the next layout needs beside the split
centre; neither was tried.
