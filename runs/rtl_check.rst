Slice netlist against the RTL
=============================

The slice's first full sign-off run (``signoff run signoff/cte_slice.toml``
on the routed slice of 897f911, recorded in `Slice routing
<slice_route.rst>`_) failed two function checks: ``gatesim`` and ``rtl``.
Neither calls for a change of the RTL. This record gives the runs that
showed it.

Gate-level simulation
---------------------

Every gate-level run failed in its first cycle::

  fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL
    upl lane 0 drives reserved bits 110

Sign-off starts gate-level runs from random values and from all ones, in the
design and in the bench's own variables, and asks that no output be judged
before the reset has acted. The bench checked the reserved bits of
``upl_data`` in every cycle with ``upl_valid`` high, the first cycles of the
reset too, while the spine's uplink stations still held their power-up
values. The bench now judges and counts no uplink transfer within its reset
grace of 16 cycles.

A run of ``signoff run signoff/cte_slice.toml --only bench,gatesim`` with
that change passed every run from the three random starts, on both
netlists, and failed every run from all ones::

  BENCH FAIL slice 0 loads its bundles 0 edges after the grant

From all ones the bench's own grant and credit enables start high, so it
offered grants in the reset grace, and the model took the grant that the
spine, still in its power-up state, showed as accepted. The bench now
offers no credit or grant within the grace, takes nothing into the model
there, and checks no bundle there. Both changes are to the bench
(``tb/jarosite_cte_tb.sv``); the bench still passes at both levels on the
RTL (``signoff run --only bench``: 11 of 11 runs for the slice, 12 of 12
for the top). The sign-off run that follows them is recorded below.

Netlist against the RTL
-----------------------

Sign-off's ``rtl`` check failed with::

  fail outputs: 1 of 278 outputs differ from the RTL: cr_ready[1]
  fail registers: 1653 of 4900 registers' next states differ from the RTL
  fail macros: 45 of 1160 macro inputs differ from the RTL
  note: 84 registers of the RTL have no partner: g_bank[3].u_bank.read_group[8], ...
  note: 50 registers of the final netlist have no partner: g_bank[0].u_bank.add_select_high[0], ...

while ``equiv`` (final netlist against the synthesized one) passed. Its list
of unproved points (``build/signoff/cte_slice/rtl/points.txt``) held 1,543
registers that it could not pair with the RTL's, 960 of them the steering
queues' entries, and the differing registers all read those.

The synthesized netlist named flops after whichever wire synthesis kept for
their output, not after the register:

- 26 bits of the steering unit's ``slot0_data`` were named ``lane_count``,
  ``lane_group`` and ``lane_urgent``, combinational fields that copy them;
- the per-bank counters ``queue_count[4]`` (4 bits each), which the
  frontend reads as a memory, were widened by synthesis into two words of
  8 bits and named ``queue_count[0][0..7]`` and ``queue_count[1][0..7]``.

To test this without a layout, each variant of ``flow/synth.tcl`` below was
run on the slice, its netlist taken through ``flow/floorplan.tcl`` (which
swaps the scan flops), and ``signoff run --only rtl`` run on a copy of
``signoff/cte_slice.toml`` whose ``[files]`` name that netlist and its
floorplan database. The copies and their outputs lay under
``/var/cache``; none is committed.

======= ======================================================= ======== =============================== ====== =====
variant synthesis before ``dfflibmap``                          cells    registers that differ           result time
======= ======================================================= ======== =============================== ====== =====
v0      the flow of 897f911 (its ``1_synth.v`` as it is)        40,118   1,882                           FAIL   276 s
v1      keep each register's output wire, ``splitnets``         39,868   1,195                           FAIL   232 s
v2      ``rename -wire`` before ``opt -purge``                  not read 1,619                           FAIL   258 s
v3      ``memory_collect``, ``memory_map``, keep, ``splitnets`` 42,663   0                               PASS   101 s
v4      ``memory_collect``, ``memory_map``, ``splitnets``       40,065   0                               PASS   107 s
======= ======================================================= ======== =============================== ====== =====

V0 repeats the failure of the routed slice on its own synthesized netlist,
so the layout is not its cause. V1 paired the banks' registers but not the
steering counters. V3 and V4 pass every item (ports, outputs, registers,
clocks, resets, macros). V3's kept wires stopped synthesis from merging
registers with equal inputs (37 more flops, 6.3% more cells); v4 has the
flop count of v0 and 53 fewer cells, and is now in ``flow/synth.tcl`` and
``flow/synth_top.tcl``. The routed slice and the top of this pass were
built before the change, so their ``rtl`` check still fails; the next pass
rebuilds both.
