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

================== ============ ============ ============== ======
figure             earlier runs third runs   goal           met
================== ============ ============ ============== ======
``credit_rate``    16.000       16.000       at least 16    yes
``grant_rate``     1.000        1.000        at least 1     yes
``grant_latency``  10           11           at most 12     yes
================== ============ ============ ============== ======

Both third runs (see Mutants) print the same figures.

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

The third runs repeat both on commit 5ca5b43 with the testbench
unchanged, and with the top's scan-chain registers in place before they
were committed: ``signoff run signoff/cte_slice.toml --only
lock,design,bench,mutants -j 2`` (2026-12-22 07:41 UTC, 2 cores, 16 min
37 s) and the same on ``signoff/jarosite_cte.toml`` (07:57 UTC, 2 cores,
28 min 5 s). Every bench run passes at both levels.

The top's run was repeated on the committed scan-chain registers with
``signoff run signoff/jarosite_cte.toml --only
lock,design,bench,mutants,coverage -j 3`` (2026-12-22, 3 cores, 23 min
56 s): bench 12 of 12, coverage 3 of 3 (lines 99.443%, branches 98.241%),
mutants 29 of 30 and 19 of 20 in control, with the same two survivors as
the third run.

====== ============== ============ ============
run    level          all          control
====== ============== ============ ============
first  jarosite_cte   27 of 30     18 of 20
first  cte_slice      29 of 30     16 of 20
second jarosite_cte   29 of 30     19 of 20
second cte_slice      30 of 30     16 of 20
third  jarosite_cte   29 of 30     19 of 20
third  cte_slice      30 of 30     16 of 20
====== ============== ============ ============

The bars are 26 of 30 and 14 of 20. The third runs leave the six survivors
of the second, and none of them changes a port. Numbers are those of the
third runs.

============ ====== ================================ =========================================
level        number change                           reason it survives
============ ====== ================================ =========================================
jarosite_cte 30     ``cte_bank``, ``saturated``      A kept entry is at most ``0xEFFFFF`` and a
                    stuck at 0                       coalesced increment is below 2^20, so no
                                                     sum reaches 2^24. Only a proof can answer
                                                     it.
jarosite_cte 108    ``cte_bank``, the register       The memory is also read in idle cycles,
                    file's ``read_enable`` stuck     and nothing uses that data.
                    at 1
cte_slice    100    ``cte_bank``, bit 2 of           Every word is still written once in the
                    ``init_word`` inverted           64 cycles, in another order. The
                                                     fill-before-reset case shows that no
                                                     pre-reset count survives.
cte_slice    107    ``cte_bank``, the lost reset of  Proved to reach no port (below).
                    ``write_valid``
cte_slice    108    ``cte_bank``, ``write_valid``    In idle cycles the write mask is 0, so
                    stuck at 1 at the memory's       the extra writes change nothing.
                    write enable
cte_slice    109    ``cte_split``, the register      As for number 108 at the top.
                    files' read enable stuck at 1
============ ====== ================================ =========================================

Lost reset of ``write_valid``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset, ``write_valid`` of bank 1 loads ``add_op != OP_NONE`` at
a reset edge, as it does at every other edge. It therefore differs from the
design only after a reset edge at which the bank's accumulate stage holds
an operation, and only for the next cycle, because the same edge empties
``add_op``. The difference then passes to ``history_valid[0]``, the
forwarding selects, ``write_data``, ``history_data`` and the idle value of
``drain_count`` for a few more cycles.

The same reset edge sets ``init_busy``, which falls only after 64 edges
without reset, while the bank writes its 64 words to 0. While it is set the
initialization drives the memory's write port and no operation issues, so
none of the stale values is written, forwarded into a sum or pushed as a
drain. The drain queue loads an entry only on ``drain_push``, which keeps
its reset. The first access that could read the stale state is the first
operation after initialization, and at the slice's ports that is the first
credit taken after ``cr_ready`` rises with ``init_done``, 64 cycles or more
after the reset edge. By then the mutant's state equals the design's. This
holds for a reset of one cycle at the slice's own ``rst_n`` as well, so it
does not depend on the spine's 32-cycle stretch or on test mode, in which
the core reset comes straight from the pin.

