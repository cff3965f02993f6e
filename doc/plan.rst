Jarosite-CTE plan
=================

Jarosite-CTE is the credit tree engine of a Clos fabric element. It collects
the egress credit messages of the 192 fabric links, sums them per destination
group and sends the sums north as grants. In the other direction it accepts
one downward grant per cycle and splits it across the bundles of links by
programmable weights. It runs at 850 MHz in ASAP7.

The block (``jarosite_cte``) is built from one hardened slice (``cte_slice``),
placed eight times in mirrored pairs, and a spine (``cte_spine``) that is
implemented flat in the top. Each slice serves 24 links as eight bundles of
three. What you see at the ports and registers is specified in *Jarosite-CTE
interface*, and where this plan and the interface differ, the interface
holds. This plan gives the reasons, the sizes and the margins.

Upward, a slice takes two credit lanes. Its steering unit hashes the group of
each message onto one of ``NUM_BANKS`` accumulator banks and merges two
messages of one group that arrive together. Each bank performs one
read-modify-write per cycle on its accumulator memory, and hands an entry to
the drain unit when the count reaches its threshold, when its age runs out or
when a message is urgent. The drain unit sends the entry to the spine on the
slice's up lane, and the spine merges the eight up lanes onto the two uplink
lanes at the north edge.

Downward, the spine splits each grant across the eight slices by the weights
of the grant's class. Each slice splits its share across its eight bundles by
the weights of the grant's group, which it reads from the weight memory of the
group's bank, and drives the results on its bundle lanes.

Levels, clocks and modes
------------------------

======================== ================================================ ============= ===========
level                    content                                          planned cells cells limit
======================== ================================================ ============= ===========
top (``jarosite_cte``)   spine, flat, and eight ``cte_slice`` macros      15,000 own    30,000
slice (``cte_slice``)    one hardened partition, one netlist and layout   26,000        52,000
======================== ================================================ ============= ===========

=========== ============= ======================================================
clock       period        use
=========== ============= ======================================================
``clk``     1176.5 ps     core clock of the slices and the spine
``axi_clk`` 2353 ps       AXI4-Lite slave only, divided from ``clk`` outside the
                          block, rising edges aligned with ``clk`` at the pins
=========== ============= ======================================================

There are no asynchronous clocks, so the paths between ``clk`` and ``axi_clk``
are timed like any other. The slice has ``clk`` only, and its configuration
port runs on ``clk``.

The modes are functional (``func``) and scan shift (``shift``). In shift mode
both clocks run at 10 ns and ``test_mode`` is held at 1 by case analysis.
``scan_en`` is left free there, so that its paths to the scan enables and
the clock gates' test enables are timed at 10 ns. In functional mode both
are held at 0. Registers are reset
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.

Units
-----

================= ==========================================================
slice unit        content
================= ==========================================================
``cte_steer``     lane input registers, hash, same-group merge, one queue per
                  bank (depth 8, two writes and one read a cycle, tail
                  coalescing)
``cte_bank``      read-modify-write pipeline on ``cte_acc_ram``, age sweep,
                  flush, drain decision
``cte_drain``     one drain queue per bank (depth 8), round robin onto the up
                  lane
``cte_split``     weight memories (``cte_weight_ram``), eight products,
                  remainder, pointer write-back, bundle lane registers
``cte_slice_cfg`` thresholds, age settings, flush, status, weight memory
                  access
================= ==========================================================

==================== =====================================================
spine unit           content
==================== =====================================================
``cte_axil``         AXI4-Lite slave on ``axi_clk``, at the spine centre
``cte_cfg_hub``      spine registers, class weight staging, one request
                     at a time to a slice
``cte_grant_split``  class weights and pointers in flip-flops, eight
                     products, remainder
``cte_uplink_merge`` eight up lanes onto two uplink lanes, one round robin
                     for both, and a ten-entry queue at the north end that
                     loads each lane with the oldest entry of a slice that
                     no stalled lane holds
``cte_station``      pipeline registers on long spine wires, with skid
                     buffering on valid/ready lanes
``cte_reset``        reset synchronizers, core reset stretch, reset
                     pipeline to the slices
==================== =====================================================

Banks
~~~~~

A bank's stages are issue (read address to the macro), read (macro access and
read data registered), accumulate and write. The accumulate stage is the
one-cycle loop of the specification. It runs from the registered read data
through the compare against every write that its read did not see and the
forwarding mux to the 24-bit saturating add. The threshold compare runs in
parallel with the add, so the drain decision is taken in the same cycle, and
the value forwarded is the value written (zero after a drain).

A bank issues an operation only while its drain queue has room for every
drain that the operations in flight could produce. Up to three operations can
be between issue and the drain queue, and a sweep or flush visit can produce
two drains, so a visit that issues behind three other visits needs eight free
entries. The drain queue therefore has 8 entries, which a flush, issuing visit
after visit, can fill. Because a drain is never refused, an uplink stall backs
up into the bank queues and then into ``cr_ready``, and no credit is held or
lost.

