Protocol models
===============

The credit and grant protocols of Jarosite-CTE are model-checked with two
Murphi models, which rumur turns into verifiers. ``model/cte_messages.m``
follows the messages between the units of the slice and the spine, and a
message that a unit does not expect in its state is an error.
``model/cte_bank_pipeline.m`` follows one accumulator bank and one weight
memory cycle by cycle, with the stalls and bypasses of the plan and no
others. Both are built at the smallest size at which requests collide.

Running the models
------------------

You run both models and their broken variants with ``make model`` from the
repository root, which calls ``make -C model model``. The models are not
part of CI. They need the Debian package ``rumur``, and the verifiers are
compiled with ``-O2 -mcx16``. Everything is written to ``build/model``.

=============================== ===================================================
target                          what it does
=============================== ===================================================
``make -C model model``         runs ``check`` and then ``faults``
``make -C model check``         generates, compiles and runs both models, each of
                                which must report no error within ``TIME_LIMIT``
``make -C model faults``        applies each ``tests/cases/model_*.patch`` to its
                                model and requires one of the errors named on the
                                patch's ``Expect:`` lines
``make -C model clean``         removes ``build/model``
=============================== ===================================================

``THREADS`` (4) sets the verifier threads and ``TIME_LIMIT`` (300 s) the
time after which a run counts as failed. A verifier log is kept next to
each verifier, for example ``build/model/cte_messages.log``, and holds the
error trace when a check fails.

Message model
-------------

The message model has two start states that share one state vector. From
the first, credits travel from the link lanes of slice 0 through its steering
unit, bank and drain queue onto the up lane, and from there through the
uplink merge to the uplink lanes. From the second, downward grants travel
through the spine splitter and the slices' ``dn_`` inputs to the bundles,
while an AXI4-Lite master writes and reads weight words through the
AXI4-Lite slave, the configuration hub and the configuration bus. The core
reset is part of both. The two paths share nothing but the core reset, so
exploring them side by side instead of together keeps the state count near
the sum of the two instead of their product.

============================== ===========================================================
unit                           content in the model
============================== ===========================================================
link lanes of slice 0          one message on one lane, one group on both lanes (merged
                               into one update of 2), or two groups on both lanes
bank queue                     depth 2, tail coalescing while the sum fits 2
bank                           2 groups in one word, threshold 2, urgent updates, one
                               update or visit at a time, issue rule of the plan
age sweep                      a due visit that drains every non-zero entry of the word,
                               with priority over updates and room for 2 drains
drain queue and up lane        depth 2, in order of drain decisions
slice 1 up lane                one drain of count 1 at a time
uplink merge                   2 lanes, round robin over the slices, lane 0 can stall
                               at any time
grant splitter (spine)         class word over 2 slices, weight scale 4
group splitter (slice)         group word over 2 bundles in each slice
weight words                   class word in the hub, group word in slice 0, LO staged
                               and committed by the HI write, weights (2, 2), (0, 2),
                               (2, 4) and (0, 4)
configuration hub              ``cfg_busy``, one request at a time, a grant slot left
                               empty for every HI write and weight read, unmapped
                               addresses answered with SLVERR
AXI4-Lite slave and master     one transaction at a time, transaction numbers checked
                               on every response
core reset                     spine and slices enter reset separately, stretched reset,
                               ``init_done``, SLVERR for an open transaction
AXI4-Lite reset                abandons the open transaction, orphan response dropped
============================== ===========================================================

The credit scenario allows one core reset, and the grant scenario two
resets of either kind in any order. The environment can go quiet at any
point, after which it sends no credit, grant, transaction or reset and
lane 0 no longer stalls. A quiet state from which no rule can fire and in
which something is still in flight is reported as a deadlock, so this
check stands in for liveness of every credit, grant and transaction.

=========================================== ================================================
check                                       error reported
=========================================== ================================================
credits in all places match, per group      ``credit lost or counted twice``
a slice's drains leave in the order sent    ``drains of one slice leave out of order``
a drain always finds room                   ``drain refused``
nothing reaches a unit in reset             ``credit accepted by a slice in reset``,
                                            ``grant accepted while a slice is in reset``,
                                            ``slot reached a slice in reset``,
                                            ``configuration request reached a slice in
                                            reset``
a grant is split by a word it may see       ``grant split by a class word it must not
                                            see``, ``share split by a group word it must
                                            not see``
every share is delivered whole              ``share not delivered whole``
every response is the right one             ``response of another transaction``,
                                            ``response of the wrong kind``, ``SLVERR
                                            without a core reset``, ``unmapped access
                                            answered OKAY``
a read returns the committed word           ``read returned a stale word``
no deadlock in a quiet environment          ``deadlock``
=========================================== ================================================

The credits counted are those in the accumulators, the bank queue, the
drain queue, the up lane and the uplink lanes, and they must equal the
credits accepted less those delivered. A response is the right one when it
carries the number of the open transaction, is of its kind (B or R), and
is SLVERR only for an unmapped access or a transaction cut by a core reset.