The claim is checked with Yosys's ``sat`` on ``cte_bank`` (``NUM_BANKS`` 4,
``BANK`` 1) with its register file model, against a copy with the lost
reset. The miter, the Yosys script and both patches are in
``tests/proofs/bank_write_valid``, and the copies are patched and built in
``build/proofs``. Both banks start from the same arbitrary state, every
memory word included, ``rst_n`` is low at the first edge, and every input,
``rst_n`` included, is free after it. Cycle 1 is the arbitrary state and
cycle 2 the one after the reset edge. Before the first such edge both
follow the same next state, and after the window they are equal again, so
the window covers every later reset as well. The last holding row leaves
out the memory words, because the memory starts equal and the second row
shows equal write ports in cycles 1 to 10.

You run the holding rows with ``make proof`` and the bad inputs with
``make proof-cases``. Each row runs in a Yosys session of its own and
prints one line with its verdict and the time of ``sat``. A row of
``make proof`` must end in a proof, and a bad input must end in a
counterexample that names the signal in the table. A time-out (10 minutes
a row), a crash or a missing verdict fails either target.

Run: ``make proof proof-cases`` on 2026-12-22 (Yosys 0.69 with minisat, one
core, 18:38 to 18:43 UTC, 4 min 34 s for both). Every row ended well
inside its 10 minutes, so none was cut down. The machine was shared with
a place-and-route run, and three runs of the same rows differed by up to
15 % in time.

================ ========= ======== ================================================ ========
row              expected  result   property                                         time
================ ========= ======== ================================================ ========
outputs          holds     proved   ``head_pop``, ``flush_busy``, ``drain_push``,    48.2 s
                                    ``saturated`` and ``init_done`` equal, and each
                                    drain entry equal when it is pushed, in cycles
                                    1 to 10
memory           holds     proved   memory write port, read enable and read          60.6 s
                                    address equal in cycles 1 to 10
registers        holds     proved   every register outside the memory equal in       103.3 s
                                    cycle 11
registers-cycle2 fails     fails    every register outside the memory equal in       8.7 s
                                    cycle 2 (bad input), ``write_valid`` differs
write_flush      fails     fails    the outputs row with the lost reset of           46.9 s
                                    ``write_flush`` instead (bad input),
                                    ``flush_busy`` differs in cycle 2
================ ========= ======== ================================================ ========

``make proof`` is not one of the CI steps. No bench test was added.
A copy of the bank with a probe, simulated with the bench outside
sign-off, found that the ``core_reset`` run never resets bank 1 of slice 0
with an operation in its accumulate stage (it does so only for bank 2 of
slices 2 and 4, in its 40-cycle reset), so the mutant is not even
activated. A test that activated it could still not fail, by the check
above.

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

Findings on release 1.1
-----------------------

Review rows R29 to R32 (*Jarosite-CTE design review*, Findings on release
1.1) each got a testbench case before their RTL was mended. Each case was
run on the release 1.1 RTL, where it fails, and on the mended RTL, where it
passes. The bench now has ten runs.

=========== ============================================ ==============================
run         content                                      RTL mended
=========== ============================================ ==============================
flush       a credit queued behind urgent credits with   ``cte_steer``, ``cte_bank``
            the uplink stalled, then a flush write, at   (314bbd0)
            k = 8 to 24, and a credit held in a lane
            input slot for 500 cycles (R29)
axi_reset   added: a GW_HI write and a GW_HI read whose  ``cte_axil`` (e803f00)
            valids fall with ``axi_aresetn`` after the
            readies rose (R30), and 16 resets with a
            response held (R32)
merge       every slice draining at THRESHOLD 0 with     ``cte_uplink_merge``
            both lanes ready, entries a slice over       (d9330dd)
            3,000 cycles, and order per slice with the
            two ``upl_ready`` drawn apart (R31)
=========== ============================================ ==============================

On the release 1.1 RTL:

.. code-block:: text

   [1611] flush: k 16: slice 0 group 0 keeps a count of 5 accepted 77 cycles before the flush write
   [3705] flush: slots: LEFT slice 0 group 1 keeps a count of 3 accepted 521 cycles before the flush write
   [1291] axi_reset: grant_ready low with no weight access to make a slot for
   [2723] axi_reset: s_axi_bvalid or s_axi_rvalid high at 64 of 128 axi_clk edges with axi_aresetn low
   [5283] merge: entries per slice over 3000 cycles: 1000 1000 600 600 1000 600 600 600, 0 cycles with fewer than two

The k = 16 to 24 cases of ``flush`` fail (5 of 9), as do the slot case and
each ``axi_reset`` case, the later ones reached in copies of the bench in
which the earlier failures were made notes. On the mended RTL:

.. code-block:: text

   [2643] flush: k 24: X in group 0 accepted at cycle 26, flush written at 95, X drained aged before the flush ended
   [3981] flush: slots: every credit accepted before the write drained by the flush, 35 reads of CONTROL.flush
   [1383] axi_reset: write not transferred and not performed, word reads 42a6f6fb
   [1519] axi_reset: read not transferred took no grant slot
   [2987] axi_reset: s_axi_bvalid and s_axi_rvalid low at all 128 axi_clk edges with axi_aresetn low
   [5283] merge: entries per slice over 3000 cycles: 750 750 750 750 750 750 750 750, 0 cycles with fewer than two
   [9402] merge: slices 11111111, lanes ready 50% of cycles, 683 drains matched in order

``make ci`` on the merged RTL (c118d8a, CI_CORES=4, 3,080 s) passes the
bench, mutants and coverage at both levels:

======================== ================= =================
figure                   ``jarosite_cte``  ``cte_slice``
======================== ================= =================
mutants, all draws       29 of 30          30 of 30
mutants, control logic   19 of 20          18 of 20
lines covered            99.45%            99.71%
branches covered         98.30%            98.77%
credits, grants, latency 16.000, 1.000, 11 the same
======================== ================= =================

The survivors are of the kinds in the table under Mutants: ``saturated``
stuck at 0 and a register file's ``read_enable`` stuck at 1 at the top,
``init_word[2]`` inverted and the lost reset of ``write_valid`` at the
slice. ``make model`` on the same RTL (4 threads, 5 min 15 s) finds no
error in either model (``cte_messages`` 25,921,676 states,
``cte_bank_pipeline`` 7,106,664) and catches all nine broken variants,
``model_bank_flush_hold`` among them. The flush run was also run at two
and eight banks, in a copy of the top with ``NUM_BANKS`` changed that is
not committed, and passed, with ``sweep`` and ``drains``. Not covered, by
reading and not by a run: a mutant that forces only one of the two valid
terms of the slave's write transfer would survive, because a master in
reset drops both valids and the test drops both.

Stalled uplink lane
-------------------

Review row R35 (*Jarosite-CTE design review*) got the testbench run
``stall`` before the merge was mended. With THRESHOLD 0 in every slice and
credits on both lanes of every slice each cycle, it stalls lane 0 and then
lane 1, each for 3,500 cycles, and counts the entries per slice at the pins
over 3,000 cycles from the 500th. The ready lane must carry at least 2,900
entries, the slice held on the stalled lane none, and each other slice a
seventh of them within 3. The bench now has eleven runs.

On the merge of c118d8a (Verilator, the testbench of c9d9914):

.. code-block:: text

   [4983] stall: lane 0 stalled with a drain of slice 4, entries per slice over 3000 cycles: 0 0 0 0 0 0 0 0
   BENCH FAIL lane 1 carries 0 entries in 3000 cycles with lane 0 stalled, expected about 3000

On the mended merge (06d5ed4, the same as at c9d9914):

.. code-block:: text

   [4983] stall: lane 0 stalled with a drain of slice 4, entries per slice over 3000 cycles: 429 429 429 428 0 428 428 429
   [8884] stall: lane 1 stalled with a drain of slice 4, entries per slice over 3000 cycles: 429 429 428 428 0 428 429 429
   [5283] merge: entries per slice over 3000 cycles: 750 750 750 750 750 750 750 750, 0 cycles with fewer than two
   [8584] merge: entries per slice over 1200 cycles: 1200 0 0 0 0 0 1200 0, 0 cycles with fewer than two

A copy of the mended merge with ``upl_valid[0]`` inverted in the term
that holds back the slice on lane 0, at every place of the queue, fails
``stall`` at once ("both uplink lanes hold a drain of slice 4"). The other
nine runs pass on the mended RTL, and ``make model`` passes with the
model's merge passing over a held slice (*Protocol models*, Results).

The sign-off runs of the top at 149cbbe (its mutant draw, on the RTL of
06d5ed4) left that inversion alive at one place of the queue, place 5,
where ``stall`` does not kill it. By reading, and not by a run or a proof,
the hold term changes a pick only at place 0: a lane that moves takes the
oldest entry whose slice no stalled lane holds, place 0 always holds the
oldest entry of its slice, and when place 0 is held every entry of that
slice behind it is also passed over as not the oldest of its slice, so the
pick is the first place of another slice whichever hold terms are set
beyond place 0. The hold terms of places 1 to 11 are therefore logic that
reaches no output, and their mutants are equivalent. 8fbff50 copies each
entry whole before it is compared, so that Icarus Verilog elaborates the
search, and its draw no longer takes that term. Sign-off of the top at
8fbff50 (signoff-14 of the top) catches 29 of 30 mutants and 19 of 20 in
control logic; the survivors are ``saturated`` stuck at 0 and a register
file's ``read_enable`` stuck at 1, of the kinds listed under Mutants.