A due sweep or flush visit blocks further updates in its bank until it has
issued. Without this rule, updates that need one free drain entry keep taking
the room that a visit, which needs two, is waiting for. Thresholds are clamped
to at most 0xF00000, so a count below its threshold plus the largest coalesced
increment (below 2^20) never reaches 2^24.

Rate
~~~~

At four banks, traffic spread over the groups at two messages a cycle loads
each bank to half a slot a cycle, and the sweep takes one slot in
``AGE_INTERVAL`` (16 after reset). One group arriving on both lanes every
cycle is merged into one update a cycle, and tail coalescing absorbs the
sweep's slot. Two different groups of one bank on both lanes every cycle can
halve the slice's rate, which is a property of the hash and not a fault. At
two banks the sustained rate is 1.5 messages a cycle, as the requirements
state.

Memories
--------

Each bank has one accumulator macro and one weight macro, except at two
banks, where a bank holds 256 groups and uses two of each, selected by the top
entry bit.

========================= ==================== ======================= ==================================
macro                     wrapper              size (um)               use
========================= ==================== ======================= ==================================
``fakeregfile_64x64``     ``cte_acc_ram``      8.36 x 28.0 (234.1 um2) accumulator, two entries a word
``fakeregfile_128x64``    ``cte_weight_ram``   8.36 x 33.6 (280.9 um2) weights and pointer of one group
========================= ==================== ======================= ==================================

============= ============= ============== ============== ============= ==============
``NUM_BANKS`` groups a bank accumulator    weight macros  macros in the macro area a
                            macros a slice a slice        block         slice (um2)
============= ============= ============== ============== ============= ==============
2             256           4              4              64            2,060
4 (planned)   128           4              4              64            2,060
8             64            8              8              128           4,120
============= ============= ============== ============== ============= ==============

The floorplan below is drawn for two and four banks. At eight banks the
macro area doubles, the block holds 128 macros instead of the 64 of the
requirements, and the slice outline must be derived again.

Both clocks of every macro are tied to ``clk``. The macros have a typical
timing view only, so they carry the 10% derate. Their signal pins are all on
the left edge, on M4, and their 50 ps hold time needs hold buffers at every
corner. After a core reset each bank and the splitter write every word to its
reset value before ``init_done`` rises, which takes about 130 cycles because a
weight macro has 128 words.

Floorplan
---------

Slice
~~~~~

The slice outline is sized from its cell and macro area at 53% utilization,
counted as cells and macros over the core. The cell area is an estimate until
trial synthesis, and the outline is set again from it.

============================================================= ============ ==========
item                                                          cells        area (um2)
============================================================= ============ ==========
scan flip-flops (SDFHx1, 0.36 um2)                            4,000        1,460
other logic (0.08 um2 on average)                             18,600       1,490
hold buffers at the macro inputs (630 nets, five BUFx2 each)  3,150        230
clock tree and repair (10% of the above)                                   320
standard cells                                                about 26,000 3,500
macros at four banks                                          8            2,060
total                                                                      5,560
============================================================= ============ ==========

The core therefore needs 5,560 / 0.53 = 10,490 um2, which at 1.5:1 is
125 x 84 um (311 rows of 0.27 um). A margin of 2.16 um (eight rows) on each
side keeps the rows clear of the pins, so the slice outline is 129.3 x 88.3 um.
Each 10% of extra cell area raises utilization by about 3.3 points.

Trial synthesis at four banks gave 41,776 cells and 5,203 um2 of logic, 49%
more area than the estimate (run record *Trial synthesis and the bank
count*), and the outline is set from the routed slice instead. Its cells,
taps and register files take 7,880 um2, so 53% needs a core of about
14,900 um2. At 1.5:1 with the 2.16 um margin on each side, and on the grid
of row pairs (0.54 um) and site pairs (0.108 um), the slice is
152.928 x 104.220 um (15,938 um2), within the 16,000 um2 of the
specification's outline goal, and its core is 148.608 x 99.900 um. The
routed slice fills 54.7% of it.

The eight macros sit in four columns, one for each bank. The accumulator
macro is flush with the north edge of the core and the weight macro flush
with the south edge, and both face west. The columns cut the core width
into five equal logic channels of (148.608 - 4 x 8.36) / 5 = 23.0 um, and
the rows leave 99.9 - 28.0 - 33.6 = 38.3 um between them. Each bank's
logic lies in the channel west of its column, where the macro pins are,
and the east channel holds the drain and configuration logic next to the
spine pins.

Slices route signals on M1 to M5. Their pins are on M4.

========== =========================================================== ====
slice edge ports                                                       pins
========== =========================================================== ====
outer      ``cr_`` (68), ``bnd_`` (200)                                268
spine      ``up_`` (42), ``dn_`` (34), ``cfg_req_`` (45), ``cfg_rsp_``  168
           (34), ``init_done``, ``rst_n``, ``clk``, scan (10)
========== =========================================================== ====