The words a grant may see are fixed when the hub accepts it. They are the
word of the last HI write whose OKAY response has reached the AXI4-Lite
slave, and the word of a HI write that is open at that moment (or that an
AXI4-Lite reset abandoned after it reached the hub).

Bank pipeline model
-------------------

The bank pipeline model steps every register of one bank on each clock
edge. The environment chooses in each cycle whether a new update enters the
bank queue head, whether the up lane takes a drain, whether a sweep visit
falls due and whether a flush starts. The up lane refuses at most 2 cycles
in a row, which stands for a congested but moving uplink.

======= ================= ===========================================================
edge    stage             what happens
======= ================= ===========================================================
0       issue             the read address is taken, the memory is read before the
                          write on the same edge
1       read              the read data is registered
2       accumulate        compare against the write stage and the writes of edges 1
                          and 0, forward, add, decide the drain, push it into the
                          drain queue
3       write             the entry (or both entries for a visit) is written
======= ================= ===========================================================

Because a read and a write of one word on the same edge return the old
word, an operation misses the writes of the three operations ahead of it.
The accumulate stage therefore compares against the write stage and
against the two writes done in the two previous cycles. An operation
issues only while the drain queue occupancy at the start of the cycle, plus
the drains that the read and accumulate stages could still push, plus this
operation's own (1 for an update, 2 for a visit) fit in the drain queue.

The sizes are 3 groups in 2 words (groups 0 and 2 share word 0), 2-bit
counts with a threshold of 2, updates of 1 or 2 (urgent only for 1), 2-bit
ages with ``MAX_AGE`` 2 and a drain queue of 2. Every operation carries the
result that a sequential bank would give it when it issues. The
accumulate stage compares its count, age and drain decision with that
result.

The weight pipeline is explored from a second start state, with the
accumulator idle, because the two share no state. It has 2 groups and 2
bundles at a weight scale of 4. A slot holds a share of 1 to 3, a HI write
of one of three words ((2, 2) pointer 1, (0, 4) pointer 0 and (3, 3)
pointer 0) or a read, with one configuration access in flight at a time.

======= ================= ===========================================================
edge    stage             what happens
======= ================= ===========================================================
4       ``dn_`` input     the slot is registered, in slot order
5       read              the weight memory read address is taken
6       word              the word is registered after forwarding from the
                          write-back of the same cycle and of the cycle before
7       write-back        a share writes its pointer, a HI write its whole word,
                          a read returns the word
======= ================= ===========================================================

============================================================ ==========================================
check                                                        error reported
============================================================ ==========================================
count, age and drain decision equal the sequential result    ``count differs from sequential result``,
                                                             ``age differs from sequential result``,
                                                             ``drain differs from sequential result``
a value forwarded from a drained entry is 0                  ``update behind a drain sees a count``
a drain always finds room                                    ``drain refused``
a due sweep or flush visit issues within 5 cycles            ``due visit waits too long``
no update queued at a flush start waits past the last visit  ``flush ends with an earlier update
                                                             queued``
the count never saturates                                    ``saturating add reached``
a share starts from the sequential pointer                   ``share split from a stale pointer``
every share is delivered whole                               ``share not delivered whole``
a read returns the sequential word                           ``read returned a word no slot order
                                                             gives``
an idle pipeline leaves the sequential memory                ``memory differs from sequential result
                                                             when idle``, ``weight memory differs
                                                             from sequential result when idle``
============================================================ ==========================================

Results
-------

Both runs below were made by one ``make model`` with 4 threads, on the
message model in which the merge passes over a slice held on a stalled
lane, and the broken variants of the same run were all caught. The times
are those printed by each verifier.

====================== ============ ============= ========= ==========
model                  states       rules fired   time (s)  result
====================== ============ ============= ========= ==========
``cte_messages``       25,921,676   91,648,736    125       no error
``cte_bank_pipeline``  7,106,664    42,606,172    95        no error
====================== ============ ============= ========= ==========

The visit bound is tight. A copy of the bank model with ``VISIT_BOUND``
lowered from 6 to 5, generated and compiled as in ``model/Makefile``, fails with ``due visit waits too long`` after
1,115,985 states. In its trace the first visit of a flush drains both
entries of word 0, so the second visit must wait until both drains have
left, and the up lane refuses for 2 cycles in between. The visit then
waits 5 cycles.

Decisions
---------

The models settled the following points. Each is a rule of the design that
the RTL must keep and the testbench must cover.

* The uplink merge serves the waiting slices in round-robin order as one
  stream for both lanes, and never places a drain on one lane while the
  other lane holds a drain of the same slice. Otherwise a drain taken onto
  a moving lane overtakes an older one of the same slice on a stalled
  lane. A slice held on a stalled lane is passed over, so the stream goes
  on with the other slices on the lane that moves.
* A flush holds its visits until the update that was queued when it
  started has issued. Otherwise the visit of that update's word goes first
  and the flush ends with the credit still in the entry.
* A transaction whose response is already on the B or R channel when a
  core reset arrives ends with that response, because AXI4-Lite requires
  valid and data to be held. Only a transaction that is still waiting for
  the core ends with SLVERR.
