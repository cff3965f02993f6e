Flat timing of the slice ports
==============================

The slice is closed alone against one constraint set, and the same netlist
is placed eight times. Only a flat session of both levels shows what each
of the eight placements actually asks of a slice port. The flat timing reads
the top netlist and the slice netlist into one OpenSTA session, links the
eight instances ``g_slice[0].u_slice`` to ``g_slice[7].u_slice``, reads the
top's parasitics and the slice's parasitics once for each instance
(``read_spef -path``), and times the top constraints with the clocks
propagated through both trees. Each session loads one corner, because with
several corners loaded OpenSTA mixes their latencies. Four sessions cover
``func`` and ``shift`` at the slow (SS) and fast (FF) corners.

Running it
----------

The targets are in ``flow/flat.mk``. Two sessions run at a time at two
threads each. A session took about four minutes on the development netlists
without parasitics, and 33 minutes with estimated parasitics on both levels
and the ideal top clock driver, which times the block three times.

======================== ======================================================
target                   what it does
======================== ======================================================
``make flat-timing``     the four sessions, then the budget table; fails when a
                         budget is missed in any instance
``make flat-table``      writes ``runs/budget_table.rst`` from the sessions'
                         ``figures.tsv``
``make flat-insertion``  clock insertion and skew at both corners; the slow
                         corner is judged and the fast one reported
``make flat-dev``        both of the above on netlists written from copies of the
                         flow's databases, without parasitics
``make flat-cases``      runs every bad input in ``tests/cases/flat`` and
                         ``tests/cases/insertion`` and requires the failure on
                         its ``Expect`` line
======================== ======================================================

By default the inputs are sign-off's final layout of each level:
``build/signoff/cte_slice/layout/final.v`` and ``parasitics/SS.spef`` and
``FF.spef`` beside it, and the same under ``build/signoff/jarosite_cte``. You
can give either level from elsewhere, for example the slice's own views::

  make flat-timing FLAT_SLICE_NETLIST=build/cte_slice/views/cte_slice.v \
    FLAT_SLICE_SPEF_slow=build/cte_slice/views/cte_slice.spef \
    FLAT_SLICE_SPEF_fast=build/cte_slice/views/cte_slice.spef

A missing netlist, Liberty or SPEF fails the session by name. Two switches
are for development only, and every report and the table then say so in
capitals. ``FLAT_NO_SPEF=1`` reads no parasitics and ``FLAT_NO_SPEF=top``
reads the slice's alone. ``FLAT_IDEAL_TOP_CLOCK=1`` gives each clock port a
BUFx24 driver with no input slew and takes that driver's delay back out with
a negative source latency, so that an unbuffered top clock net reaches its
loads at time zero. It needs ``FLAT_NO_SPEF``, because a clock net with wires
has no single delay to take out. Results go to ``build/flat/final``
(``FLAT_RUN``), one folder per session with ``summary.txt``, ``figures.tsv``
and ``paths.txt``.

Definitions
-----------

Every figure is in ps and counts from a reference of its own instance.

- The reference of an instance is the mean clock arrival over its register
  and register-file clock pins (4,952 pins a slice), with the top's tree
  propagated, at the session's corner. The arrival at a pin is the midpoint
  of its early and late rise arrival, as ``at_mean_arrival`` measures it.
- An input's maximum figure is the latest data arrival at the slice's own
  first cells on the port's net, less the reference, against the slice's
  ``set_input_delay -max``. Its minimum figure is the earliest arrival less
  the reference, against ``-min``.
- An output's maximum figure is reference + period - setup uncertainty -
  the required time at the slice's driver of the port's net. This is the
  output delay that the slice constraints would have to carry for the
  outside path, against ``set_output_delay -max``. Its minimum figure is
  reference + hold uncertainty - the hold required time, against ``-min``.
- A bus is one port, with the worst of its bits. A maximum figure meets its
  budget when it is at most the budget, a minimum figure when it is at least
  the budget.

The uncertainty is taken out of the output figures because OpenSTA applies
it to a slice's output check as well, so it would otherwise be counted
twice. A slice port has no timing node of its own, so each figure is taken
at the slice's first cells on either side of the pin. It therefore includes
the short wire between the slice's port buffer and its pin, and the input
figures also include no driving cell, which the slice alone adds after its
input delay. Both make the figures slightly pessimistic. An output whose
driver also feeds logic inside the slice has no required time of its own,
and is listed in the summary as not measured (none in the development
netlists).