Each group of pins faces the logic that it serves. On the outer edge the
credit lanes take 55 to 95% of the height, beside the accumulators, and
the bundle lanes 5 to 50%, beside the weights. On the spine edge the up
lane takes 70 to 95%, the configuration port 53 to 68%, reset,
``init_done`` and scan 32 to 47%, and the share input 5 to 30%. The clock
pin is at mid-height on the spine edge, on an M4 track.

Top
~~~

The spine is a column in the middle of the die over its full height. Four
rows of slices sit on each side of it, the west column in orientation R0 and
the east column mirrored (MY), so that every slice has its link lanes on the
die edge and its spine lanes on the spine. Slice ``s`` is in row ``s/2``,
counted from the north, on the west side for even ``s``.

============================== ============================================= =========
dimension                      parts (um)                                    um
============================== ============================================= =========
width                          two edge strips (4.32), two slices            354.496
                               (152.928), two gaps to the spine (2), spine
                               (36)
height                         two end strips (2.16), four slices            427.680
                               (104.220), three channels (2.16)
============================== ============================================= =========

The die is 151,610 um2, within the specification's outline goal of
167,000 um2. Each row's y is rounded to the M4 pitch, so the row channels
come to 2.15 um.

The edge strips hold the port buffers of the link lanes, one beside each
slice pin, and the core margin of 1.08 um. The channels between rows are
only as wide as the halo above and below each slice (1.08 um), which is
the width of four rows, so they hold no rows and no cells. No signal
crosses them, because the slice pins are on its vertical edges only.

The spine width is set by the wires that run along it. The busiest place is
the cut between rows 0 and 1, because the north pins and the lanes of the two
north slices all run from there to the centre.

=================================================== =====
wires across the cut between rows 0 and 1           count
=================================================== =====
uplink lanes (2 x 42)                               84
downward grant and ``grant_ready``                  42
AXI4-Lite, since the slave is at the centre         114
clocks, resets and the hub's grant controls         6
spine lanes of slices 0 and 1 (2 x 157)             314
clock branches to slices 0 and 1                    2
scan of slices 0 and 1, ``scan_en``, ``test_mode``  18
spine scan chains, twice each                       16
total                                               596
=================================================== =====

Long vertical runs in the spine use M5 (48 nm pitch) and M7 (64 nm pitch).
With half of their tracks counted as usable, which leaves the rest to power
vias, cell access and detours, a spine of width ``W`` carries
``W x (1/0.048 + 1/0.064) / 2`` wires, or 18.2 wires per um. The 596 wires
then need 33 um, and the 36 um spine leaves 10% in hand. M7 over the inner
10 um of the slices on each side adds 156 wires more, and M3 is held in
reserve.

========= ========================================================= =====
top edge  ports                                                     pins
========= ========================================================= =====
north     ``upl_``, ``grant_``, ``s_axi_``, ``clk``, ``axi_clk``,    244
          ``rst_n``, ``axi_aresetn``
west      link lanes of slices 0, 2, 4 and 6, each beside its slice  1,072
east      link lanes of slices 1, 3, 5 and 7, each beside its slice  1,072
south     ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``      82
========= ========================================================= =====

The top routes signals on M1 to M7 and carries power on M8 and M9. Slices are
placed with ``place_macro``, which puts a mirrored copy on the same tracks as
an unmirrored one. A slice output whose loads lie more than 60 um away gets
a buffer of the top's own beside the slice pin, because repair cannot size
the slice's driver and reads its slew from the timing view.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drops of the two levels add on the way from the block's supply
pins to a slice cell, so the 2.5% of the specification is shared out as
1.0% in the slice and 1.5% at the top. The top gets the larger share because
it carries the current of all eight slices and the spine, while a slice
carries only its own current from its M6 pins down to its rails. The
macros alone draw 14 mW a slice (four at 1.5 mW and four at 2.0 mW) and
112 mW in the block. Logic power comes from the testbench's sustained
workload, and the top's drop is computed with each slice's power from its
own sign-off run.

The grid is sized from the block's current. Sign-off's power check of the
workload gave 491.8 mW at the typical corner, which is 0.70 A on each rail
at 0.7 V, or 4.6 uA/um2 over the die's 151,610 um2. The kit's extraction
gives M7 about 0.4 ohm a square (12.5 ohm/um at its 32 nm minimum width),
and M8 and M9 are taken the same. A strap of width ``w`` that collects a band of
height ``b`` and is fed at both ends of a span ``L`` drops
``J x b x (0.4 / w) x L^2 / 8`` at its middle.

The block's supply pins are the M9 straps over the whole die, so the chip's
grid feeds the block from above at every strap and not only at its edges.

============ ============================ ========= ============ ============
layer        straps                       width     pitch        drop at the
                                          (um)      (um)         middle
============ ============================ ========= ============ ============
M9           vertical pairs on the slice  1.6       24.12        fed along
             columns' centre lines, one                          their length
             pair every 24.12 um
M8           horizontal, one VDD and one  0.544     3.2          0.8 mV
             VSS strap every 3.2 um                              (0.11%)
M7           vertical pairs over each     0.544     12.06        under 0.1 mV
             slice, 10 um clear of its
             edges, joining M8 to the
             slice's M6 pins
