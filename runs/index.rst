Jarosite-CTE runs
=================

Each row is a run that decided something. Its record, with the tool's own
lines, the layout picture and what followed, is named in the last column.
Figures are at the slow corner (SS, 0.63 V, 100 C) with the constraints of
the level, OCV derates and uncertainty in, and the slice's source latency
window. The clock is ideal up to placement and propagated from the clock
tree on. Hold is at the fast corner after hold repair, and blank where the
run did not report it. Overflow and DRC count are
blank where the run did not route.

=========== ============ ============= ========= ======== ========= ======== ===== ============== ==================
run         level        stage reached WNS (ps)  TNS (ps) hold (ps) overflow DRC   area (um2)     record
=========== ============ ============= ========= ======== ========= ======== ===== ============== ==================
synth-banks cte_slice    synthesis     not timed                                   3,577 to 8,370 `Trial synthesis`_
place-1     cte_slice    placement     +82.0     0.0                               17,181         `Slice placement`_
place-1     jarosite_cte placement     +85.7     0.0                               177,681        `Top placement`_
cts-1       cte_slice    clock tree    +2.8      0.0      +4.1                     17,181         `Slice clock tree`_
route-1     jarosite_cte global route  -1,761.5           -1,976.1  0        6,953 177,681        `Top routing`_
cts-2       jarosite_cte clock tree    +3.6      0.0      +4.5                     177,681        `Top routing`_
route-2     jarosite_cte global route  +3.0               +6.0      0              177,681        `Top routing`_
cts-2       cte_slice    clock tree    +1.2      0.0      +3.1                     17,181         `Slice routing`_
route-1     cte_slice    global route  -23.9     -60.1    +5.4      0                  17,181         `Slice routing`_
route-1     cte_slice    detailed      -45.0     -448.0   +2.8      0        0     17,181         `Slice routing`_
signoff-1   cte_slice    sign-off      -45.0     -448.0   -0.3      0        0     17,181         `Slice routing`_
signoff-2   cte_slice    sign-off      -45.0     -448.0   -0.3      0        0     17,181         `Slice routing`_
route-3     jarosite_cte detailed      +3.0      0.0      +6.0      0        0     177,681        `Top routing`_
signoff-1   jarosite_cte sign-off      -10.6     -10.6    -86.0     0        523   177,681        `Top routing`_
place-2     cte_slice    placement     +91.3     0.0                               15,938         `Slice closure`_
cts-3       cte_slice    clock tree    +36.3     0.0      +6.3                     15,938         `Slice closure`_
route-2     cte_slice    global route                               14                 15,938         `Slice closure`_
route-3     cte_slice    global route  -126.2    -793.7   -39.8     0                  15,938         `Slice closure`_
cts-4       cte_slice    clock tree    +29.1     0.0      +6.2                     15,938         `Slice closure`_
route-4     cte_slice    global route  +8.3      0.0      +4.8      0                  15,938         `Slice closure`_
route-5     cte_slice    detailed      stopped                               4,177 15,938         `Slice closure`_
route-6     cte_slice    detailed      -18.4     -36.0    +4.4      0        0     15,938         `Slice closure`_
signoff-3   cte_slice    sign-off      -18.4     -36.0    +4.4      0        0     15,938         `Slice closure`_
cts-3       jarosite_cte clock tree    -79.1     -1,044.0 -92.7                    151,617        `Top closure`_
cts-4       jarosite_cte clock tree    +8.8      0.0      +13.2                    151,617        `Top closure`_
cts-5       jarosite_cte clock tree    +3.7      0.0      +12.4                    151,617        `Top closure`_
route-7     jarosite_cte detailed      +1.1      0.0      +13.1     0        0     151,617        `Top closure`_
signoff-2   jarosite_cte sign-off      +16.6     0.0      +7.2      0        0     151,617        `Top closure`_
rebudget-1  both         flat timing   -18.4     -288.2   +3.4                                    `Rebudget`_
place-3     cte_slice    placement     +100.7    0.0                               15,938         `Slice closure`_
cts-5       cte_slice    clock tree    -9.6      -20.1    +9.2                     15,938         `Slice closure`_
route-7     cte_slice    global route                               27                 15,938         `Slice closure`_
route-8     cte_slice    global route  +17.9     0.0      +9.7      0                  15,938         `Slice closure`_
route-9     cte_slice    detailed      -2.2      -2.2     +4.1      0        0     15,938         `Slice closure`_
signoff-4   cte_slice    sign-off      -2.2      -2.2     +4.1      0        0     15,938         `Slice closure`_
eco-3       cte_slice    ECO route     +4.9      0.0      -2.1      0        0     15,938         `Slice closure`_
signoff-5   cte_slice    sign-off      +4.9      0.0      -2.1      0        0     15,938         `Slice closure`_
cts-6       jarosite_cte clock tree    -34.5     -659.0   +10.9                    151,617        `Top closure`_
route-8     jarosite_cte global route  +2.4               +15.0     0                  151,617        `Top closure`_
route-9     jarosite_cte detailed      +7.0      0.0      -0.6      0        3     151,617        `Top closure`_
signoff-3   jarosite_cte sign-off      stopped            -0.6      0        3     151,617        `Top closure`_
rebudget-2  both         flat timing   -2.1      -17.0    -0.6                                    `Rebudget`_
eco-5       cte_slice    ECO route     -4.5               -14.1     0        1     15,938         `Slice closure`_
eco-6       cte_slice    ECO route     +4.9      0.0      +1.9      0        0     15,938         `Slice closure`_
route-10    jarosite_cte detailed      +2.3               -7.1      0        0     151,610        `Top closure`_
route-11    jarosite_cte detailed                         +12.9     0        0     151,610        `Top closure`_
rebudget-3  both         flat timing   +5.0      0.0      +1.9                                    `Rebudget`_
route-10    cte_slice    detailed      -2.2      -2.2     +4.1      0        0     15,938         `Slice closure`_
eco-7       cte_slice    ECO route     +4.9      0.0      +1.9      0        0     15,938         `Slice closure`_
signoff-7   cte_slice    sign-off      +4.9      0.0      +1.9      0        0     15,938         `Slice closure`_
route-12    jarosite_cte detailed      +2.5      0.0      +29.4     0        3     151,610        `Top closure`_
signoff-5   jarosite_cte sign-off      +0.1      0.0      +4.4      0        3     151,610        `Top closure`_
rebudget-4  both         flat timing   +0.1      0.0      +1.9                                    `Rebudget`_
route-13    jarosite_cte detailed      -1.3      -20.0    +29.0     0        0     151,610        `Top closure`_
signoff-8   cte_slice    sign-off      +4.9      0.0      +1.9      0        0     15,938         `Slice closure`_
signoff-6   jarosite_cte sign-off      +11.3     0.0      +11.9     0        0     151,610        `Top closure`_
rebudget-5  both         flat timing   +5.0      0.0      +1.9                                    `Rebudget`_
route-14    jarosite_cte detailed      -1.3      -21.8    +19.8     0        0     151,610        `Top closure`_
signoff-9   cte_slice    sign-off      +4.9      0.0      +1.9      0        0     15,938         `Slice closure`_
signoff-7   jarosite_cte sign-off      +12.6     0.0      +14.6     0        0     151,610        `Top closure`_
rebudget-6  both         flat timing   +5.0      0.0      +1.9                                    `Rebudget`_
cts-6       cte_slice    clock tree    -9.6      -18.7    +9.7                     15,938         `Slice closure`_
route-11    cte_slice    global route  +27.8     0.0      +6.5      0                  15,938         `Slice closure`_
route-11    cte_slice    detailed      -14.2     -22.1    +1.8      0        0     15,938         `Slice closure`_
eco-8       cte_slice    ECO route     +2.3               +5.4      0        0     15,938         `Slice closure`_
signoff-10  cte_slice    sign-off      +2.3               +3.9      0        0     15,938         `Slice closure`_
eco-9       cte_slice    ECO route     +3.6               +5.8      0        0     15,938         `Slice closure`_
signoff-11  cte_slice    sign-off      +3.6      0.0      +4.7      0        0     15,938         `Slice closure`_
signoff-8   jarosite_cte sign-off      +8.6      0.0      +7.6      0        0     151,610        `Full sign-off`_
rebudget-7  both         flat timing   +3.7      0.0      +5.8                                    `Rebudget`_
signoff-12  cte_slice    sign-off      pass                                  0     15,938         `Full sign-off`_
route-16    jarosite_cte detailed      -5.7               +25.2     0        0     151,610        `Full sign-off`_
cts-7       cte_slice    clock tree    -9.6      -18.7    +9.7                     15,938         `Full sign-off`_
route-12    cte_slice    global route  +27.8     0.0      +6.5      0                  15,938         `Full sign-off`_
route-12    cte_slice    detailed      -14.2     -22.1    +1.8      0        0     15,938         `Full sign-off`_
eco-10      cte_slice    ECO route     +2.3               +5.4      0        0     15,938         `Full sign-off`_
eco-11      cte_slice    ECO route     +3.6               +5.8      0        0     15,938         `Full sign-off`_
signoff-13  cte_slice    sign-off      +3.6      0.0      +4.7      0        0     15,938         `Full sign-off`_
route-17    jarosite_cte detailed      -5.7      -334.8   +25.2     0        0     151,610        `Full sign-off`_
signoff-10  jarosite_cte sign-off      +11.2     0.0      -3.6      0        0     151,610        `Full sign-off`_
rebudget-8  both         flat timing   +3.7      0.0      -3.6                                    `Rebudget`_
signoff-14  cte_slice    sign-off      +3.6      0.0      +4.7      0        0     15,938         `Full sign-off`_
eco-1       jarosite_cte ECO route     -24.5              +4.8      0        0     151,610        `Full sign-off`_
signoff-11  jarosite_cte sign-off      +13.0     0.0      +4.8      0        0     151,610        `Full sign-off`_
rebudget-9  both         flat timing   +3.7      0.0      +4.8                                    `Rebudget`_
cts-8       cte_slice    clock tree    +3.3      0.0      +9.9                     15,938         `Full sign-off`_
route-13    cte_slice    global route  +24.2     0.0      +9.7      0                  15,938         `Full sign-off`_
route-13    cte_slice    detailed      stopped                               1     15,938         `Full sign-off`_
place-4     cte_slice    placement     +80.7     0.0                               15,938         `Full sign-off`_
cts-9       cte_slice    clock tree    +1.9      0.0      +9.8                     15,938         `Full sign-off`_
route-14    cte_slice    global route  +7.0      0.0      +10.0     0              15,938         `Full sign-off`_
route-14    cte_slice    detailed      stopped                               5,413 15,938         `Full sign-off`_
place-5     cte_slice    placement     +92.8     0.0                               15,938         `Full sign-off`_
cts-10      cte_slice    clock tree    -20.3     -355.0   +9.8                     15,938         `Full sign-off`_
route-15    cte_slice    global route  +17.5     0.0      +8.9      0              15,938         `Full sign-off`_
route-15    cte_slice    detailed      -5.4      -8.1     +4.8      0        0     15,938         `Full sign-off`_
eco-12      cte_slice    ECO route     +0.3               +6.4      0        0     15,938         `Full sign-off`_
eco-13      cte_slice    ECO route     +0.7               +6.4      0        0     15,938         `Full sign-off`_
signoff-15  cte_slice    sign-off      +0.7               -16.7     0        0     15,938         `Full sign-off`_
cts-7       jarosite_cte clock tree    -273.4    -117,300 -246.3                   151,610        `Full sign-off`_
eco-14      cte_slice    ECO route     +0.5               +6.4      0        0     15,938         `Full sign-off`_
signoff-16  cte_slice    sign-off      +0.5      0.0      +6.4      0        0     15,938         `Full sign-off`_
cts-8       jarosite_cte clock tree    -24.7     -3,751.2 -1.6                     151,610        `Full sign-off`_
route-18    jarosite_cte detailed      -31.2     -11,447  +2.3      0        0     151,610        `Full sign-off`_
cts-9       jarosite_cte clock tree    -24.7     -3,751.2 -1.6                     151,610        `Full sign-off`_
route-19    jarosite_cte detailed      -31.2     -11,447  +2.3      0        0     151,610        `Full sign-off`_
eco-2       jarosite_cte ECO route     -25.0              +7.4      0        0     151,610        `Full sign-off`_
signoff-12  jarosite_cte sign-off                         -57.2     0        19061 151,610        `Full sign-off`_
place-2     jarosite_cte placement     -108.1    -27,809                           151,610        `Full sign-off`_
cts-10      jarosite_cte clock tree    stopped                                     151,610        `Full sign-off`_
place-3     jarosite_cte placement     +2.3      0.0                               151,610        `Full sign-off`_
cts-11      jarosite_cte clock tree    stopped                                     151,610        `Full sign-off`_
cts-12      jarosite_cte clock tree    -32.8     -5,979.8 +2.1                     151,610        `Full sign-off`_
signoff-17  cte_slice    sign-off      +0.5      0.0      +6.4      0        0     15,938         `Full sign-off`_
route-20    jarosite_cte detailed      -31.3     -11,513  -0.7      0        0     151,610        `Full sign-off`_
eco-3       jarosite_cte ECO route     -21.9              +3.3      0        0     151,610        `Full sign-off`_
signoff-13  jarosite_cte sign-off      -6.1               +3.3      0        0     151,610        `Full sign-off`_
eco-4       jarosite_cte Vt swap       +6.6               +3.3      0        0     151,610        `Full sign-off`_
signoff-18  cte_slice    sign-off      +0.5      0.0      +6.4      0        0     15,938         `Full sign-off`_
signoff-14  jarosite_cte sign-off      +6.6      0.0      +3.3      0        0     151,610        `Full sign-off`_
signoff-15  jarosite_cte sign-off      +6.6      0.0      +3.3      0        0     151,610        `Full sign-off`_
rebudget-10 both         flat timing   +0.5      0.0      +3.0                                    `Rebudget`_
signoff-16  jarosite_cte sign-off      +6.6      0.0      +3.3      0        0     151,610        `Full sign-off`_
eco-15      cte_slice    ECO route     +0.5               +6.4      0        0     15,938         `Full sign-off`_
signoff-19  cte_slice    sign-off      +0.5      0.0      +6.4      0        0     15,938         `Full sign-off`_
cts-13      jarosite_cte clock tree    -29.8     -1,388.0 +1.7                     151,610        `Full sign-off`_
route-21    jarosite_cte detailed      -23.5     -9,272.4 -10.6     0        0     151,610        `Full sign-off`_
eco-5       jarosite_cte ECO route     -15.6              +6.0      0        0     151,610        `Full sign-off`_
eco-6       jarosite_cte Vt swap       -15.3              +5.1      0        0     151,610        `Full sign-off`_
signoff-17  jarosite_cte sign-off      +8.5      0.0      +6.0      0        0     151,610        `Full sign-off`_
rebudget-11 both         flat timing   +0.5      0.0      +6.0                                    `Rebudget`_
=========== ============ ============= ========= ======== ========= ======== ===== ============== ==================