The budgets are read from the slice constraints of each mode, in a Tcl
interpreter where every constraint command only records its arguments, so
that the table follows the SDC. A command there that the reader does not
know stops the run. The setup and hold WNS and TNS of the whole block, and
the worst setup and hold path through each group of slice ports, are in
each session's ``summary.txt`` and ``paths.txt``.

Clock insertion and skew
------------------------

``scripts/clock_insertion.tcl`` measures the same midpoint arrival at every
register and register-file clock pin of the block, counted from the clock
edge at the block's clock pin, so that the pin's driving cell counts as it
does in sign-off. The arrival at a slice's clock pin is taken at the
earliest of the slice's loads on its clock net.

========================= =================================================== =======
check                     measure                                             limit
========================= =================================================== =======
``insertion``             latest ``clk`` arrival, spine and slices            595
``axi_insertion``         latest ``axi_clk`` arrival                          700
``slice_insertion``       latest arrival inside a slice, less its clock pin   350
``skew``                  latest less earliest ``clk`` arrival                100
``slice_spread``          latest less earliest inside each slice              60
``slice_pins``            latest less earliest of the eight slice clock pins  20
``slice_window``          each slice clock pin's arrival                      250 to
                                                                              270
``spine_offset``          spine ``clk`` mean less the slices' mean            0 to 20
========================= =================================================== =======

The first four limits are the specification's, ``slice_pins`` and
``spine_offset`` are the split of its skew in the Jarosite-CTE plan (Clock
tree and skew), and ``slice_window`` is the source latency window of the
slice constraints, read from the slice constraints that the session loads,
since the requirements ask that the slice's clock latency window hold in
all eight placements (added after 9b45416; *Rebudget from the closure
layouts*, Eleventh flat run). A case file can change a limit through
``dict set limits NAME VALUE`` (``slice_window_low`` and
``slice_window_high`` for the window).

Session setup
-------------

The top constraints are read with ``clock_tree_built`` set, and the slice
constraints are not read, so the flat session repeats the one setting of
theirs that the top's lacks. The register files have a typical view only
and get 10% derates, as in the slice constraints.

The kit's clock gate (``ICGx1``) has a falling arc whose condition disables
its default arc once scan enable holds the gate open. OpenSTA then passes no
rising edge through any gate in shift mode, and the first shift sessions
clocked only 2,912 of the 4,952 pins of each slice. The sessions now read a
copy of the kit's SEQ views under ``build/flat/liberty`` without that one
condition, and the shift sessions clock all 4,952.

Note that the top constraints pick their reference pin with
``at_mean_arrival`` over every register of the session, which in a flat
session includes the slices' registers. The top's own ports are therefore
timed against a reference that can differ from the one in the top's
sign-off, which sees the slices through their Liberty views only. The size
of that difference has not been measured.

Development runs
----------------

Both runs used the slice's first clock tree (``build/cte_slice/5_cts.odb``
as it stood at 18:58), copied and written out as a netlist by ``make
flat-dev-netlists``, and no parasitics. They test the scripts and are not
budget figures.

- Run A (``build/flat/dev``, whose table run B replaced): the top's placement
  (``build/jarosite_cte/4_place.odb``), which has no clock tree, with the
  ideal top clock driver. Today this is ``make flat-dev
  FLAT_DEV_TOP_DB=build/jarosite_cte/4_place.odb FLAT_DEV_IDEAL_CLOCK=1``.
- Run B (``build/flat/dev/jarosite_cte_5_cts``): the top's trial clock tree
  (``build/jarosite_cte/5_cts.odb`` of 20:36), with the clocks propagated
  from the pins' own drivers (``make flat-dev``). It wrote the present
  ``runs/budget_table.rst``.

========================= ============ ============ ============ ============
figure                    func slow    func fast    shift slow   shift fast
========================= ============ ============ ============ ============
A: block setup WNS (ps)   -122.9       +304.5       +7,013.4     +7,241.3
A: block hold WNS (ps)    -192.3       -74.8        -192.3       -74.8
A: slice reference (ps)   163.2        91.6         163.2        91.6
A: port and slice misses  42           40           82           67
B: block setup WNS (ps)   -1,384.7     -534.0       +5,578.8     +6,429.5
B: block hold WNS (ps)    -1,696.0     -947.4       -1,713.9     -957.3
B: slice reference (ps)   235.7        137.8        235.7        137.8
B: port and slice misses  144          144          78           78
========================= ============ ============ ============ ============