M5 (spine)   vertical, VDD and VSS        0.12      5.4          0.1 mV
             every 5.4 um, carrying the
             rails up to M8
============ ============================ ========= ============ ============

The M9 pitch is the distance between the two slice columns' centre lines
(192.93 um) over eight, so that a pair runs over the middle of every slice,
where sign-off feeds a block's current into its M6 pins. The M8 straps span
24.12 um between M9 feeds and each collects a band of 3.2 um: with
``L`` = 24.12 and ``w`` = 0.544, they drop
4.6 uA/um2 x 3.2 x 0.735 x 24.12^2 / 8 = 0.8 mV at the worst point,
under a tenth of the 10.5 mV of the top's share. The M8 straps also form
the M6 pads of the spine's via stacks, so their width is one that M6
allows, and the first grid's wider M6 and M7 shapes broke the deck's
M6.W.2 and M7.W.2 rules. Via arrays between M5 and M8 and
between M8 and M9 use cut pitches of 78 and 114 nm, which the deck's via
spacing rules need.

Inside a slice, M1 and M2 rails follow the rows, M5 straps (0.12 um every
5.4 um) cross them and the register files, and M6 straps (0.288 um every
2.7 um) are the slice's supply pins. The top reaches each M6 pin only where
its M7 straps cross it, every 12.06 um, so the M6 pins carry the current
sideways and stand at half the M5 pitch, which halves each pin's current.
The register files' supply pins are M4 bars across their width. The core's
M5 straps crossed each macro once a net, which left 1.35% at bank 1's
accumulator macro, so each macro gets M5 straps of its own every 1.08 um.

================ ===================== ====================================
level            share                 sign-off
================ ===================== ====================================
slice            1.0%                  0.65% VDD, 0.68% VSS (eco-7,
                                       signoff-9, release 1.0, estimate)
top              1.5%                  0.358% VDD, 0.359% VSS (route-14,
                                       signoff-7, release 1.0, estimate)
================ ===================== ====================================

The first grid of the top (signoff-1) was fed only from 17 M9 pin shapes a
rail at the die's edge and dropped 3.50% on VDD and 4.81% on VSS. It was
replaced by the mesh above before the cause of the difference between the
rails was found, and the mesh gives both rails the same drop.

Downward latency
----------------

A grant accepted on edge 0 must be on the bundle lanes of every slice after
edge 12 at the latest. A wire of about 150 um is planned per cycle. The north
pins are 200 um from the centre and the spine lanes of rows 0 and 3 up to
170 um, so each of those paths takes one station.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - edge, rows 1 and 2
     - edge, rows 0 and 3
     - where
     - step
   * - 0
     - 0
     - spine, north
     - input register
   * - 1
     - 1
     - spine, halfway
     - station
   * - 2
     - 2
     - spine, centre
     - class weight select, pointer forwarding
   * - 3
     - 3
     - spine, centre
     - eight products
   * - 4
     - 4
     - spine, centre
     - sum, remainder, slice share registers
   * -
     - 5
     - spine, outer rows
     - station
   * - 5
     - 6
     - slice
     - ``dn_`` input register
   * - 6
     - 7
     - slice
     - weight memory read (address taken)
   * - 7
     - 8
     - slice
     - weight word registered after pointer forwarding
   * - 8
     - 9
     - slice
     - eight products
   * - 9
     - 10
     - slice
     - sum, remainder, bundle lane registers

This leaves three spare edges for rows 1 and 2 and two for rows 0 and 3. The
rule of 150 um a cycle is conservative. A register driving 170 um of M7
through two BUFx12f repeaters reached a slice input in about 180 ps at the
slow corner (OpenSTA on a hand-built path, RVT cells, platform RC for M7, 5%
derate), so a station can be removed later if flat timing allows it.

Every spine-to-slice lane of one slice passes the same number of stations.
The configuration request and the empty grant slot then reach the slice in
the same cycle (see `Configuration slot`_), and the reset and ``init_done``
round trip stays fixed.

Clock tree and skew
-------------------

``clk`` enters at the north edge above the spine. A root buffer below the pin
drives a trunk down the spine's axis to its centre, with a repeater every
120 um at most. At the centre the trunk splits into the slice branch and the
spine branch, both on wires five times the minimum width. Clock nets that
drive only buffers are routed on M4 to M7, and the tree's delays are set on
global routes, because the placement estimate times every clock wire at
M5's minimum width.

* The slice branch has a north and a south buffer, each halfway between its
  two rows. Each drives a tap for each of its rows, on the axis level with
  the row's two clock pins, which that tap drives. The pins therefore see
  the same number of buffers and wires of the same length, and only the
  taps' short wires to the pins run on the signal layers.
* The spine's registers and clock gates are cut along the spine into eight
  clusters of equal count. Each cluster has a tap at its centroid, fed by a
  buffer of its own at the centre, and a tree below the tap. Each tap is
  delayed until its latest leaf reaches the spine's target, and every
  earlier leaf is then delayed to the target behind a buffer that drives its
  registers.
