Jarosite-CTE design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the levels and corners, the clock and power plans, and the design's own
hazards. Each finding below is a fault shown by a failing case. The fix is in
*Jarosite-CTE plan* or *Jarosite-CTE interface*, and the last column names
the test or run that covers it. The flat runs (``make flat-timing`` and
``make flat-insertion``) first ran on the routed layouts of both levels on
2026-12-22; their results are in *Jarosite-CTE runs*, Flat timing of the
slice ports, and in the first budget table.

A finding is high when credits or grants are lost, duplicated or stuck,
medium when a target or a timing margin of the specification is missed, and
low when a statement fails only at a bank count other than the planned four.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Threshold 100, stored count 90, updates of 20 and 5 back to back. The
       first makes 110, drains it and writes 0, but the second starts from
       the forwarded 110 and stores 115. 225 credits leave for 115 received.
     - medium
     - The drain is decided in the accumulate cycle, and the value forwarded
       is the value written, which is 0 after a drain.
     - Testbench run ``drains`` (threshold 100, 90, then +20 and +5 back to
       back in every slice). Bank pipeline model and its pre-drain forwarding
       variant.
   * - R2
     - Weights (64, 64, 0, 0, 0, 0, 0, 0) and shares of 1. The pointer
       rotates over all eight bundles, so six credits in eight go to bundles
       of weight 0. The spine did the same across slices.
     - medium
     - The remainder, and the whole share when the weights sum over 128, go
       to the first bundle with a weight other than 0 at or after the
       pointer, and the pointer moves past it. Only all-zero weights fall
       back to the pointer, and they set a sticky bit.
     - Testbench run ``split``, in the slice and the spine.
   * - R3
     - The spine leaves reset at cycle R and accepts a grant at R + 1, while
       each slice writes its weight memory until about R + 130. The grant
       reads stale weights, and its pointer write-back collides with the
       initialization.
     - medium
     - Each slice drives ``init_done``. The hub raises ``grant_ready`` and
       the AXI4-Lite ready signals, and sends requests, only when all eight
       are high.
     - Testbench run ``core_reset``, with an access in the first cycle after
       ``grant_ready`` and ``s_axi_awready`` rise.
   * - R4
     - A core reset clears a request in flight, so the open AXI4-Lite write
       never gets ``s_axi_bvalid``. An AXI4-Lite reset during a request lets
       a new read in, and the old write's response comes back as the read's
       data.
     - medium
     - The hub keeps ``cfg_busy``. After its reset the slave waits for it to
       clear and drops a response with no open transaction. A core reset
       ends the open transaction with SLVERR.
     - Testbench runs ``core_reset`` and ``axi_reset``, each with requests in
       flight and an access in the first cycle after the reset ends. Message
       model.
   * - R5
     - ``upl_ready`` low, drain queues full, and the banks still retire
       updates of 131,070 a cycle to one group. After 129 cycles the entry
       saturates and credits are dropped.
     - medium
     - A bank issues only while its drain queue has room for every drain of
       the operations in flight, so a stall backs up into ``cr_ready``.
       Thresholds are clamped to 0xF00000.
     - Testbench run ``drains`` (3,000-cycle stall under full traffic,
       release, flush, exact conservation per group).
   * - R6
     - One group on both lanes every cycle gives one update a cycle on one
       bank. A sweep slot every 16 cycles grows its queue until ``cr_ready``
       falls one cycle in 16, which is 1.875 messages a cycle.
     - medium
     - The steering unit coalesces an update into the tail entry of its bank
       queue when the group matches.
     - Testbench run ``drains`` (incast with the sweep on, 2.000 messages a
       cycle in every slice).
   * - R7
     - A flush finds up to 128 non-zero entries a bank in 64 cycles while
       the up lane takes 64 a slice, so entries are skipped. A swept word can
       also hold two aged entries.
     - medium
     - A visit waits on its word until the drain queue can take both of its
       entries. Ages saturate at 255.
     - Testbench run ``drains`` (flush of all eight slices with every entry
       holding credits), and the flush that ends ``workload``.
   * - R8
     - With the drain queue full, an urgent update of 10 is refused and waits
       up to 261,120 cycles for the sweep.
     - medium
     - Drains are never refused, by the issue rule of R5.
     - Testbench run ``drains`` (urgent credits during the stall, all drained
       within 105 cycles of the release).
   * - R9
     - Changing the weights (16 x 8) to (32, 32, 32, 32, 0, 0, 0, 0) takes
       two writes. Between them the word sums to 192, so a share goes whole
       to one bundle and the error bit is set on a legal change.
     - medium
     - The low half is staged, and the write of the high half commits both
       as one access. Class weights work the same way.
     - Testbench run ``split`` (weight rewrites under one grant a cycle, each
       grant checked against the old or the new set with one cut point).
   * - R10
     - Top budget 470 ps and slice budget 520 ps on the link lanes. A
       derated BUFx2 port buffer takes 33 to 47 ps, and a 95 ps clock window
       makes an instance miss by 37.5 ps.
     - medium
     - The first slice budgets of ``cr_`` and ``bnd_`` are 550 ps.
     - Flat timing run over all eight instances against both budget tables.
       First run: ``cr_`` and ``bnd_`` met in functional mode (worst
       542.2 ps against 550 ps); in shift mode both levels give 2,500 ps and
       every instance misses by its port buffer.
   * - R11
     - A slice clock window of 150 to 245 ps, with registers 30 ps from their
       slice's mean, puts 155 ps between slices, over the 100 ps limit.
     - medium
     - The window is 225 to 245 ps. Skew is shared as 60 ps inside a slice,
       20 ps between slice clock pins and 20 ps between the spine and the
       slices' mean.
     - Insertion and skew script on the assembled block and flat timing run.
       First run: slice clock pins within 5.4 ps of each other, but skew
       112.0 ps, a slice's spread 75.7 ps and the spine 33.2 ps before the
       slices' mean (open). First run on the closure layouts: pins 247.8 to
       269.1 ps, so the revised window is 250 to 270 ps with at most 325 ps
       inside a slice; skew 103.2 ps, slice spread 76.7 ps, spine 23.7 ps
       after the slices' mean (open). Second flat run (rebudget-2, the
       re-closed slice in the top built on its views): skew 88.9 ps, pins
       8.3 ps apart, spine 5.6 ps after the slices' mean, all within their
       limits; the slice's spread of 75.2 ps stays over its 60 ps share
       (open).

