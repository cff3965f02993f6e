Scan shift simulation
=====================

Run: ``make scan-shift`` at 20:30 UTC, 2 threads, Verilator 5.046, on copies
in ``build/checks/dev`` of the slice clock tree database
(``build/cte_slice/5_cts.odb`` of 19:10 UTC) and the placed top
(``build/jarosite_cte/4_place.odb`` of 19:26 UTC, the first with the spine's
chains stitched), with the stitch reports of the same runs. The routed
databases did not exist yet. To repeat it, name the copies on the command
line::

  make scan-shift CHECKS_SLICE_DB=build/checks/dev/cte_slice_5_cts.odb \
    CHECKS_TOP_DB=build/checks/dev/jarosite_cte_4_place.odb \
    CHECKS_SLICE_REPORT=build/checks/dev/scan_chains.txt \
    CHECKS_TOP_REPORT=build/checks/dev/scan_chains_top.txt

Without them, the target reads ``6_final.odb`` of each level and fails while
that is missing.

How the check works
-------------------

``scripts/scan_shift.sh`` opens each database in OpenROAD, traces every
chain from ``scan_in[k]`` to ``scan_out[k]`` and writes the netlist. The
trace passes through buffers and inverters, counts each SDFH flop it
reaches through its SI pin, and at the top steps over a slice from its
``scan_in[c]`` to its ``scan_out[c]`` with the slice's own traced chain.
Top chain ``4*s+c`` must pass through slice ``s`` chain ``c``. Because the
SDFH flop has only QN, every flop inverts, and so does every inverter on
the way. The traced length must equal the flop count of the stitch report,
and each spine chain must be on the clock that the interface gives it.

The netlists are then simulated with cell models that Yosys writes from the
kit's typical Liberty, the clock gate model ``rtl/models/ICGx1_ASAP7_75t_R.sv``
(the Liberty gives that cell a state table, which Yosys leaves out) and the
register file models. The testbench ``tb/scan_shift_tb.sv`` holds
``scan_en`` and ``test_mode`` at 1 and both resets inactive, runs ``clk``
and ``axi_clk`` from one 10 ns source, and drives a 32-bit LFSR pattern of
its own into each chain. Each chain's output must repeat 512 bits of its
pattern exactly the traced length later, inverted when the traced parity is
odd.

Result
------

All 44 chains passed (``build/checks/logs/scan_shift.log``)::

  scan_shift: slice: 4 passed, 0 failed
  scan_shift: top: PASS chain 33: 531 flops, inverting, 512 bits checked
  scan_shift: top: PASS chain 38: 51 flops, inverting, 512 bits checked
  scan_shift: top: 40 passed, 0 failed
  scan_shift: done in 416 s

===== ======================== ===== ========= ======
level chains                   flops inverting result
===== ======================== ===== ========= ======
slice 0 to 3                   1,234 no        pass
top   0 to 31, through slices  1,234 no        pass
top   32, 34, 36 (``clk``)     530   no        pass
top   33, 35, 37 (``clk``)     531   yes       pass
top   38, 39 (``axi_clk``)     51    yes       pass
===== ======================== ===== ========= ======

No inverter was found on any chain, so each chain inverts exactly when its
length is odd. A first run on the top placement of 16:05 UTC, before the
spine was stitched, passed the 32 slice chains and failed chains 32 to 39 as not stitched,
because their scan inputs reached no scan flop.

Routed slice
------------

At 23:24 UTC the slice was shifted again on its routed database
(``scripts/scan_shift.sh --level slice --slice-db build/cte_slice/6_final.odb``,
109 s). Detailed routing, fill and the repairs after the tree left the
chains as stitched::

  scan_shift: slice: PASS chain 0: 1234 flops, not inverting, 512 bits checked
  scan_shift: slice: PASS chain 1: 1234 flops, not inverting, 512 bits checked
  scan_shift: slice: PASS chain 2: 1234 flops, not inverting, 512 bits checked
  scan_shift: slice: PASS chain 3: 1234 flops, not inverting, 512 bits checked

``make vt-mix`` on the same database counted 42,627 cells, of which 9,293
(21.80%) are SLVT, 9,005 (21.13%) LVT and 24,329 (57.07%) RVT, leaving out
the 8 register files, 3,146 taps and 62,270 fill and decap cells. The top
has no routed database yet, so its 40 chains and the spine's Vt mix stand
as measured on its placement above.

Build time
----------

The first build of the top took 17 minutes, nearly all of it in Verilator's
data-flow optimization, which works on the whole design after the eight
slices are flattened into it. Turning it off (``-fno-dfg``) and compiling the
C++ without optimization cut the build to about 5 minutes. Either way the
1,746 cycles run in a second or two.

===================================== ============= ======================
build (top, 2 threads)                Verilator     C++ compile
===================================== ============= ======================
default options, ``-O0`` C++          1,006 s       19 s
``-fno-dfg``, ``-O0`` C++             214 s         94 s
===================================== ============= ======================

