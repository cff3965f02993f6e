Testbench, mutants and models
=============================

Runs: ``signoff run signoff/cte_slice.toml --only lock,design,bench,mutants``
(15:18 UTC, 10 cores, 7 min 4 s, on the RTL of commit 33f3e6e and the
testbench of commit ffdd4a7), ``make ci-function-top`` in a clean clone of
commit 228aef1 (16:00 UTC, 14 cores, bench 310 s including the build,
mutants 677 s), and ``make -C model model`` (14:09 UTC, 4 threads, 5 min
10 s with the broken variants).

Testbench
---------

Eight runs, 9.5 s of simulation in all at the top and 10.5 s at the slice
(second runs). Each run prints ``BENCH PASS``.

=========== ==================================================================
run         content
=========== ==================================================================
workload    all 16 credit lanes and the grant lane offered every cycle,
            uniform random groups, then a flush with exact conservation
drains      R1 back to back across a threshold, R5 and R8 long uplink stall
            with urgent credits, R6 incast with the sweep on, R7 flush with
            every entry holding credits
split       R2 zero, single, below, at and above 128 weights in slice and
            spine, R9 weight rewrites under a grant a cycle
core_reset  one-cycle core reset in mid-traffic, access in the first cycle
            after ``grant_ready`` and ``s_axi_awready`` rise
axi_reset   one-cycle AXI4-Lite reset with a request in flight
race        group weight writes racing grants of the group, threshold writes
            under traffic
sweep       sweep under a congested uplink with urgent traffic (R14)
regmap      every register kind, reset values, clamp, SLVERR cases
=========== ==================================================================

================== ======== ====================== ======
figure             value    goal                   met
================== ======== ====================== ======
``credit_rate``    16.000   at least 16            yes
``grant_rate``     1.000    at least 1             yes
``grant_latency``  10       at most 12             yes
================== ======== ====================== ======

Mutants
-------

The first runs (above) left five survivors at each level. The testbench
was then extended (commit of this record): uplink lanes stalled one at a
time with every slice or a subset active and a rate check with both lanes
free, each slice alone at two messages a cycle, large counts in both
halves of every bank of every slice, one heavy bundle weight at a time with
large counts in slice and spine, and every entry of every slice filled
before a core reset. The second runs are ``signoff run --only
lock,design,bench,mutants`` at both levels (16:40 UTC, 3 cores each,
``build/signoff/tb2_top`` and ``build/signoff/tb2_slice``).

============== ============ ============ ================ ================
level          all, first   all, second  control, first   control, second
============== ============ ============ ================ ================
jarosite_cte   27 of 30     29 of 30     18 of 20         19 of 20
cte_slice      29 of 30     30 of 30     16 of 20         16 of 20
============== ============ ============ ================ ================

The bars are 26 of 30 and 14 of 20. The six survivors of the second runs
change nothing that reaches a port:

- ``cte_bank``, the saturation flag stuck at 0: a kept entry is at most
  ``0xEFFFFF`` and a coalesced increment is below 2^20, so no sum reaches
  2^24. Only a proof can answer it.
- ``cte_bank`` and ``cte_split``, the register files' read enables stuck at
  1: the memories are also read in idle cycles, and nothing uses that data.
- ``cte_bank``, bit 2 of the initialization word inverted: every word is
  still written once in the 64 cycles, in another order. The
  fill-before-reset case shows that no pre-reset count survives.
- ``cte_bank``, the lost reset of ``write_valid``: the stage before it is
  reset, so it clears on the second cycle of a reset that lasts at least
  32.
- ``cte_bank``, the write enable stuck at 1 during initialization: in idle
  cycles the write mask is 0, so the extra writes change nothing.

The testbench's own faults (``tests/cases/bench_faults.txt``, seven runs
with ``+fault=``) each end in BENCH FAIL with the listed text.

Models
------

The two Murphi models and what they found are in *Jarosite-CTE models*.

============================= ============ ============ ======= ==========
model                         states       rules fired  time    result
============================= ============ ============ ======= ==========
``cte_messages``              25,921,676   91,648,736   124 s   no error
``cte_bank_pipeline``         5,231,595    34,074,307   85 s    no error
============================= ============ ============ ======= ==========

Each of the eight broken variants in ``tests/cases`` is caught.

Four-state reset simulation
---------------------------

Run: ``make fourstate fourstate-case`` (17:00 UTC, Icarus Verilog 13, one
thread, 5 s and 18 s). The block starts with every register and memory at
X, both resets are held for 16 cycles, and every control output is checked
in each of the 400 cycles after the release.

========================== ==================================================
result                     value
========================== ==================================================
control output samples     4,001 passed, 0 failed
block ready                ``grant_ready`` and every ``cr_ready`` high by
                           cycle 172
bad inputs                 3 of 3 failed as expected (a lost reset of
                           ``s_axi_bvalid``, ``init_done`` held low, a
                           station valid reset to 1)
========================== ==================================================

With idle inputs no valid rises, so the check that data is defined while
its valid is high ran only in the bad input that sets a valid. Icarus
treats an X condition of an ``if`` as false, so an X inside a control path
that no output shows is not ruled out.