* ``axi_clk`` has its own tree at the AXI4-Lite slave, delayed at its root to
  the same target.

A single tree over the spine, which is 36 um wide and the die's height,
came out 17 to 24 levels deep with 147 ps of spread (run record *Top closure
on the 16,000 um2 slice*). The clusters keep each tree short, and the
delays move every leaf to one arrival.

================================ =================== =================================
clock point                      insertion (ps)      how it is set
================================ =================== =================================
slice clock pins                 250 to 270          top tree, source latency window
                                                     of the slice constraints
inside a slice                   at most 325         slice tree, spread at most 60
slice registers                  at most 595         sum of the two rows above
slices' mean register arrival    about 495           260 + 235 (flat, first round:
                                                     506.6)
spine ``clk`` registers          mean to mean + 20   top tree
``axi_clk`` registers            as the spine        top tree, within the 700 ps limit
================================ =================== =================================

The first plan had the window at 225 to 245 ps and 350 ps inside a slice.
The first flat run on the closure layouts put the pins at 247.8 to 269.1 ps,
so the revised window is 250 to 270 ps, and the slice's own tree is held to
325 ps. The latest register is then at 270 + 325 = 595 ps, the
specification's limit. The
100 ps of skew is shared as 60 ps inside a slice, 20 ps between slice clock
pins and 20 ps between the spine registers and the slices' mean. The spine
band lies above the slices' mean and never below it, which keeps the port
budgets below balanced and brings the top's reference closer to the 595 ps of
the link-layer neighbors. Any two ``clk`` registers are then within 80 ps of
each other.

On the routed layouts of the third flat run (rebudget-3) the slice pins lie
10.3 ps apart, the spine's mean is 3.6 ps after the slices' mean, the
latest register is at 570.0 ps and the skew over all 46,423 clock pins is
94.6 ps at the slow corner. The slice's own spread is 75.5 ps, over its
60 ps share, and the block stays within its 100 ps because the other two
shares are mostly unused.

The 60 ps share was first held at the slice's tree stage only, on the
placement's estimate, which does not see that the register files block
every horizontal layer of the slice's clock nets; routing then added
about 35 ps to the latest leaves. The slice's tree therefore hangs each
register file's clock buffer one level above the leaves and drives no
leaf across a register file column, and every slice stage reports the
spread on the same rows (*Jarosite-CTE design review*, R28). On the
release 1.1 layouts the slice's spread is 43.8 ps at SS and 34.5 ps at FF (rebudget-7, and rebudget-9
of the release 1.1 run), and the block's skew 70.4 ps (rebudget-9).
The top's spine tree aims TOP_SPINE_FLAT_OFFSET from its band's middle
on its own estimate, the difference between the tree stage and flat
timing on the last layout before it: 11.5 ps beyond the middle from the
release 1.1 layouts, and -3 ps since 9b45416, after flat timing of the
8fbff50 layout read the spine 5.3 ps later than the estimate
(rebudget-10).

The ``axi_clk`` registers are balanced to the spine registers and not to
their own short tree. The crossings between the hub and the slave are timed in
one ``clk`` period, and a slave clocked 450 ps ahead of the hub would need
that much hold delay on every path from the slave to the hub.

Port budgets
------------

Reference
~~~~~~~~~

Every port budget, at both levels, counts from the mean clock arrival at the
level's own registers (``at_mean_arrival`` in the constraints). The register
outside the port is taken to be clocked at that same insertion.

* At the top, the reference is the mean arrival at the spine's registers
  (planned at 495 to 515 ps from the ``clk`` pin) for ``clk`` ports and at the slave's
  registers for ``axi_clk`` ports.
* In a slice, the reference is the mean arrival at the slice's own registers,
  with the clock arriving at the slice pin inside its 250 to 270 ps window.

In the assembled block, a slice's reference and the top's differ by the
spine band and half the window. The top's reference lies from 10 ps before a
slice's to 30 ps after it, and the slice budgets below absorb that.

Slice
~~~~~

Each slice budget holds in all eight placements. The figures for the
top-level side come from OpenSTA on hand-built paths with RVT cells and 5%
derate (a BUFx2 port buffer took 33 ps into a slice pin and 53 ps into the
8 fF output load at the slow corner, and 13 ps and 22 ps at the fast corner).

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 7 50

   * - ports
     - dir
     - max (ps)
     - min (ps)
     - top-level side, slow corner (ps)
   * - ``cr_valid``, ``cr_data``
     - in
     - 550
     - -20
     - 470 + 33 (port buffer) + 30 (reference) = 533, 17 in hand
   * - ``cr_ready``, ``bnd_valid``, ``bnd_data``
     - out
     - 550
     - -20
     - 470 + 53 (port buffer into 8 fF) + 10 (reference) = 533, 17 in hand
   * - ``dn_``, ``cfg_req_``, ``up_ready``, ``rst_n``
     - in
     - 450
     - -20
     - 30 (reference) + 180 (register and 170 um) = 210, 240 in hand
   * - ``up_valid``, ``up_data``, ``cfg_rsp_``, ``init_done``
     - out
     - 450
     - -20
     - 10 (reference) + 180 (170 um, as above) + 35 (uncertainty) + 20 (setup)
       = 245, 205 in hand

