Jarosite-CTE interface
======================

This document gives what you see at the ports and registers of the block
(``jarosite_cte``) and of its hardened slice (``cte_slice``). The testbench
and the reference model are written from it. Every place where two requests
can meet on one address or resource is listed under `Ordering`_ with its
outcome.

Conventions
-----------

All lanes use valid/ready handshakes unless marked valid only. A transfer
takes place on a rising ``clk`` edge at which valid and ready are both high.
A source holds valid and its data stable until the transfer. Ready never
depends on valid in the same cycle. A valid-only lane carries one item in
each cycle in which valid is high, and cannot be stalled.

While valid is low, the data of an output lane holds the value of its last
transfer. After a reset it is undefined until the first transfer. The AXI4-Lite
response data and ``s_axi_bresp`` follow the same rule.

Buses of several lanes are packed vectors: lane ``i`` of a ``W``-bit lane
occupies bits ``[W*i+W-1:W*i]``. Reserved input bits are ignored and
reserved output bits are driven to 0.

Block ports
-----------

=================== ===== ========= =========== ============================================
port                width direction clock       content
=================== ===== ========= =========== ============================================
``clk``             1     in                    core clock, 850 MHz
``axi_clk``         1     in                    AXI4-Lite clock, ``clk`` divided by two,
                                                rising edges aligned with ``clk``
``rst_n``           1     in        (async)     core reset, active low
``axi_aresetn``     1     in        (async)     AXI4-Lite reset, active low
``cr_valid``        16    in        ``clk``     credit lane valid, lane ``i`` to slice ``i/2``
``cr_ready``        16    out       ``clk``     credit lane ready
``cr_data``         512   in        ``clk``     credit messages, 32 bits a lane
``bnd_valid``       64    out       ``clk``     bundle lane valid (valid only), lane ``j``
                                                from slice ``j/8``, bundle ``j%8``
``bnd_data``        1536  out       ``clk``     bundle shares, 24 bits a lane
``upl_valid``       2     out       ``clk``     uplink lane valid
``upl_ready``       2     in        ``clk``     uplink lane ready
``upl_data``        80    out       ``clk``     uplink grants, 40 bits a lane
``grant_valid``     1     in        ``clk``     downward grant valid
``grant_ready``     1     out       ``clk``     downward grant ready
``grant_data``      40    in        ``clk``     downward grant
``s_axi_awvalid``   1     in        ``axi_clk`` AXI4-Lite write address channel
``s_axi_awready``   1     out       ``axi_clk``
``s_axi_awaddr``    16    in        ``axi_clk`` byte address
``s_axi_wvalid``    1     in        ``axi_clk`` AXI4-Lite write data channel
``s_axi_wready``    1     out       ``axi_clk``
``s_axi_wdata``     32    in        ``axi_clk``
``s_axi_wstrb``     4     in        ``axi_clk``
``s_axi_bvalid``    1     out       ``axi_clk`` AXI4-Lite write response channel
``s_axi_bready``    1     in        ``axi_clk``
``s_axi_bresp``     2     out       ``axi_clk``
``s_axi_arvalid``   1     in        ``axi_clk`` AXI4-Lite read address channel
``s_axi_arready``   1     out       ``axi_clk``
``s_axi_araddr``    16    in        ``axi_clk``
``s_axi_rvalid``    1     out       ``axi_clk`` AXI4-Lite read data channel
``s_axi_rready``    1     in        ``axi_clk``
``s_axi_rdata``     32    out       ``axi_clk``
``s_axi_rresp``     2     out       ``axi_clk``
``scan_in``         40    in        ``clk``     scan chain inputs (shift mode)
``scan_out``        40    out       ``clk``     scan chain outputs (shift mode)
``scan_en``         1     in                    scan shift enable, 0 in functional mode
``test_mode``       1     in                    test mode, 0 in functional mode
=================== ===== ========= =========== ============================================

Scan chains ``4*s`` to ``4*s+3`` belong to slice ``s``. Chains 32 to 37 are
the spine's ``clk`` chains and chains 38 and 39 its ``axi_clk`` chains.
Until scan insertion, the RTL drives ``scan_out`` to 0 and leaves
``scan_in`` unread.