Second review
-------------

These cases were found by reading the revised plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - The plan did not say from which clock arrival a budget counts, nor
       where the register outside a port is clocked. Read from the slice's
       clock pin (about 235 ps) or from its registers' mean (about 555 ps),
       the same slice budget differs by some 320 ps, so each level can close
       against its own reading and still fail flat.
     - medium
     - Every budget at both levels counts from the mean clock arrival at the
       level's own registers (``at_mean_arrival``), and the outside register
       is taken to be clocked at that same insertion. At the top that is the
       spine registers, near 575 ps. The link ports are the exception of
       R34.
     - ``at_mean_arrival`` in the constraints of both levels. Flat timing run
       in all eight instances (first run on the routed layouts: 31 port and
       instance pairs miss in functional mode at the slow corner).
   * - R13
     - A one-cycle core reset in mid-traffic. The hub left reset before the
       reset had reached the slices and their ``init_done`` had fallen, so
       it saw the old high values, raised ``grant_ready`` and accepted grants
       that the resetting slices then lost.
     - medium
     - The synchronized core reset is stretched to at least 32 cycles, so
       every slice is in reset and its low ``init_done`` has reached the hub
       before the hub's reset ends.
     - Testbench run ``core_reset`` (one-cycle pulse in mid-traffic). Message
       model and its variant without the stretch.
   * - R14
     - A congested uplink frees drain entries one at a time. Each freed entry
       is taken by an update, which needs one, while a due sweep or flush
       visit needs two and never issues. Ageing stops and a flush never
       ends.
     - medium
     - A due sweep visit, or a flush visit once the updates held at the
       flush start have issued (R29), blocks further updates in its bank
       until it has issued.
     - Bank pipeline model with sustained urgent traffic and its variant
       without the priority. Testbench runs ``sweep`` (uplink ready one cycle
       in eight, urgent traffic, age-out within the derived bound, flush
       ends) and ``flush``.
   * - R15
     - A configuration write to a group weight word is performed while an
       earlier share of that group is still in flight. The share's pointer
       write-back lands after the write and overwrites the new word.
     - medium
     - Weight accesses ride in the empty slot of the downward pipeline that
       the hub makes by holding ``grant_ready`` low for one cycle. A write is
       performed at the write-back stage and forwarded to later shares.
     - Bank pipeline model (weight part) and its variant that writes at read
       time. Testbench run ``race``.