The area is the die's. The cell area of the synthesis run is given for two
and eight banks. The top's route-1 ran on the placement views of the slice,
stopped in detailed routing, and its hold is over both corners and its DRC
count that of the router's first pass. The slice's signoff-1 row is sign-off's
own timing of the routed slice, and its DRC count that of the kit's deck;
signoff-2 is the same layout with the mended bench. The top's route-3 is
the flow's own timing with extracted parasitics, and its signoff-1 row
gives sign-off's worst setup (an output port) and worst hold (shift mode,
from ``rst_n``) over every mode and corner, and as its DRC count the 523
markers of the three rules that stock blocks do not break.
The slice's route-2 stopped on its overflow, and route-3 gives the
figures read after global routing and before the stage's repair, which
did not converge and was stopped. Cts-4 and route-4 are the same with the
tree's last level split, and route-4 gives the figures after its repair.
Route-5 is the detailed route of route-4, stopped after its third
iteration, with the router's violation count of its second. Route-6 is the
same detailed route run to its end, timed by the flow on its extracted
parasitics.
The top's signoff-2 is sign-off of route-7, with its worst setup and hold
over every mode and corner. Rebudget-1 is flat timing of both levels on
the layouts of signoff-3 and signoff-2, with the block's own worst setup
(slow) and hold (fast). The slice's place-3 to route-8 are its re-closure
against the revised budgets: route-7 stopped with 27 overflows, and
route-8 is the same stage with less capacity held back on M3 to M5, after
its repair. The top's cts-6 and route-8 are trials on the route-6 slice
views in a build folder of their own at 4 threads, with the clock on M4 to
M7 and its delays set on global routes; cts-6 gives its figures on global
routes before repair, and route-8 those after the routing stage's repair,
where it was stopped ahead of detailed routing.
The slice's eco-3 is the third run of its ECO stage on route-9, timed by
the flow on its extracted parasitics (the first two were stopped or
discarded). The top's route-9 is built on the slice's route-9 views, with its figures
read as sign-off reads them (extraction written and read back for each
corner). Its signoff-3 was stopped in the DRC and mutant checks once the
ECO stage had been written; the row gives the hold that its timing check
found. Rebudget-2 is the second flat run, of the slice's signoff-4 inside
the top's route-9.
The slice's eco-5 is its ECO stage with a 12 ps hold margin and copies
of late clock leaves, stopped by one routing violation and timed on its
extraction in a session of its own; eco-6 is the stage with the Vt swap
after its route, which gives eco-3's route again. The top's route-10 and
route-11 are built on eco-3's views (the same as eco-6's but for the
GDS), read as sign-off reads them; route-10's ECO crashed, and route-11
repairs to 30 ps of hold and 25% of slew on global routes, with its hold
from its extraction in a session of its own. Rebudget-3 is the third flat
run, of eco-6 inside route-11. The slice's route-10 and eco-7 are
route-9 and eco-6 built again from an empty build folder on 2026-12-24,
with the same figures. The top's route-12 gives the flow's global
routing figures and the router's count, and signoff-5 and signoff-7 are
sign-off runs of ``make signoff`` (`Full sign-off runs <full_signoff.rst>`_).
The top's route-13 gives the routing stage's figures on its extraction,
with every slice port also timed against its budget (its worst paths are
those budgets, within their 5 ps setup margin); signoff-8 and signoff-6 are
the sign-off runs of the release candidate run at bc0ba3c, and rebudget-5
its flat run. Route-14 is the same with the link lanes' shift-mode
maximums in the repair, and signoff-9, signoff-7 and rebudget-6 are the
release 1.0 run at 4213929.
Signoff-12, route-16 and the rows after them are the release 1.1 runs
(`Full sign-off runs <full_signoff.rst>`_): route-16 was cut off with the
machine in its sign-off, and cts-7 to signoff-13 of the slice and
route-17, signoff-10 and rebudget-8 of the top are the run from an empty
build folder. The routing stage's figures of route-16 and route-17 are
its global routing figures, which its summary repeated after extraction
(the hold of route-17 was -3.6 ps in sign-off). Signoff-14, the top's
eco-1 (its setup includes the slice port budgets), signoff-11 and
rebudget-9 are the release 1.1 run at 5b2fab9.
Place-4 of the slice to signoff-12 of the top are the first builds of the
mended RTL (c118d8a to 2a94e71). Place-2 of the top to its signoff-16, with
signoff-17 and signoff-18 of the slice and rebudget-10, are the run of the
stalled-lane mend: eco-4 of the top is the Vt swap stage after eco-3,
signoff-14 of the top failed ``levels`` alone because the slice's sign-off
ran beside it, and signoff-15 failed its sdc check on a shift-mode input
delay that 29c011b took back. Eco-15 of the slice to rebudget-11 are the
run of the scan-enable budget and the spine's aim at 9b45416: eco-15 is
the slice's third ECO round again, whose database came out as eco-14's,
eco-6 of the top is the Vt swap stage after eco-5, and the setup figures
of the top's cts-13 to eco-6 include the slice ports' budgets with 5 ps
of margin.
The top's cts-3 and cts-4 are trials on views of the slice's clock tree
database, whose figures are estimates. Cts-4 has the spine's tree built
from clusters. Cts-5 is the same flow on the routed slice's views, and route-7 its route, timed by the flow on its extracted parasitics.
The netlist experiments behind the synthesis fix are recorded in `Slice
netlist against the RTL <rtl_check.rst>`_, and the flat timing of both
levels in `Flat timing of the slice ports <flat_timing.rst>`_ with its
`budget table <budget_table.rst>`_.

.. _Trial synthesis: trial_synthesis.rst
.. _Slice placement: slice_placement.rst
.. _Top placement: top_placement.rst
.. _Slice clock tree: slice_cts.rst
.. _Top routing: top_route.rst
.. _Slice routing: slice_route.rst
.. _Slice closure: slice_closure.rst
.. _Top closure: top_closure.rst
.. _Rebudget: rebudget.rst
.. _Full sign-off: full_signoff.rst

The testbench, mutant and model runs are recorded in `Function runs
<function.rst>`_.