Slice ports
-----------

=================== ===== ========= =============================================
port                width direction content
=================== ===== ========= =============================================
``clk``             1     in        core clock
``rst_n``           1     in        synchronous core reset, active low, from the
                                    spine's reset pipeline
``cr_valid``        2     in        credit lane valid
``cr_ready``        2     out       credit lane ready
``cr_data``         64    in        credit messages
``bnd_valid``       8     out       bundle lane valid (valid only)
``bnd_data``        192   out       bundle shares
``up_valid``        1     out       up lane valid
``up_ready``        1     in        up lane ready
``up_data``         40    out       drained entry
``dn_valid``        1     in        slice share valid (valid only)
``dn_group``        9     in        slice share group
``dn_count``        24    in        slice share count, never 0 when valid
``cfg_req_valid``   1     in        configuration request (valid only, one
                                    outstanding at a time)
``cfg_req_write``   1     in        1 for a write
``cfg_req_addr``    11    in        slice word address, see `Slice registers`_
``cfg_req_wdata``   32    in        write data
``cfg_rsp_valid``   1     out       configuration response (valid only)
``cfg_rsp_error``   1     out       1 for an unmapped address
``cfg_rsp_rdata``   32    out       read data, 0 for writes and errors
``init_done``       1     out       memories initialized since the last reset
``scan_in``         4     in        scan chain inputs
``scan_out``        4     out       scan chain outputs
``scan_en``         1     in        scan shift enable
``test_mode``       1     in        test mode
=================== ===== ========= =============================================

The slice has the single clock ``clk``. Every slice port is registered
inside the slice, except ``cr_ready``, ``up_valid``, ``up_data``,
``bnd_valid``, ``bnd_data``, ``cfg_rsp_*`` and ``init_done``, which are
driven straight from flip-flops.

The hub sends a slice at most one configuration request at a time and
waits for its response before sending the next. A slice answers every
request within 64 cycles.

Message formats
---------------

================================ ===========================================================
message                          bits
================================ ===========================================================
credit (``cr_data``)             group [31:23], count [22:7], urgent [6], reserved [5:0]
up lane (``up_data``)            group [39:31], count [30:7], aged [6], reserved [5:0]
uplink (``upl_data``)            group [39:31], count [30:7], slice [6:4], aged [3],
                                 reserved [2:0]
downward grant (``grant_data``)  group [39:31], count [30:7], class [6:4], reserved [3:0]
slice share (``dn_``)            ``dn_group[8:0]``, ``dn_count[23:0]``
bundle share (``bnd_data``)      count [23:0]
================================ ===========================================================

Credit path
-----------

A slice sums the credit counts it receives per group and drains the sum of
a group as one entry on its up lane. The spine adds the slice index and
sends the entry on one of the two uplink lanes. The count of a drained
entry is the sum of the counts of all credit messages of that group that
the slice accepted since the group's previous drain, so that the sequence
of drains of one group from one slice cuts the sequence of its accepted
messages into consecutive runs. A message of count 0 is accepted like any
other.

Banks and entries
~~~~~~~~~~~~~~~~~