Derivation of the plan
----------------------

These faults were found while the plan's sizes and budgets were derived.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - Slice budgets were taken from the latest of the eight instances, and
       no minimum was given. With the spine registers 20 ps below the
       slices' mean and a slice 10 ps above it, a link input that changes at
       the top's reference reaches that slice 13 ps later through the port
       buffer at the fast corner, which is 17 ps before the slice's
       reference. A slice closed with a minimum input delay of 0 passes hold
       alone and fails it flat at any input register with less than 17 ps of
       hold slack.
     - medium
     - Minimum budgets come from the earliest instance. Every slice port has
       a minimum of -20 ps, with the spine band of R17.
     - Slice constraints with a minimum of -20 ps on every link and spine
       port. Flat timing run, hold at the fast corner in all eight instances
       (first run: configuration request lanes of slices 0 and 1 reach
       -29.9 ps, open).
   * - R17
     - With the spine registers allowed 20 ps on either side of the slices'
       mean, a slice's reference can lie 30 ps after the top's. A ``bnd_``
       output of that slice passes a port buffer that takes 53 ps into the
       8 fF load at the slow corner (OpenSTA, RVT, 5% derate), so its budget
       would need 470 + 53 + 30 = 553 ps. The planned 550 ps leaves the top
       3 ps short before the strip wire is counted.
     - medium
     - The spine registers sit from 0 to 20 ps above the slices' mean and
       never below it. The top's reference then lies from 10 ps before a
       slice's to 30 ps after it, and both link budgets keep 17 ps in hand.
     - Flat timing run, setup at the slow corner in all eight instances, and
       the insertion and skew script (first run: the spine lies 33.2 ps below
       the slices' mean, so this plan is not yet met, open).
   * - R18
     - The plan gave no insertion for ``axi_clk``. A slave on its own short
       tree (about 100 ps) against hub registers at about 555 ps needs about
       450 ps of hold delay on every path from the slave to the hub, which
       is timed in one ``clk`` period, and puts the two domains 450 ps apart
       against the 100 ps skew limit.
     - medium
     - The ``axi_clk`` registers are balanced to the spine registers (555 to
       575 ps), within the 700 ps limit, and the AXI4-Lite budgets count
       from their mean.
     - Flat timing run with both clocks and the insertion and skew script (not
       built yet).
   * - R19
     - ``upl_ready[0]`` low and ``upl_ready[1]`` high. Slice 3's drain A
       takes lane 0 and waits, its next drain B takes lane 1 and leaves
       first, against the per-slice order that the interface gives.
     - medium
     - The merge queues the slices' entries in one stream and loads the
       lanes in its order, never onto one lane while the other lane holds
       an entry of the same slice (R31).
     - Message model and its variant without the merge rule. Testbench
       runs ``race`` (each uplink lane stalled in turn, order per slice)
       and ``merge`` (lanes drawn apart, order per slice).
   * - R20
     - ``NUM_BANKS`` = 8 gives 16 macros a slice (4,120 um2). In the planned
       core that is (3,500 + 4,120) / 10,500 = 73% utilization against 53%,
       and the block holds 128 macros against the 64 of the requirements.
     - low
     - The floorplan is stated for two and four banks. Eight banks need a
       new outline and depart from the requirements' macro count.
     - Trial synthesis at two, four and eight banks (run record *Trial
       synthesis and the bank count*). Floorplan check of utilization.
   * - R21
     - ``NUM_BANKS`` = 2, ``AGE_INTERVAL`` 16 and ``MAX_AGE`` 255. A bank
       has 128 words, so each word is visited every 2,048 cycles, and an
       entry can wait 522,240 cycles for its age-out, twice the bound of
       ``MAX_AGE * 64 * AGE_INTERVAL`` in the interface.
     - low
     - The bound counts the words of a bank, which are 64 at four and eight
       banks and 128 at two.
     - None by simulation, because the testbench runs the default bank
       count.
   * - R22
     - ``NUM_BANKS`` = 2 and traffic spread evenly at two messages a cycle.
       Each bank receives one update a cycle and retires 15 in 16 with the
       sweep on, so its queue fills and ``cr_ready`` falls, although the
       interface says it stays high.
     - low
     - The statement holds at four banks or more. At two banks the rate is
       1.5 messages a cycle, as the requirements give.
     - None by simulation, because the testbench runs the default bank
       count.
   * - R23
     - The reset synchronizers sample their pins on clock edges. ``rst_n``
       low for 0.5 ns between two ``clk`` edges is never sampled and resets
       nothing, although the interface says that a pulse of any length
       resets the domain. A pulse of one cycle whose edges fall inside the
       flip-flop's setup and hold window can be lost the same way.
     - medium
     - The minimum pulse is 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk``
       cycles for ``axi_aresetn``, the edges that each reset takes to act
       inside the block. The integration notes and the interface give it.
     - None by simulation, since a missed sample needs metastability. The
       reset crossing check of sign-off covers the synchronizer.

Findings of the first full pass
-------------------------------

The first layouts of both levels showed three faults that the plan could
have caught on paper. They were reviewed in the same way, and each row
names the run that covers it. A run that has not yet been made on the
closure layouts is named as such.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - The slice's timing view sees its clock pin at the root of its tree.
       The top's tree, built on that view, put the slice pins at 248 ps,
       while flat timing of the same layouts put them at about 288 ps,
       because the wire from the pin to the slice's root loaded the top's
       last buffer. Every slice register was then 40 ps later than the
       top's tree assumed, and the block's skew reached 112.0 ps.
     - medium
     - The slice's tree is driven from a buffer at its clock pin, so that
       the view's pin sees one buffer input. The plan compares the top's
       tree with flat timing at the slice pins before the budgets are
       revised.
     - ``make flat-insertion`` on the closure layouts (run record
       *Rebudget from the closure layouts*): the pins read 247.8 to
       269.1 ps, the north rows 17 to 21 ps after the south rows because
       the top's trunk was routed on M3, and each slice's registers 15 to
       20 ps later behind the pin than its view gives. Second flat run
       (rebudget-2): with the views' insertion measured at the slew of the
       top's row taps, the top's tree put the pins at 268.1 to 268.4 ps on
       global routes, and flat timing at the slow corner found them 8.3 ps
       apart and the spine 5.6 ps after the slices' mean.
   * - R25
     - In shift mode both levels gave the scan and link ports 2.5 ns of the
       100 MHz period. The top's port buffer and wire to the slice pin come
       on top of the slice's 2.5 ns, so every such port missed its budget
       by that delay in the first budget table.
     - medium
     - The revised slice constraints derive the shift-mode budgets from the
       top's 2.5 ns plus the top's own wire and buffer delay to each slice
       pin.
     - First-round table on the closure layouts: the link inputs miss by up
       to 86.3 ps in shift mode and the link outputs by 16.6 ps, and the
       revised budgets are 2,602 and 2,532 ps (*Jarosite-CTE plan*, Revised
       slice budgets). Second table (rebudget-2): every shift-mode link
       and scan port meets its revised budget in all eight instances.
   * - R26
     - The scan ports of the north slices run the full height of the spine
       to the south pins. In the first budget table they arrived up to
       412 ps past their 450 ps budget, and ``scan_out[3]`` missed setup by
       10.6 ps in functional mode.
     - medium
     - Each slice chain passes one spine register at ``scan_in`` and one at
       ``scan_out``, placed beside the south pins, so no scan path runs
       from a pin to a slice in one cycle.
     - The scan check of ``make check-floorplan`` with its two bypass bad
       inputs, and ``make scan-shift`` (44 of 44 chains on the top's
       placement with the CI slice views). First-round table on the
       closure layouts: ``scan_out`` meets its maximum (341.0 ps against
       450 ps) and ``scan_in`` arrives at 495.8 ps, so the scan ports now
       miss by tens of ps, not hundreds; both get revised budgets.

Findings of the closure runs
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R27
     - The top timed each slice by its Liberty view, whose checks and
       clock-to-output arcs give the slice's own paths and leave the top
       far more room than the revised budgets do. The top's repair
       therefore could not see a slice port outside its budget: the
       fourth flat run found ``cfg_req_addr[9]`` of ``g_slice[4]`` 2.1 ps
       late and ``up_valid`` of ``g_slice[1]`` 4.9 ps early in shift mode,
       with the top's own timing met.
     - medium
     - The top's clock tree, routing and ECO stages time every budgeted
       slice port bit of every instance against its budget as well
       (``flow/budgets_top.tcl``, *Jarosite-CTE plan*, Revised slice
       budgets), including the shift-mode maximum of the link lanes,
       whose block ports have a budget of their own in each mode.
     - Fifth flat run (rebudget-5, route-13): both misses met, and twelve
       new shift-mode misses on the north link outputs, which showed that
       the shift-mode maximums must be timed too. Sixth flat run
       (rebudget-6, route-14, the release 1.0 run): every slice port meets
       its budget in all eight instances, in both modes and at both
       corners (*Rebudget from the closure layouts*).
   * - R28
     - The plan shared the block's 100 ps of skew as 60 ps inside a slice
       and held the slice's tree to it at the tree stage, on the
       placement's estimate, with nothing for what routing adds to the
       leaves. The register files block every horizontal layer that the
       slice's clock nets may use, so a clock net that reaches across a
       register file column inside the column's height goes round its end,
       which the estimate does not see; on the released tree routing added
       about 35 ps to the latest leaves (51.4 ps at the tree stage, 76.1 ps
       on the global routes, 75.5 ps routed).
     - medium
     - Every slice stage writes a clock report on the same rows
       (``flow/clock_report.tcl``), so that the spread is read at the tree
       stage, on the global routes, routed and after the ECO. The tree
       stage drives the register files' clock buffers one level above the
       leaves and keeps each leaf on its split buffer's side of the
       register file columns (*Slice closure*, Clock spread at routing).
     - Seventh flat run (rebudget-7, eco-9 inside route-15): the slice's
       spread is 43.8 ps at SS and 34.5 ps at FF inside every instance,
       within its 60 ps share; tree stage 36.2 ps, global routes 69.0 ps,
       routed 58.9 ps, after the two ECO rounds 43.8 ps (*Slice closure*,
       Clock spread at routing). The release 1.1 run from an empty build
       folder gives the same figures (cts-7 to eco-11) and 43.8 ps and
       34.5 ps again in flat timing (rebudget-9).

Findings on release 1.1
-----------------------

These cases were found in the released design by running it against the
interface and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R29
     - THRESHOLD 0xF00000, uplink stalled, urgent credits fill a bank's
       drain queue and queue, and a credit X of 5 waits behind them. A
       flush written then visits X's word before X issues, and X stays in
       its entry after ``CONTROL.flush`` reads 0. A credit held in a lane
       input slot is left the same way.
     - high
     - At the flush start the steering unit marks its lane input slots and
       counts the queued entries of each bank. A bank's flush visits wait
       until those have issued, and then take priority as before.
     - Testbench run ``flush``. Bank pipeline model and its variant
       ``model_bank_flush_hold``.
   * - R30
     - The AXI4-Lite slave raises its ready signals, and ``axi_aresetn``
       falls before the next edge, on which the master's valid signals are
       low. The slave still performed the write, and a group weight read
       took a grant slot.
     - medium
     - The slave acts on the edge of its ready signals only if the valid
       signals are still high, and otherwise returns to idle.
     - Testbench run ``axi_reset``.
   * - R31
     - Every slice drains at two entries a cycle and both uplink lanes are
       ready. The merge bound five slices to one lane and three to the
       other for as long as the load lasted, so three slices got 1,000
       entries in 3,000 cycles and five got 600.
     - medium
     - One round robin takes up to two waiting slices a cycle for both
       lanes, and a queue at the north end loads the lanes in its order.
     - Testbench run ``merge`` (750 entries a slice, two a cycle). Message
       model.
   * - R32
     - A response is held with its ready low and ``axi_aresetn`` falls.
       ``s_axi_bvalid`` or ``s_axi_rvalid`` stayed high for three
       ``axi_clk`` edges, until the synchronized reset reached the slave.
     - medium
     - Both valid signals are the slave's flop gated with the pin, so they
       fall when the pin falls.
     - Testbench run ``axi_reset`` (16 resets, both valids sampled at every
       edge with the pin low). Four-state case ``axil_bvalid_reset``.
   * - R33
     - ``scan_en`` was held at 1 in shift mode and at 0 in functional mode,
       so no path from it to a scan enable or a clock gate's test enable
       was timed in either mode, at either level.
     - medium
     - Shift mode leaves ``scan_en`` free, so its paths are timed at 10 ns.
       A third ECO round of the slice repairs their hold with the shift-mode
       constraints.
     - The slice's sign-off in shift mode (signoff-16: setup +5.3 ns from
       ``scan_en``, hold +6.4 ps at FF; signoff-15 had failed hold on 18 of
       these paths before the third round; signoff-19 at 9b45416 the
       same). The top's sign-off at 29c011b (signoff-16) and at 9b45416
       (signoff-17) meets setup and hold in shift mode. Flat timing of the
       8fbff50 layout (rebudget-10) read ``scan_en`` at the slice pins up
       to 3,265.4 ps against the slices' shift budget of 2,500 ps; the
       budget is 3,500 ps since 9b45416 (the block's 2,500 ps and 1 ns for
       the top's tree), and flat timing of that layout (rebudget-11) reads
       up to 3,270.0 ps, every port within its budget.
   * - R34
     - The link lanes were timed against the spine's mean arrival (508.7 ps
       at SS in rebudget-9), 86.3 ps before the neighbours' registers at
       595 ps. ``cr_data`` of slice 3 then reaches its pin 51.7 ps after its
       budget, and the outputs may change 80 ps before the neighbours'
       capture edge.
     - medium
     - The link inputs' maximum and the outputs' minimum count from the
       neighbours' registers, 595 ps at SS, 452 ps at TT and 371 ps at FF.
       The slice's link budgets move by the same offset.
     - The slice's sign-off with the moved budgets (signoff-18). The top's
       sign-off at c118d8a (signoff-12) failed output hold at TT on the
       link outputs (-57.2 ps), with the neighbours taken at 595 ps at TT
       as at SS; at 452 ps (8244e12) signoff-14, signoff-16 and
       signoff-17 pass it. Flat timing (rebudget-10 and rebudget-11) meets
       every link budget in all eight slices at both corners.
   * - R35
     - Every slice drains at THRESHOLD 0 and ``upl_ready`` is 2'b10. The
       entry on lane 0 stays, lane 1 carries one entry of each other slice,
       and then no entry leaves in 3,000 cycles, because the north queue
       loaded the lanes strictly in its order.
     - medium
     - Each lane takes the oldest queued entry of a slice that no stalled
       lane holds, from a ten-entry queue. The centre passes over a slice
       with eight entries between its pick and the lanes, so a held slice
       never fills the queue.
     - Testbench run ``stall`` (each lane stalled in turn: 2,998 entries in
       3,000 cycles on the other lane, none for the held slice). Message
       model.