The minimum budgets come from the earliest instance, not the latest. A link
input can change 13 ps after the top's reference at the fast corner, which is
3 ps after a slice reference that lies 10 ps later. A link output must hold
until 30 ps after the slice reference, less the port buffer's 22 ps. A
minimum of -20 ps on every slice port covers both with margin, and the top's
own hold repair covers the spine lanes. The slice closes hold with a further
10 ps in hand, to allow for the difference between timing it alone and
flat.

Top
~~~

The top's budgets are the specification's. The top-level side below is
planned from the same OpenSTA figures.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 57

   * - ports
     - dir
     - max (ps)
     - top-level side, slow corner
   * - ``grant_valid``, ``grant_data``, ``upl_ready``
     - in
     - 640
     - port buffer, north register setup and 35 ps uncertainty, about 420 ps
       in hand
   * - ``upl_valid``, ``upl_data``, ``grant_ready``
     - out
     - 640
     - north register and port buffer into 8 fF, about 350 ps in hand
   * - ``s_axi_`` (on ``axi_clk``)
     - both
     - 1,100
     - 200 um to the slave at the centre, about 900 ps in hand of the
       2,353 ps period
   * - ``cr_``, ``bnd_``
     - both
     - 470
     - through the slice budgets above

All minimum budgets at the top are 0. The first slice budgets are estimates.
Flat timing with extracted parasitics across both levels gives the arrival at
every slice port in every instance, the budgets are revised once from it, and
the slice and top are closed again. The exit criterion is that every flat
arrival falls within its revised budget in all eight instances.

Revised slice budgets
~~~~~~~~~~~~~~~~~~~~~

The first flat run on the closure layouts (the slice of ce91f00 and the top
on it, route-7) gives the first-round table, *Slice port budgets, first
round*. Each revised maximum budget is the worst figure of its group over
the eight instances and both corners plus a margin, and each revised minimum
is the worst figure less the margin. A group whose worst figure plus the
margin lies inside its first budget keeps the first budget, because the
slice does not need the time and the top keeps the room.

The margin is 15 ps. It covers the movement of a slice's reference against
the spine's when the top is assembled again on the re-closed slice. The same
flat run gives these figures at the slow corner:

====================================================== ==============
figure                                                 ps
====================================================== ==============
slice references, eight instances                      494.0 to 520.6
slice clock pins, north rows and south rows            264.3 to 269.1,
                                                       247.8 to 250.7
pin to reference inside a slice, flat                  246.2 to 251.5
pin to reference inside a slice, the slice's own view  231.6
spine mean after the slices' mean (plan 0 to 20)       23.7
====================================================== ==============

The top's tree was balanced to estimates in which the trunk stood at M5's
minimum width, so its spine came out 23.7 ps after the slices' mean instead
of the 10 ps it aimed at. The top's next tree is balanced to the routed
figures, which moves the spine's registers up to 13.7 ps earlier against
every slice. That lowers the minimum figures of the slice inputs that the
spine or the link pins launch by the same amount, and 15 ps covers it. The
rows' spread of 26.6 ps comes from the north slice pins, which are 17 to 21 ps
later than the south ones. Balancing them moves the north references earlier
and the south ones later, which improves the worst figure of every group,
because each group's worst instance lies on the side that moves its way. The
difference of 15 to 20 ps between the slice's view and the flat session lies
inside the slice, ahead of both the reference and its registers, so it moves
no port figure. It comes from the slew at the slice pin, which the row taps
bring from 74 to 127 ps down to about 21 ps.

================================ ========== ========== ==================== ==========
ports                            first      worst flat worst instance,      revised
                                 max / min  max / min  corner (max; min)    max / min
================================ ========== ========== ==================== ==========
``cr_valid``, ``cr_data``        550 / -20  556.3 /    5 slow; 2 slow       639 / -47
                                            -31.5
``cr_ready``, ``bnd_*``          550 / -20  486.6 /    2 slow; 4 fast       550 / -62
                                            33.3
``dn_valid``                     450 / -20  550.0 /    5 slow; 0 fast       565 / -20
                                            16.4
``dn_group``                     450 / -20  504.7 /    4 slow; 0 fast       520 / -20
                                            -1.3
``dn_count``                     450 / -20  355.6 /    5 slow; 0 fast       450 / -20
                                            -1.6
``up_ready``                     450 / -20  222.0 /    6 slow; 3 fast       450 / -20
                                            -1.0
``up_valid``                     450 / -20  271.7 /    1 slow; 7 fast       450 / -20
                                            10.9
``up_data``                      450 / -20  144.3 /    6 slow; 4 slow       450 / -82
                                            -66.4
``cfg_req_valid``                450 / -20  314.1 /    5 slow; 3 fast       450 / -20
                                            3.1
``cfg_req_write``                450 / -20  442.2 /    4 slow; 0 fast       458 / -20
                                            15.8