* A write whose response is on the B channel when an AXI4-Lite reset
  arrives has taken effect, although the master never sees its response.
* The accumulate stage compares against three writes (write stage and two
  retired writes), as derived in `Bank pipeline model`_.
* The issue rule counts the drain queue occupancy at the start of the
  cycle. With a drain queue of 2, a visit issues only when the queue is
  empty and no update is in the read or accumulate stage.
* The pointer write-back is placed at edge 7, beside the products. A HI
  write is written at the same stage and forwarded from there like a
  pointer. Grant-first then leaves the written pointer, and write-first
  makes the share behind start from it.

Counterexamples
---------------

Each broken variant in ``tests/cases`` removes one rule of the plan or one
of the decisions above, and ``make -C model faults`` shows that the models
catch it. The state counts are from the run given under `Results`_, and
each trace is the one first recorded for its variant. Each trace calls for
the testbench case in the last column.

==================================== ========================================== ========= ==========================================
variant                              trace                                      states    testbench case
==================================== ========================================== ========= ==========================================
``model_messages_cfg_busy``          a LO write reaches the hub, an AXI4-Lite   38,525    AXI4-Lite reset with a write in the hub,
                                     reset follows, the slave accepts a new                then a transaction in the first cycle
                                     write and returns the old response                    after the reset, checked for its own
                                                                                           response
``model_messages_busy_after_reset``  a core reset ends an open write with       461,609   core reset with a request in the hub,
                                     SLVERR but leaves ``cfg_busy`` set, and               then a transaction in the first cycle
                                     the quiet model deadlocks                             ``s_axi_awready`` is high
``model_messages_merge_order``       slice 1 sends two drains, they go onto     5,307     ``upl_ready`` low on one lane while one
                                     both lanes, and the later one leaves                  slice keeps draining, order checked per
                                     first                                                 slice
``model_messages_reset_stretch``     the spine leaves reset before the slices   281       one-cycle ``rst_n`` pulse, then a grant
                                     enter it and accepts a grant                          in the first cycle ``grant_ready`` is
                                                                                           high, checked against ``init_done``
``model_bank_predrain_forward``      an update of group 0 reaches the           35,100    back-to-back updates of one group across
                                     threshold and writes 0, and the update                the threshold, exact conservation
                                     right behind it is forwarded the sum
``model_bank_short_forward``         two updates of word 0 are followed three   128,348   an update followed three cycles later by
                                     cycles later by a flush visit of word 0,              a flush or sweep visit of its word
                                     which misses the earlier write                        (``AGE_INTERVAL`` 1), then a flush
``model_bank_flush_hold``            an update of 2 enters the queue head as a  147       urgent credits fill the bank queue behind
                                     flush starts, both words are visited                  a stalled uplink, then a credit behind
                                     first, and the flush ends with the update             them and a flush write (run ``flush``)
                                     still queued
``model_bank_visit_priority``        a flush is due while updates take every    283,880   continuous updates to one bank with a
                                     free drain slot, and the visit starves                stalling uplink, flush completion time
                                                                                           checked
``model_bank_config_write_early``    a share of group 0 and a HI write right    39,008    a HI write in the slot right behind a
                                     behind it, and the share's pointer                    share of the same group, and a share
                                     write-back overwrites the new word                    right behind a HI write, both read back
==================================== ========================================== ========= ==========================================

The verifier threads race, so a rerun can find a different shortest trace
and a slightly different state count. Each patch therefore lists the
errors that its fault can raise first.

Two further testbench cases follow from the decisions: a core reset while
``s_axi_bvalid`` is high and ``s_axi_bready`` low, which must end with the
held OKAY, and an AXI4-Lite reset in the same state followed by a read of
the written word, which must return the new word.

What the models leave out
-------------------------

Both models run in under five minutes at the sizes above. They leave out
the following. What neither model covers is left to the testbench.

* Message model: more than one bank per slice and the bank pipeline, which
  the bank pipeline model covers. Ages, because a due visit drains every
  non-zero entry of its word. The credit path of slice 1, which is reduced
  to a source of drains of count 1.
* Message model: interleavings of the credit path with the grant and
  configuration path, since each runs from its own start state. More than
  one class and one group per slice. Remainder pointers, which the bank
  pipeline model covers. Threshold, age and control registers, and the
  status bits.
* Message model: the stations on the spine wires, including the pair
  stations and the queue between the uplink merge and the lanes, whose
  rule the model keeps at the lanes alone, and the exact cycle counts of
  the stretch and of memory initialization, so the 12-edge grant latency
  is not checked.
* Bank pipeline model: the contents of the drain queue, of which only the
  occupancy is kept because every drain is checked when it is pushed. The
  bank queue, which is reduced to its head register, and coalescing, which
  the message model covers. The lane input slots, so a flush holds its
  visits only for the update in the head register. The sweep period, replaced by a visit that can
  fall due in any cycle.
* Bank pipeline model: the two pipelines together, resets, the LO staging
  register and the eight-bundle split arithmetic.