In run A the worst setup and hold paths lie inside the spine, between
registers on unbuffered clock gates (``u_spine.u_grant_split``). Most misses
follow from the ideal top clock, which clocks the spine registers about
160 ps before the slice registers, so the spine lanes into a slice
(``up_ready``, ``dn_valid``, ``cfg_req_valid``) arrive early against their
-20 ps minimum.

In run B the trial tree reaches the spine registers through a chain of 91
``BUFx2`` delay buffers (``clkbuf_spine_registers_delay_*``, and 105 for
``axi_clk``). Without wire delay each stage takes 18.4 ps at SS, so the
spine registers are clocked 1.78 to 1.86 ns after the edge, while the slice
clock pins see 96.8 ps. Every spine lane then misses by about as much. The
chain was sized against wire delay that this run does not have, so the run
says nothing about the tree itself, only that the scripts follow it.

Two misses look structural and should stay with any tree. In shift mode
the top and the slice both give ``cr_`` and the scan ports 2,500 ps, so the
port buffer between them and any offset between the two references come on
top of the slice's budget (``cr_valid`` reads 2,534.4 ps at SS in run A). In
functional mode the slice gives ``scan_in`` and ``scan_out`` 450 ps while
the top gives its scan ports 470 ps.

Clock insertion at the slow corner, run A (``build/flat/dev/insertion_slow``)::

  group                    pins  clk pin      min     mean      max   spread   inside
  spine clk                3183        -      0.0    114.4    279.7    279.7        -
  g_slice[0].u_slice       4952      0.0    152.2    163.2    186.0     33.9    186.0
  clock_insertion: FAIL skew: 279.7 ps over 42799 clk pins, limit 100 ps
  clock_insertion: FAIL spine_offset: spine clk mean 114.4 ps is -48.7 ps after the slices' mean 163.2 ps, window 0 to 20 ps

and run B (``build/flat/dev/jarosite_cte_5_cts/insertion_slow``)::

  group                    pins  clk pin      min     mean      max   spread   inside
  spine clk                3183        -   1781.9   1812.9   1857.7     75.8        -
  spine axi_clk             102        -   1864.2   1864.9   1865.9      1.7        -
  g_slice[0].u_slice       4952     96.8    224.6    235.7    258.5     33.9    161.7
  clock_insertion: FAIL insertion: latest clk arrival 1857.7 ps, limit 595 ps
  clock_insertion: FAIL axi_insertion: latest axi_clk arrival 1865.9 ps, limit 700 ps
  clock_insertion: PASS slice_insertion: 161.7 ps from the clock pin inside g_slice[0].u_slice, limit 350 ps
  clock_insertion: FAIL skew: 1633.1 ps over 42799 clk pins, limit 100 ps
  clock_insertion: PASS slice_spread: 33.9 ps inside g_slice[0].u_slice, limit 60 ps
  clock_insertion: PASS slice_pins: 0.0 ps between the eight slice clock pins, limit 20 ps

Without parasitics every slice sees the same tree, so the eight instances
differ only where the top's logic between them differs.

Bad inputs
----------

``make flat-cases`` on the inputs of run A (``build/flat/dev/cases``)::

  flat-cases: flat-budget_cr_data failed as expected: flat_timing: FAIL budget: g_slice[0].u_slice cr_data max: 504.4 ps against 100 ps (cr_data[63])
  flat-cases: flat-unread_command failed as expected: flat_timing: FAIL budget: tests/cases/flat/unread_command.sdc cannot be read: invalid command name "set_max_delay"
  flat-cases: insertion-slice_pins failed as expected: clock_insertion: FAIL slice_pins: 0.0 ps between the eight slice clock pins, limit -1 ps
  flat-cases: insertion-slice_spread failed as expected: clock_insertion: FAIL slice_spread: 33.9 ps inside g_slice[0].u_slice, limit 1 ps
  flat-cases: 4 of 4 failed as expected

Parasitics
----------

No extracted parasitics existed yet, so the reading of them was tried on
estimates. ``estimate_parasitics -placement -spef_file`` wrote a SPEF of each
copied database (a scratch script under ``build/flat/dev``), and one
functional session at SS read them (``build/flat/estimate``)::

  flat_timing: top parasitics from build/flat/dev/jarosite_cte_estimate.spef
  flat_timing: slice parasitics from build/flat/dev/cte_slice_estimate.spef for each slice
  Found 204 unannotated drivers.
  flat_timing: clk driver delay of 378.4 to 5174.7 ps taken out