``cfg_req_addr``                 450 / -20  486.6 /    4 slow; 0 fast       502 / -20
                                            11.8
``cfg_req_wdata``                450 / -20  589.7 /    4 slow; 0 fast       605 / -20
                                            11.4
``cfg_rsp_valid``                450 / -20  343.3 /    5 slow; 7 slow       450 / -37
                                            -21.9
``cfg_rsp_error``                450 / -20  220.2 /    4 slow; 6 slow       450 / -80
                                            -64.9
``cfg_rsp_rdata``                450 / -20  265.9 /    5 slow; 6 slow       450 / -82
                                            -66.5
``rst_n``                        450 / -20  601.0 /    5 slow; 6 fast       616 / -20
                                            63.5
``init_done``                    450 / -20  279.1 /    6 slow; 1 slow       450 / -37
                                            -21.1
``scan_in``                      450 / 0    495.8 /    1 slow; 6 fast       511 / 0
                                            40.3
``scan_out``                     450 / 0    341.0 /    0 slow; 6 slow       450 / -68
                                            -52.4
================================ ========== ========== ==================== ==========

Every input group that moves meets a register at the slice's edge, behind
at most its lane's handshake logic. The link inputs' valid bits are the
tightest: at the clock tree stage the -47 ps minimum put six hold buffers
ahead of that logic, and ``cr_valid[0]`` missed setup by 9.6 ps until the
routing stage's repair. The negative minimums on
the spine outputs (down to -82 ps) mean that the spine's capture registers
are clocked up to 66 ps after the slice's reference in the south rows, so the
slice holds those outputs that much longer with hold buffers of its own.

The link lanes carry one more term. The block times them against the
link-layer neighbours' registers (`Port timing`_), which sat 86.3 ps after
the block's mean arrival at the slow corner in the ninth flat run
(rebudget-9). The link inputs' maximum is that run's worst figure, 537.4 ps,
plus the offset and the margin, 639 ps, and the link outputs' minimum is
its worst figure, 39.3 ps, less the offset and the margin, -62 ps. The
output minimum holds in shift mode too, because the same paths hold the
outputs in both modes.

In shift mode the top's link and scan pins have 2.5 ns. The link inputs get
2,500 ps plus the top's worst port buffer and wire (86.3 ps) plus the margin,
2,602 ps, and the link outputs 2,500 plus 16.6 plus the margin, 2,532 ps.
The slice's scan ports face the spine's scan registers at the pins, whose
paths are the functional ones, so they keep 2,500 ps. ``scan_en`` comes
from no spine register but from the block's own port, which takes it at
2,500 ps, and the top's buffer tree carries it to all eight slices: flat
timing of the 8fbff50 layout read it at up to 3,265.4 ps at the slice pins
(rebudget-10), so its shift-mode budget is 3,500 ps since 9b45416, 1 ns
for that tree. A shift-mode minimum
is the worst figure less the margin where that lies below 0, and 0
otherwise: -47 ps on the link inputs, -17 ps on ``up_ready``,
``dn_group`` and ``dn_count`` (worst -1.6 ps), and the functional mode's
values on the spine outputs.

The top's repair closes each slice port to its revised budget. The top times
a slice by its Liberty view, whose checks and clock-to-output arcs stand for
the slice's own paths behind its pins, and those leave the top far more room
than the budgets do: ``cfg_req_addr[9]`` has a setup check of 5.3 ps in the
view, where its 502 ps budget implies about 437 ps. So the top's repair did
not see the two port and instance pairs that the fourth flat run found
outside their budgets (rebudget-4). The clock tree, routing and ECO stages
therefore give every budgeted port bit of every instance the check or arc
delay that its budget implies, where that is stricter than the view's
(``flow/budgets_top.tcl``). With *P* the period, *U* the clock uncertainty
and *I* the slice's mean register insertion in its routed view at the
corner (237.7 ps slow, 149.1 ps fast), so that the slice pin's arrival plus
*I* stands for the slice reference:

================== ================================================
budget             check or arc in the top's repair sessions
================== ================================================
input maximum B    setup check P - U(setup) - I - B + 5 ps
input minimum B    hold check I + B - U(hold)
output maximum O   clock-to-output (I + P - U(setup) - O + 5 ps) / 1.05
output minimum O   clock-to-output (I + U(hold) - O) / 0.95
================== ================================================

The divisions undo the constraints' late and early derates, which the
session applies to the arcs (measured there on the first output). The
minimum budgets are the stricter of the two modes', because hold does not
depend on the period. A shift-mode maximum counts in the 10 ns period:
where the top's path from the slice pin ends at a register, the same
register times it in both modes and the functional budget binds; where it
ends at a block port (the link lanes), the block's own port budget is
470 ps in functional mode and 2,500 ps in shift mode, so the slice's
shift-mode budget less 2,030 ps binds where it is the smaller. That gives
the link outputs 502 ps (from 2,532 ps) against their functional 550 ps. A
link input's functional block budget also carries the neighbours' offset,
so its difference is smaller by that offset.
Route-13 timed only the functional maximums, and its hold repair, aiming
30 ps above the link outputs' shift-mode minimum of 0, put a buffer ahead
of every link output's port buffer; the fifth flat run (rebudget-5) then
found the north slices' link outputs up to 7.5 ps over their shift-mode
maximum. Setup takes 5 ps for
the difference between the flow's estimate and the extraction
(``cfg_req_addr[9]`` of ``g_slice[4]`` read 2.5 ps worse in flat timing on
route-12's extraction than in the top's session on its estimated wires), and
hold the repair's own margin. Sign-off, the top's views and flat timing
still time the slice by its view alone.