The slice builds in 75 s with the same options. Icarus Verilog 13 ran the
same testbench on the databases of 18:58 UTC and passed, but took 2.5
minutes on the slice and 27 minutes on the top, so the script uses
Verilator.

Bad inputs
----------

``make scan-shift-cases`` applies each case in ``tests/cases/scan_shift`` and
requires the failures that it names. A Tcl case edits the database in
memory before the trace, and a sed case edits the written netlist or a copy
of the stitch report. Only the netlist cases are simulated, because the
others fail before the simulation. The run at 20:37 UTC took 11 minutes
48 seconds, most of it in the top build of ``top-chain13-input``, and every
case failed as expected.

========================= ========================================== ==================================
case                      change                                     failure
========================= ========================================== ==================================
``slice-trace-open``      SI of one drain queue flop disconnected    chain 3 broken after 728 flops
``top-trace-output-open`` ``scan_out[35]`` disconnected              chain 35 broken after 531 flops
``slice-chain0-inverted`` buffer behind ``scan_in[0]`` made an       chain 0, 512 of 512 bits wrong,
                          inverter                                   output 1,234 cycles late, inverted
``slice-chain2-input``    loads of ``scan_in[2]`` moved to           chain 2, 262 of 512 bits wrong
                          ``scan_in[1]``
``slice-flop-open``       SI of one drain queue flop tied low        chain 3, 248 of 512 bits wrong
``top-chain13-input``     loads of ``scan_in[13]`` moved to          chain 13, 254 of 512 bits wrong
                          ``scan_in[12]``
``slice-report-count``    report gives chain 1 as 1,000 flops        chain 1, report against trace
``slice-report-unread``   a line in the report that is not a chain   unread line
``top-report-clock``      report puts chain 38 on ``clk``            chain 38, wrong clock
``missing-input``         database not found                         error before any step
========================= ========================================== ==================================

Not checked
-----------

The simulation has no delays, so it shows the chains' connections and
order, not shift timing. Hold and setup in shift mode are left to sign-off's
timing of the ``shift`` mode.

Routed databases
----------------

``make scan-shift`` ran again at 03:51 UTC on 2026-12-22 (commit c45cb84's
scripts) on its defaults, the ``6_final.odb`` of both levels (the slice of
897f911 and the top of 34e6aa4), with the stitch reports of the runs that
built them (``scan_chains.txt`` and, since c45cb84 names it by default,
``scan_chains_top.txt``). It took 524 seconds::

  scan_shift: slice: 4 passed, 0 failed
  scan_shift: top: 40 of 40 chains stitched
  scan_shift: top: 40 passed, 0 failed
  scan_shift: PASSED

The slice's four chains have 1,234 flops each, the top's 32 slice chains
1,234 each through their slices, chains 32 to 37 530 or 531 spine flops and
chains 38 and 39 51 each. Repair and hold buffering after stitching did not
change any chain's order or polarity. ``make vt-mix`` on the same two
databases gave 21.8% SLVT in the slice (9,293 of 42,627 cells) and 11.8% in
the spine (2,999 of 25,415 cells, with 11,577 taps, 684,856 fillers and the
eight slices left out).

Closure layouts
---------------

The Vt mix, the scan shift and the floorplan checks ran on the closure
layouts (the slice's route-6 and the top's route-7, scripts of ce91f00),
with the slice's saved database and stitch report because its build folder
was already being rebuilt:

.. code-block:: text

   make vt-mix scan-shift CHECKS_SLICE_DB=<route-6>/6_final.odb \
     CHECKS_SLICE_REPORT=<route-6>/reports/scan_chains.txt CHECKS_BUILD=build/checks_closure
   make check-floorplan CHECK_SLICE_DB=<route-6>/6_final.odb CHECK_TOP_DB=build/jarosite_cte/6_final.odb

   vt_mix: PASS slice: SLVT 7934 of 43753 cells (18.134%), limit 25.00% (10938 cells)
   vt_mix: PASS spine: SLVT 3520 of 26425 cells (13.321%), limit 25.00% (6606 cells)
   scan_shift: slice: PASS chain 0: 1345 flops, inverting, 512 bits checked
   scan_shift: done in 642 s
   scan_shift: PASSED
   check_floorplan: PASS utilization: 54.6% of the core with the clock tree, target 53% (51.0% to 55.0%), 50540 filler and decap cells left out
   check_floorplan: PASS channels: widest row channel 2.15 um, farthest slice 2.00 um from the spine, 0 cells in the channels
   check_floorplan: PASS scan: 4 chains a slice, 40 chains at the pins, 32 of 32 slice chains registered at their pins

All 4 slice chains and all 40 chains of the block shifted, and every
floorplan item of both levels passed.
