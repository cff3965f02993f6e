Hand-off views
==============

``make handoff`` collects the views of both levels into ``build/handoff``,
and ``make handoff-check`` reads each one back in a fresh session of the tool
that consumes it (*Jarosite-CTE integration guide*, Hand-off views).

Release 1.1
-----------

The release set was built from the databases of the release 1.1 run
(5b2fab9, *Full sign-off runs*, Release 1.1 run) by ``make handoff
handoff-check`` in the same checkout, on 2026-12-25 at 09:30 UTC, in
123 s: the slice's eco-11 views, the top's views written from eco-1, the
flat run rebudget-9 and both budget tables. Every read-back passed:

.. code-block:: text

   handoff-check: PASS lef_lib/cte_slice/slow in 0 s: LEF 152.928 x 104.220 um with 436 pins (436 on M4) and supplies VSS (M6), VDD (M6), Liberty cte_slice_slow, both equal to the netlist's 436 port bits
   handoff-check: PASS sdc/cte_slice/func in 9 s: clocks clk 1176.5 ps, source latency clk 250 to 270 ps, budgets on 151 inputs and 282 outputs from u_split/u_share.added_count[18]$_DFF_P_/CLK, 43563 cells
   handoff-check: PASS spef/cte_slice/slow in 15 s: parasitics of cte_slice read, 37 drivers without parasitics and without load, 0 partly annotated, 43563 cells
   handoff-check: PASS gds/cte_slice in 1 s: top cell cte_slice, 207 cells, bounding box (0.000, 0.000) to (152.928, 104.220) um
   handoff-check: PASS lef_lib/jarosite_cte/slow in 0 s: LEF 354.496 x 427.680 um with 2470 pins (272 on M7, 2144 on M4, 54 on M5) and supplies VSS (M9/M8), VDD (M9/M8), Liberty jarosite_cte_slow, both equal to the netlist's 2470 port bits
   handoff-check: PASS sdc/jarosite_cte/func in 8 s: clocks clk 1176.5 ps, axi_clk 2353 ps, budgets on 686 inputs and 1780 outputs from u_spine.u_uplink_merge.g_lane[0].u_merged.out_valid$_SDFFE_PN0P_/CLK, s_axi_arready$_SDFFE_PN0P_/CLK, 29353 cells
   handoff-check: PASS spef/jarosite_cte/slow in 10 s: parasitics of jarosite_cte read, 61 drivers without parasitics and without load, 0 partly annotated, 29353 cells
   handoff-check: PASS gds/jarosite_cte in 4 s: top cell jarosite_cte, 231 cells, bounding box (0.000, 0.000) to (354.496, 427.680) um, cte_slice placed 8 times, MY on the odd ones
   handoff-check: 18 passed, 0 failed, record in build/handoff/readback.txt

The lines above are 8 of the 18; the others are the other corners and
modes of the same views, each also passed. The east (MY) slices pass the
top's DRC and LVS in signoff-11 with these views, and rebudget-9 times
all eight instances within their budgets. The set is not committed; it
is built again from committed files by the same command.

Release 1.0
-----------

The release set was built from the databases of the release 1.0 run
(4213929, *Full sign-off runs*) by ``make handoff handoff-check`` in the
same clean checkout, on 2026-12-24 at 10:52 UTC, in 156 s: the slice's
eco-7 views (kept, their inputs unchanged), the top's views written again
from route-14, the flat run rebudget-6 and both budget tables. It holds 38
files, and every read-back passed:

.. code-block:: text

   handoff-check: PASS lef_lib/cte_slice/slow in 0 s: LEF 152.928 x 104.220 um with 436 pins (436 on M4) and supplies VSS (M6), VDD (M6), Liberty cte_slice_slow, both equal to the netlist's 436 port bits
   handoff-check: PASS sdc/cte_slice/func in 13 s: clocks clk 1176.5 ps, source latency clk 250 to 270 ps, budgets on 151 inputs and 282 outputs from u_cfg/access_group[3]$_DFF_P_/CLK, 44085 cells
   handoff-check: PASS spef/cte_slice/slow in 21 s: parasitics of cte_slice read, 37 drivers without parasitics and without load, 0 partly annotated, 44085 cells
   handoff-check: PASS gds/cte_slice in 2 s: top cell cte_slice, 207 cells, bounding box (0.000, 0.000) to (152.928, 104.220) um
   handoff-check: PASS lef_lib/jarosite_cte/slow in 1 s: LEF 354.496 x 427.680 um with 2470 pins (272 on M7, 2144 on M4, 54 on M5) and supplies VSS (M9/M8), VDD (M9/M8), Liberty jarosite_cte_slow, both equal to the netlist's 2470 port bits
   handoff-check: PASS sdc/jarosite_cte/func in 10 s: clocks clk 1176.5 ps, axi_clk 2353 ps, budgets on 686 inputs and 1780 outputs from u_spine.u_uplink_merge.g_input[7].u_input.g_skid.skid_valid$_SDFFE_PP0P_/CLK, s_axi_rdata[10]$_SDFFE_PN0P_/CLK, 29307 cells
   handoff-check: PASS spef/jarosite_cte/slow in 10 s: parasitics of jarosite_cte read, 61 drivers without parasitics and without load, 0 partly annotated, 29307 cells
   handoff-check: PASS gds/jarosite_cte in 4 s: top cell jarosite_cte, 229 cells, bounding box (0.000, 0.000) to (354.496, 427.680) um, cte_slice placed 8 times, MY on the odd ones
   handoff-check: 18 passed, 0 failed, record in build/handoff/readback.txt

The lines above are 8 of the 18; the others are the typical and fast
corners and the shift mode of the same views, each also passed. Mirror
readiness: the east (MY) slices pass the top's DRC and LVS in signoff-7
with these views, and the flat run rebudget-6 times all eight instances,
mirrored or not, within their budgets. The set is not committed; it is
built again from committed files by the same command.