Slice bench
-----------

The bad input of this bench is a fault in ``rtl/cte_slice_cfg.sv``: the
hold of a group weight access (``access_pending``) with its reset condition
inverted, so that outside reset the hold is cleared in every cycle. An
access that arrives with ``dn_valid`` 1 is then lost and never answered.
The top's bench cannot show it: the hub sends a group weight access only
when every ``init_done`` is high and, for a HI write or a read, into the
empty slot that its held ``grant_ready`` makes, so the access always
reaches the slice in a cycle in which ``dn_valid`` is 0 and the hold is
never set. This is read from ``cte_cfg_hub`` (its ``take`` and
``slice_load`` terms) and not proved; a copy of the RTL with the fault
passes all eleven runs of the top's bench (Verilator, the build of
``signoff run --only bench``, 2026-12-27). The slice's own
contract (*Jarosite-CTE interface*, Configuration bus timing) performs such
an access in the first cycle, from its arrival, in which ``dn_valid`` is 0.

``tb/cte_slice_tb.sv`` drives the slice's ports alone. Slice shares come in
bursts of 1 to 45 cycles with one to four free cycles between them, to six
groups three times in four and to any group otherwise; configuration
requests (LO writes, HI writes, LO and HI reads of the same groups, most HI
writes after a LO write of the same word) follow each response after zero
to three cycles, so that many arrive inside a burst. The bench keeps a
model of the 512 weight words and the staging register and judges, from
*Jarosite-CTE interface* (Configuration bus timing, Slice registers,
Bundle split, Latency):

- each group weight access is answered a fixed number of edges after the
  first cycle, from its arrival, in which ``dn_valid`` is 0, and not
  before it; a LO write a fixed number of edges after its arrival; every
  request within 64 cycles, with no error;
- each read returns the word with the effect of every earlier share's
  pointer and every earlier write, and each write answers 0;
- each slice share loads the bundle lanes of its split, with the group's
  pointer moved, in order and a fixed number of edges after the share;
- at least 200 group weight accesses arrive with ``dn_valid`` 1.

The fixed numbers are taken from the first access and the first share of
the run. ``make slice-bench`` builds the bench in Verilator with
``NUM_BANKS`` 2, 4 and 8 (``scripts/slice_bench.sh``) and runs each; ``make
slice-bench-case`` runs it on ``tests/cases/slice_bench``, which holds the
fault above as a patch, and must fail. Both are in CI's third lane.

Run: ``make slice-bench-case slice-bench THREADS=2`` on fe30248
(2026-12-27, Verilator 5.046, 44 s and 45 s). The three bank counts give
the same figures, since the stimulus does not depend on the bank count and
the ports behave alike:

.. code-block:: text

   slice_bench: NUM_BANKS 2: 1474 requests, 1031 group weight accesses, 769 of them arrived with dn_valid 1 and waited up to 45 cycles
   slice_bench: NUM_BANKS 2: 16602 slice shares, 16602 splits on the bundle lanes; latencies 4 edges (weight access), 2 (other), 6 (split)
   slice_bench: 3 of 3 bank counts passed, in 45 s
   slice-bench-case: cfg_pending_reset failed as expected: slice_bench: NUM_BANKS 2: FAIL no response to a HI_WRITE of group 391, 4 edges after the first cycle with dn_valid 0 from its arrival at cycle 13 (cycle 20, NUM_BANKS 2)

The fault fails at 4 and 8 banks with the same line. Four more faults in
copies of ``cte_split`` outside make, at 4 banks, each fail the bench: the
pointer written back as the target instead of the one after it (lanes
``00000001`` loaded where the split gives ``00000010``), the forward of the
write-back of the read's own edge removed and the forward of the one
before it removed (a bundle share off by 2 and by 7), and
``access_taken`` without its ``input_valid`` term (no response to a HI
write). The bench does not reach the credit path, the flush, the control
registers or the scan ports, which the top's bench covers through the
spine, and sends no request before ``init_done``, which the hub never does.
