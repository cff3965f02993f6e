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

Eight runs, 9.2 s of simulation in all. Each run prints ``BENCH PASS``.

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

============== ================= =================== ========================
level          all (of 30)       control (of 20)     survivors
============== ================= =================== ========================
jarosite_cte   27 caught (90%)   18 caught (90%)     5
cte_slice      29 caught (97%)   16 caught (80%)     5
============== ================= =================== ========================

Both pass the bars (85% and 70%). The survivors, each of which needs a
better test:

- ``cte_uplink_merge``: the lane migration condition inverted, and the
  lane binding condition stuck at 1. The bench never stalls one uplink
  lane while the other is free long enough to show a slice moving lanes.
- ``cte_bank``: bit 13 of the read count stuck at 0. No run holds a stored
  count at or above 8,192 while more credits arrive.
- ``cte_bank``: the saturation flag stuck at 0. The threshold clamp keeps
  every sum below 2^24, so no input reaches it, and the mutant can only be
  answered by a proof.
- ``cte_bank``: the accumulator read enable stuck at 1, a power-saving
  enable whose extra reads no output uses.
- ``cte_split``: the weight memory read enable stuck at 1, as above.
- ``cte_share_calc``: one propagate term of the remainder adder's prefix
  tree stuck at 0. Random shares do not reach the carry pattern.
- ``cte_bank``: bit 2 of the initialization word inverted, a lost reset of
  ``write_valid``, and ``write_valid`` stuck at 1 during initialization.
  The core reset run does not fill every word before the reset.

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