First full sign-off run
-----------------------

The set was built from the databases of the first ``make signoff`` from an
empty build folder (3b04eaa, *Full sign-off runs*) with the defaults
(``make handoff handoff-check``, 2026-12-24 at 05:58 UTC): the slice's
eco-7 views, the top's route-12, the flat run rebudget-4 and both budget
tables. It holds 38 files, and every read-back passed:

.. code-block:: text

   handoff-check: PASS lef_lib/cte_slice/slow in 0 s: LEF 152.928 x 104.220 um with 436 pins (436 on M4) and supplies VSS (M6), VDD (M6), Liberty cte_slice_slow, both equal to the netlist's 436 port bits
   handoff-check: PASS sdc/cte_slice/func in 11 s: clocks clk 1176.5 ps, source latency clk 250 to 270 ps, budgets on 151 inputs and 282 outputs from u_cfg/access_group[3]$_DFF_P_/CLK, 44085 cells
   handoff-check: PASS spef/cte_slice/slow in 18 s: parasitics of cte_slice read, 37 drivers without parasitics and without load, 0 partly annotated, 44085 cells
   handoff-check: PASS gds/cte_slice in 1 s: top cell cte_slice, 207 cells, bounding box (0.000, 0.000) to (152.928, 104.220) um
   handoff-check: PASS lef_lib/jarosite_cte/slow in 1 s: LEF 354.496 x 427.680 um with 2470 pins (272 on M7, 2144 on M4, 54 on M5) and supplies VSS (M9/M8), VDD (M9/M8), Liberty jarosite_cte_slow, both equal to the netlist's 2470 port bits
   handoff-check: PASS sdc/jarosite_cte/shift in 13 s: clocks clk 10000 ps, axi_clk 10000 ps, budgets on 688 inputs and 1780 outputs from s_axi_rdata[10]$_SDFFE_PN0P_/CLK, u_spine.u_uplink_merge.g_input[1].u_input.g_skid.skid_valid$_SDFFE_PP0P_/CLK, 28924 cells
   handoff-check: PASS spef/jarosite_cte/slow in 13 s: parasitics of jarosite_cte read, 61 drivers without parasitics and without load, 0 partly annotated, 28924 cells
   handoff-check: PASS gds/jarosite_cte in 6 s: top cell jarosite_cte, 228 cells, bounding box (0.000, 0.000) to (354.496, 427.680) um, cte_slice placed 8 times, MY on the odd ones
   handoff-check: 18 passed, 0 failed, record in build/handoff/readback.txt

The lines above are 8 of the 18; the others are the other corners and
modes of the same views. The east (MY) slices pass the top's DRC and LVS
in signoff-5 with these views, and the flat run times all eight
instances with them. The top's layout in this set has the three routing
markers and the two flat port misses of that run, so it is not the
release set.

Closure layouts, before the rebudget's second round
---------------------------------------------------

The set was built once from the closure layouts, to exercise the hand-off
on routed views of both levels before the final set:

.. code-block:: text

   make handoff handoff-check HANDOFF=build/handoff_trial \
     HANDOFF_SLICE_VIEWS=<route-6 views> HANDOFF_FLAT_RUN=build/flat/closure1 \
     HANDOFF_BUDGET_TABLES=runs/budget_table.rst

The slice views are those of route-6 (ce91f00), the top's are written from
route-7's final database, and the timing part is the first-round flat run on
those layouts. The constraints are the revised ones of 4f7ab92, so the slice
SDC in this set does not match the slice it was closed against, and only
the first-round table exists. Every read-back passed:

.. code-block:: text

   PASS lef_lib/cte_slice/slow (0 s)
     LEF 152.928 x 104.220 um with 436 pins (436 on M4) and supplies VSS (M6), VDD (M6), Liberty cte_slice_slow, both equal to the netlist's 436 port bits
   PASS sdc/cte_slice/func (25 s)
     clocks clk 1176.5 ps, source latency clk 250 to 270 ps, budgets on 151 inputs and 282 outputs from u_split/u_share.added_carry[111]$_DFF_P_/CLK, 43761 cells
   PASS spef/cte_slice/slow (40 s)
     parasitics of cte_slice read, 37 drivers without parasitics and without load, 0 partly annotated, 43761 cells
   PASS gds/cte_slice (3 s)
     top cell cte_slice, 205 cells, bounding box (0.000, 0.000) to (152.928, 104.220) um
   PASS lef_lib/jarosite_cte/slow (1 s)
     LEF 354.496 x 427.680 um with 2470 pins (272 on M7, 2144 on M4, 54 on M5) and supplies VSS (M9/M8), VDD (M9/M8), Liberty jarosite_cte_slow, both equal to the netlist's 2470 port bits
   PASS sdc/jarosite_cte/func (15 s)
     clocks clk 1176.5 ps, axi_clk 2353 ps, budgets on 686 inputs and 1780 outputs from u_spine.centre_rst_n$_DFF_P_/CLK, u_spine.req_addr[0]$_DFFE_PP_/CLK, 26433 cells
   PASS gds/jarosite_cte (10 s)
     top cell jarosite_cte, 227 cells, bounding box (0.000, 0.000) to (354.496, 427.680) um, cte_slice placed 8 times, MY on the odd ones
   handoff-check: 18 passed, 0 failed

The lines above are 7 of the 18; the others are the typical and fast
corners and the shift mode of the same views, each also passed. Mirror
readiness is shown by the same slice views in the top's sign-off of route-7
(signoff-2): the MY instances pass DRC, LVS (no n-well without a tap) and
timing. The final set is built from the re-closed slice and the top
assembled on it.