The eight ``read_spef -path`` reads of the slice worked. Its figures mean
nothing, because the unbuffered top clock net then reached its loads between
0.4 and 5.2 ns, and that run led to the rule that an ideal top clock needs
``FLAT_NO_SPEF``. The 204 unannotated drivers were not looked at, and the
sessions now list them in their log.

First run on the routed layouts
-------------------------------

``make flat-timing`` and ``make flat-insertion`` ran at 03:05 and 03:43 UTC
on 2026-12-22 (commit c45cb84's scripts) on the defaults: sign-off's final
netlist and extracted parasitics of the routed slice (layout of 897f911) and
of the routed top (layout of 34e6aa4), read for every instance with
``read_spef -path``. Each session took 8.5 to 9 minutes at two threads;
two ran side by side. The sessions found 204 drivers without parasitics,
all with no load: 20 unused register-file outputs of each slice
(``rdata_out[59]`` to ``[63]`` of the weight files), four unloaded buffers
in each slice and eight in the top, and the four reserved ``grant_data``
inputs. The table it wrote is the first budget table,
``runs/budget_table.rst``.

========================= ============ ============ ============ ============
figure                    func slow    func fast    shift slow   shift fast
========================= ============ ============ ============ ============
block setup WNS (ps)      -45.0        +233.5       +6,832.4     +7,032.8
block setup TNS (ps)      -3,104.0     0.0          0.0          0.0
block hold WNS (ps)       +14.7        -0.1         -57.4        -37.9
port and slice misses     31           23           78           100
========================= ============ ============ ============ ============

The block's setup WNS is the slice's own miss on the splitter's products,
seen in all eight instances. In functional mode the misses are the north
rows' scan ports (``scan_in`` up to 815.3 ps and ``scan_out`` up to
861.9 ps against 450 ps), four spine lanes of slices 4 and 5 (worst
``cfg_req_wdata``, 494.5 ps against 450 ps), and minimum figures a few ps
under their budgets. In shift mode every ``cr_`` and scan port misses by
the port buffer's delay, as the development runs predicted, and the
minimum figures of many spine lanes, most of them into slices 0, 1, 6 and
7, lie between 0 and -29.9 ps: shift mode gives them a minimum of 0 ps,
where functional mode allows -20 ps.

Clock insertion at the slow corner (``build/flat/final/insertion_slow``)::

  group                    pins  clk pin      min     mean      max   spread   inside
  spine clk                3183        -    436.8    468.6    505.7     69.0        -
  spine axi_clk             102        -    470.9    473.9    476.9      6.0        -
  g_slice[0].u_slice       4952    288.5    471.3    503.0    546.9     75.6    258.4
  g_slice[3].u_slice       4952    290.1    473.1    504.9    548.7     75.7    258.6
  g_slice[7].u_slice       4952    284.8    467.4    499.1    542.9     75.5    258.2
  clock_insertion: PASS insertion: latest clk arrival 548.7 ps, limit 595 ps
  clock_insertion: PASS axi_insertion: latest axi_clk arrival 476.9 ps, limit 700 ps
  clock_insertion: PASS slice_insertion: 258.6 ps from the clock pin inside g_slice[3].u_slice, limit 350 ps
  clock_insertion: FAIL skew: 112.0 ps over 42799 clk pins, limit 100 ps
  clock_insertion: FAIL slice_spread: 75.7 ps inside g_slice[3].u_slice, limit 60 ps
  clock_insertion: PASS slice_pins: 5.4 ps between the eight slice clock pins, limit 20 ps
  clock_insertion: FAIL spine_offset: spine clk mean 468.6 ps is -33.2 ps after the slices' mean 501.8 ps, window 0 to 20 ps

With the top's wires extracted, the slice clock pins are reached at 284.8
to 290.1 ps, about 40 ps later than the 248 ps that the top's tree was
built to from the slice's Liberty view, so the spine's registers, balanced
to that figure, are now 33.2 ps early. The slice's own spread grows from
64.8 ps alone to 75.7 ps behind the top's slower clock edge at its pin. At
the fast corner (reported, not judged) skew is 100.3 ps, the slices'
spread 58.3 ps and the spine 39.2 ps early.