Reset stretch
-------------

Each reset is synchronized in the spine by two flip-flops on its own clock.
The synchronized core reset is stretched to at least 32 ``clk`` cycles, and
reaches the hub and the slices through the reset pipeline, which has the
same stations as the other spine lanes. From the start of the stretched reset
to the hub seeing ``init_done`` low, an outer slice takes about eight cycles
(the stations, the slice's input register and its ``init_done`` register).
The stretch therefore keeps the hub in reset until it has seen every
``init_done`` low, even after a one-cycle pulse at the pin, with about 24
cycles in hand. The hub never raises ``grant_ready`` on a stale
``init_done``.

After the reset each slice initializes its memories and raises ``init_done``.
The hub then raises ``grant_ready`` and the AXI4-Lite ready signals. In test
mode the core reset is taken straight from ``rst_n``.

Configuration slot
------------------

The weight memory of a bank is read by every share of its groups and written
by the pointer write-back of that share, so a configuration access to a group
weight word needs a cycle without a share. The hub makes one by holding
``grant_ready`` low for one cycle. The empty slot travels down the grant
pipeline, and the hub sends the slice request so that it arrives together
with the slot, which the matching stations guarantee.

The slice carries the access through its downward pipeline in that slot. A
write is performed at the write-back stage, in order with the pointer
write-backs of earlier shares, and its whole word is forwarded to later
shares. An earlier share therefore cannot overwrite the new word, and a later
one starts from it. A class weight commit takes a slot in the spine's grant
pipeline in the same way. Each such access costs one grant cycle, so
rewriting every group of all eight slices takes 4,096 cycles of grant rate.

Implementation and sign-off
---------------------------

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage,
driven by make for each level. Synthesis keeps the slice's hierarchy. The Vt
mix is RVT with LVT and SLVT allowed, and SLVT is kept to 25% of each level's
cells. The flow times both corners, repairs hold at the fast corner and reads
the constraints again after the clock tree, so that the budgets follow the
built tree. The slice is signed off first, and its abstract, its Liberty view
for each corner (each written in a session of its own, from constraints
without a driving cell) and its netlist and parasitics feed the top.

The reference model and the two Murphi models come before the bank and
splitter RTL. *Jarosite-CTE models* describes what they cover and what they
leave out. The top-level testbench is written from *Jarosite-CTE interface*.
Its sustained workload measures 16 credit messages a cycle, one grant a cycle
and a grant latency of at most 12 edges.

Integration notes
-----------------

Clocks
~~~~~~

Drive ``clk`` at 850 MHz and ``axi_clk`` at half that rate, divided from
``clk`` with rising edges aligned at the pins. Any offset between the two
pins adds to the skew of the paths between the hub and the AXI4-Lite slave.
Insertion inside the block is at most 595 ps on ``clk`` and 700 ps on
``axi_clk``. The spine and slave registers are planned at 495 to 515 ps, and
the flat timing report gives the final figure.

Resets
~~~~~~

``rst_n`` and ``axi_aresetn`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer and a stretch register, and the core
reset also the reset stations to the slices, so it acts inside the block
only from the 8th ``clk`` edge (``rst_n``) or the 4th ``axi_clk`` edge
(``axi_aresetn``) at which its pin is low. Hold ``rst_n`` low for at least
8 ``clk`` cycles and ``axi_aresetn`` for at least 4 ``axi_clk`` cycles.
Either reset may be applied alone, and *Jarosite-CTE interface*, section
Resets, gives what each one does.

Port timing
~~~~~~~~~~~

The budgets of the block's ports count from the mean arrival at the spine's
registers (planned 495 to 515 ps), and the outside register is taken to be
clocked at that same insertion, except on the link lanes. The link-layer
neighbors closed at 595 ps, so the link inputs' maximum and the link
outputs' minimum count from their registers instead: 595 ps after the
block's clock pin at the slow corner, and 371 ps at the fast corner, which
is 595 ps scaled by the block's own latest register insertion at the two
corners (337.2 and 541.3 ps in rebudget-9). The link outputs' maximum and
the link inputs' minimum keep the mean arrival, which is the stricter
reference for both. All other minimum budgets at the block pins are 0.

Mirroring and views
~~~~~~~~~~~~~~~~~~~

The slice is delivered as one layout for orientations R0 and MY. A mirrored
slice keeps the vertical order of its pins, so lane ``i`` of every bus is at
the same height in both columns. Other orientations are not checked. The
slice's Liberty views are written one corner per session without a driving
cell on the clock, and the block's views are written the same way.