With ``B = NUM_BANKS`` and ``b = log2(B)``, group ``g`` is held in bank
``h(g)`` at entry ``e(g)``, where ``h(g)`` is the XOR of the ``b``-bit
fields of ``g`` (the top field zero-padded) and ``e(g) = g >> b``. At four
banks, ``h(g) = g[1:0] ^ g[3:2] ^ g[5:4] ^ g[7:6] ^ {1'b0, g[8]}`` and
``e(g) = g[8:2]``. Entry ``e`` is in accumulator word ``e[5:0]``, in the low
32 bits for ``e[6] = 0`` and in the high 32 bits for ``e[6] = 1``. At two
banks, ``e[7]`` also selects one of the bank's two accumulator memories.
An entry holds a count in bits [23:0] and an age in bits [31:24].

Drains
~~~~~~

Each credit update adds its count to its entry with a 24-bit saturating
add, giving the sum ``S``. The entry is drained, with ``aged = 0``, when
``S`` is not 0 and either ``S`` reaches the group's threshold
(``S >= threshold[g[8:6]]``) or the update is urgent. A drained entry is
written back as count 0 and age 0. Otherwise the entry keeps ``S`` and its
age. A saturating add increments ``SAT_COUNT``.

Two messages of one group accepted in the same cycle on the two lanes of a
slice, and a message that the steering unit coalesces into a queued update
of the same group, form one update whose count is the sum and which is
urgent if either part is urgent. A message is merged only into the last
update of its bank queue, and only while another update waits ahead of
that one. Coalescing is invisible at the ports except through where a
drain cuts the sequence of messages.

Age sweep and flush
~~~~~~~~~~~~~~~~~~~

With ``AGE_INTERVAL`` not 0, each bank visits one accumulator word every
``AGE_INTERVAL`` cycles, going through its words in turn.
``AGE_INTERVAL`` must not be 1: the sweep then takes every cycle of a bank,
so that neither credit updates nor flush visits issue. For each entry of
the word with a count that is not 0, the age is incremented, saturating at
255. An entry whose new age is at least ``MAX_AGE`` is drained with
``aged = 1``. A bank has ``W`` accumulator words (64, or 128 at two banks),
so an entry is drained at the latest ``MAX_AGE * W * AGE_INTERVAL`` cycles
after its first credit, plus the queueing time, provided that the uplink
takes entries.

Writing 1 to ``CONTROL.flush`` starts a flush of the slice. Each bank
first issues the credit updates that the slice holds in its lane input
slots and its bank queue when the write takes effect. It then visits all of
its words once, one word a cycle as its drain queue allows, and drains
every entry with a count that is not 0, with ``aged = 1``.
``CONTROL.flush`` reads 1 until every word of every bank has been visited.
Every credit accepted before the write is therefore drained before
``CONTROL.flush`` reads 0, by the flush or by its own drain. Credits
accepted after the write may or may not be drained by the flush. Writing 1
while a flush runs starts it again from the first word, and the updates
held at that write issue first.

A sweep visit that is due, or a flush visit once the held updates have
issued, has priority over credit updates of its bank: the bank issues no
update until the visit has issued. A visit issues
only when the bank's drain queue can take both of its entries. A credit
update issues only when the drain queue can take its drain. A drain is
never refused, so an uplink stall reaches ``cr_ready`` and no credit is
lost.

Up lane and uplink
~~~~~~~~~~~~~~~~~~

Each slice sends its drains on ``up_`` in the order of their drain
decisions within a bank, and takes the banks in round-robin order. The
spine merges the eight up lanes onto the two uplink lanes and writes the
slice index into ``upl_data[6:4]``. It takes up to two waiting slices a
cycle in round-robin order over both lanes, so that with every slice
waiting and both lanes ready each slice is served once before any slice is
served again, and queues their entries in that order. Each lane is loaded
with the oldest queued entry of a slice that has no older entry queued and
no entry kept on the other lane, and the oldest such entry goes first.
Drains of one slice therefore leave the block in the order in which the
slice sent them, whichever uplink lane each takes, and two drains of one
slice are never offered on both lanes at once. While one lane is stalled,
the slice whose entry waits on it waits as well, and the other lane goes
on at up to one entry a cycle with the drains of every other slice. With
both lanes ready and entries waiting in four or more slices, the uplink
carries two entries a cycle. Drains of different slices are in no defined
order.

Ready
~~~~~

A slice holds both of its ``cr_ready`` low from reset until ``init_done``
is high, and then lowers them only while its bank queues lack room. With
four or eight banks, under traffic spread evenly over the groups at two
messages a cycle and with drains that the uplink can carry, ``cr_ready``
stays high. At two banks a slice sustains 1.5 messages a cycle.

Grant path
----------

A downward grant of count ``C`` and class ``k`` for group ``g`` is first
split across the eight slices by the class weights of ``k``. Each slice
``s`` that receives a share ``C_s`` other than 0 splits it across its eight
bundles by the group weights of ``g`` held in slice ``s``, and drives every
bundle share other than 0 on its bundle lane. Shares of 0 are not sent, and
a grant of count 0 produces no output.

Split rule
~~~~~~~~~~

For a share ``C``, weights ``w0`` to ``w7`` (7 bits each) and a remainder
pointer ``p`` (3 bits), the split is:

1. ``s_i = floor(C * w_i / 128)`` for each ``i``.
2. ``t`` is the first index at or after ``p``, counting modulo 8, with
   ``w_t`` not 0.
3. If the weights sum to at most 128, ``s_t`` gets the remainder
   ``C - sum(s_i)`` in addition. If they sum to more than 128, every
   ``s_i`` is 0 except ``s_t = C``, and the sticky bit ``over`` is set.
4. If every weight is 0, ``t = p``, ``s_p = C``, and the sticky bit
   ``zero`` is set.
5. The pointer is written back as ``(t + 1) % 8``.

The split is performed, and the pointer moves, once for every grant that
the spine accepts (class pointer) and once for every slice share that a
slice receives (group pointer), whatever the count. Every credit of a
grant is delivered.

Latency
~~~~~~~

The downward path has no stall. The bundle lanes of every slice are loaded
at most 12 ``clk`` edges after the edge that accepts the grant. The latency
is the same for every grant of one slice, and all bundle shares of one
slice share are loaded on one edge. Bundle shares of one slice appear in
the order of their grants.

``grant_ready`` is low from reset until the core reset is over and every
slice has ``init_done`` high. After that it is low for exactly one cycle
for each performed class weight commit (a ``CW_HI`` write) and for each
performed access to a group weight word (a ``GW_HI`` write or a read of
either half), and is otherwise high. Other accesses, and accesses answered
with SLVERR, take no cycle from it.

Configuration
-------------

The AXI4-Lite slave takes one transaction at a time. It accepts a write
when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, raising
``s_axi_awready`` and ``s_axi_wready`` together for one ``axi_clk`` cycle,
and a read when ``s_axi_arvalid`` is high. A transaction is taken only if
its valid signals are still high on the edge on which the ready signals are
high. Otherwise the ready signals fall and nothing reaches the core, so no
grant slot is taken. When a write and a read are offered together, the
write is taken first. No further address is accepted
until the response of the open transaction has been taken.

=========== =====================================================================
response    when
=========== =====================================================================
OKAY (00)   a mapped address, with ``s_axi_wstrb`` of ``4'b1111`` for a write
SLVERR (10) an unmapped address, a write with any other strobe (not performed),
            or a transaction open when a core reset arrives
=========== =====================================================================

The read data of an error response is 0. The response of a write is
returned after the write has taken effect, so that it is seen by every
grant accepted after the response and by every credit update that issues
after it. The response of a read carries the value after every write whose
response came before.

Block register map
~~~~~~~~~~~~~~~~~~

=========================== ========== ==== ==================================================
byte address                name       mode content
=========================== ========== ==== ==================================================
``0x0000``                  ``ID``     RO   ``0x4354_0100``
``0x0004``                  ``STATUS`` RW   [7:0] ``init_done`` of slices 0 to 7 (RO),
                                            [8] class ``over`` (sticky), [9] class ``zero``
                                            (sticky); writing 1 clears bits 8 and 9
``0x0100 + 8*k``            ``CW_LO``  RW   class ``k`` weights of slices 0 to 3
``0x0104 + 8*k``            ``CW_HI``  RW   class ``k`` weights of slices 4 to 7, pointer
``0x4000 + 0x100*s + off``  slice      RW   control register ``off`` of slice ``s``
``0x8000 + 0x1000*s + 8*g`` ``GW_LO``  RW   group ``g`` weights of bundles 0 to 3 in slice ``s``
``0x8004 + 0x1000*s + 8*g`` ``GW_HI``  RW   group ``g`` weights of bundles 4 to 7, pointer
=========================== ========== ==== ==================================================

Every other address is unmapped, and so is every address that is not a
multiple of 4. ``k`` is 0 to 7, ``s`` 0 to 7 and ``g`` 0 to 511. A write to
a read-only register or bit is answered with OKAY and changes nothing. A
sticky bit that is set in the cycle in which it is cleared stays set. The
class ``over`` or ``zero`` bit that a grant sets reads 1 in every ``STATUS``
read that the AXI4-Lite slave accepts 3 or more ``clk`` edges after the edge
that accepts the grant, and the group bit that it sets reads 1 in every read
of the slice's ``STATUS`` accepted 6 or more edges after it. An earlier read
may return either value.

Weight words
~~~~~~~~~~~~

A class weight word and a group weight word have the same layout, in two
32-bit halves:

====== ================================================================
half   bits
====== ================================================================
LO     ``w0`` [6:0], ``w1`` [13:7], ``w2`` [20:14], ``w3`` [27:21],
       [31:28] 0
HI     ``w4`` [6:0], ``w5`` [13:7], ``w6`` [20:14], ``w7`` [27:21],
       pointer [30:28], [31] 0
====== ================================================================

A write to a LO address stores its data in a staging register and changes
no weight. A write to a HI address commits the staging register as the LO
half and its own data as the HI half of the word it addresses, as one
access, pointer included. The hub has one staging register for the class
weights, and each slice one for its group weights, whatever LO address was
written. Staging registers reset to 0 and keep their value after a commit. A read of either half returns the
committed word. Weights and pointers reset to 16 and 0.

Slice registers
~~~~~~~~~~~~~~~

The hub passes a slice access as the word address ``cfg_req_addr``. For a
control register it is the byte offset divided by 4 (``cfg_req_addr[10]``
is 0). For a group weight word it is ``{1'b1, g[8:0], half}`` with half 1
for HI.

================ ================== ==== ======== ================================================
offset           name               mode reset    content
================ ================== ==== ======== ================================================
``0x00 + 4*t``   ``THRESHOLD[t]``   RW   0x001000 [23:0] threshold of groups with ``g[8:6] = t``
                                                  (``t`` 0 to 7); a write whose 32-bit value
                                                  is above ``0xF00000`` stores ``0xF00000``
``0x20``         ``AGE_INTERVAL``   RW   16       [15:0] cycles between sweep visits, 0 stops
                                                  the sweep
``0x24``         ``MAX_AGE``        RW   255      [7:0] age at which an entry is drained
``0x28``         ``CONTROL``        RW   0        [0] ``flush``: write 1 to start, reads 1 while
                                                  the flush runs
``0x2C``         ``STATUS``         RW   0        [0] group ``over`` (sticky), [1] group ``zero``
                                                  (sticky), [2] ``init_done`` (RO); writing 1
                                                  clears bits 0 and 1
``0x30``         ``SAT_COUNT``      RW   0        [15:0] saturating adds, saturating at 65535;
                                                  any write clears it
================ ================== ==== ======== ================================================

Unlisted bits read 0. Word addresses 13 to 1023 with ``cfg_req_addr[10]``
at 0 are unmapped, so offsets from ``0x34`` to ``0xFC`` are unmapped.

Configuration bus timing
~~~~~~~~~~~~~~~~~~~~~~~~

A group weight access (a HI write, or a read of either half) uses the
weight memory, and is carried through the slice's downward pipeline in a
slot without a share. The hub makes this slot by holding ``grant_ready``
low for one cycle, and sends the request so that it reaches the slice with
the empty slot, in a cycle in which ``dn_valid`` is 0. The slice performs
the access in the first cycle, from the one in which the request arrives,
in which ``dn_valid`` is 0. A HI write is performed at the stage at which
shares write back their pointer, and its whole word is forwarded to later
shares. A read returns the word with the effect of every earlier share and
write. A class weight commit is performed in the same way in the spine's
grant pipeline, in the slot that its own held ``grant_ready`` makes.

Resets
------

``rst_n`` and ``axi_aresetn`` are asynchronous at the pins and synchronized
in the spine, each to its own clock, by two flip-flops. Every control
register has a synchronous reset. Data registers, whose content is
undefined until their first load, have none. A reset acts inside the block
only some edges after its pin falls, because it passes the synchronizer, a
stretch register and, for the core, the reset stations on the way to the
slices. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``axi_aresetn``
for at least 4 ``axi_clk`` cycles. A shorter pulse that is sampled still
resets its domain, but credits accepted, or an AXI4-Lite transaction
offered, in the first cycles after the pin rises can then be lost, and a
held AXI4-Lite response can be presented again. In test mode the core reset
is taken straight from ``rst_n``.

Counting the first rising edge of its clock at which a pin is low as edge 1,
these outputs are low:

=================================================== ========================================
outputs                                             low
=================================================== ========================================
``cr_ready``, ``grant_ready``, ``bnd_valid``,       after ``clk`` edge 8 of ``rst_n`` low
``upl_valid``
``s_axi_awready``, ``s_axi_wready``,                after ``axi_clk`` edge 4 of
``s_axi_arready``                                   ``axi_aresetn`` low
``s_axi_bvalid``, ``s_axi_rvalid``                  while ``axi_aresetn`` is low
=================================================== ========================================

Core reset
~~~~~~~~~~

A core reset clears the accumulators, thresholds, age settings, weights,
pointers and status to their reset values, empties every queue and
pipeline, and drops the credits and grants that they held. The synchronized
core reset is stretched to at least 32 ``clk`` cycles, so that every slice
is in reset, and the hub has seen every ``init_done`` low, before the
spine's own reset ends. After the reset, each slice writes every word of its
memories to its reset value and then raises ``init_done``, 131 cycles after
its own ``rst_n`` rises. Until then its ``cr_ready`` is low. The hub raises
``grant_ready``, lets the AXI4-Lite slave accept transactions and sends
configuration requests only when its own reset is over and all eight
``init_done`` are high. The AXI4-Lite ready signals can rise one ``clk``
edge before ``grant_ready``. ``cr_ready``, ``grant_ready`` and the AXI4-Lite
ready signals rise at most 173 ``clk`` cycles after ``rst_n`` rises.

An AXI4-Lite transaction that is still waiting for the core when the core
reset arrives ends with SLVERR. A transaction that the slave accepts up to
8 ``clk`` edges after ``rst_n`` falls ends with SLVERR and is not performed,
unless the hub completed it before its own reset began, and from then on
transactions wait for ``init_done``. One whose response is already
presented (``s_axi_bvalid`` or ``s_axi_rvalid`` high) completes with that
response, as AXI4-Lite requires a presented response to be held. The
AXI4-Lite domain runs on.

AXI4-Lite reset
~~~~~~~~~~~~~~~

An AXI4-Lite reset abandons the open transaction and leaves the core
running, with its credits and grants. A configuration request that has
reached the hub is still performed. The hub keeps ``cfg_busy`` from taking
a request until its response, and after its own reset the AXI4-Lite slave
keeps its ready signals low while ``cfg_busy`` is set and drops a response
that arrives with no transaction open. The first transaction after the
reset is therefore answered with its own response.

Scan and test
-------------

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. Clock gates pass the clock while ``scan_en`` is 1. In functional
mode both are 0.

Ordering
--------

============================================ ====================================================
requests that meet                           outcome
============================================ ====================================================
one group on both lanes of a slice           one update with the sum of both counts, urgent if
in one cycle                                 either is
an update behind an update of its entry      the second sees the first's result, drain included
                                             (a drained entry reads as 0)
a sweep or flush visit and an update of the  in issue order; each sees the other's result
same word
a due sweep or flush visit and later updates the visit issues first
of its bank
a configuration write to a group weight word in slot order at the slice; a grant accepted after
and grants of that group                     the write response uses the new word, one accepted
                                             before the write was accepted uses the old, and one
                                             accepted in between uses one or the other, with all
                                             grants before some point in that window using the
                                             old word
a pointer write-back and a configuration     in slot order: a grant ahead of the write leaves the
write of the same word                       written pointer, a grant behind it starts from the
                                             written pointer
a class weight commit and grants of that     as for a group weight word, at the spine
class
a threshold, age or control write and        takes effect for updates that issue after the
credit updates                               response; order free before it
a core reset and AXI4-Lite traffic           the open transaction, and one accepted up to 8
                                             ``clk`` edges after ``rst_n`` falls, ends with
                                             SLVERR unless the hub completed it before its own
                                             reset; later ones wait for ``init_done``
an AXI4-Lite reset and core traffic          credits and grants are unaffected; a request in
                                             flight completes and its response is dropped
a read of a weight word and grants of its    the read returns the word as some share at that
group                                        point of the slot order left it
a read of a class weight word and grants of  class reads take no slot, so the pointer read is
that class                                   the one that the grants of the class had left at
                                             some edge from 16 cycles before the read to its
                                             response
============================================ ====================================================
