Slice clock tree
================

Run: ``make slice-cts`` at 8 threads on the placement of the second run in
`Slice placement <slice_placement.rst>`_ (synthesis, floorplan, grid and
placement were kept by their stamps), ``NUM_BANKS`` 4. The stage builds the
tree from ``BUFx12f_ASAP7_75t_L`` with clock wires estimated on M5, reads the
constraints again with the tree built, so that the port budgets count from
the mean register arrival, repairs setup, then hold with a margin of 6 ps,
swaps SLVT back to LVT where it is over its share, and legalizes. The stage
took 368 s, and a second run gave the same figures. The slow, typical and
fast corners are loaded together.

.. image:: pictures/cte_slice_cts.png

The colours are those of the placement picture. The 537 clock buffers and
the 2,614 hold buffers are too small to show at this scale.

Register files
--------------

The tree builder puts the sinks that are not flops on a macro tree of its
own, and clocks them early. The eight register files were therefore taken
off the clock net before ``clock_tree_synthesis`` and hung on the register
tree after it. A first attempt put their two clock pins on the nearest leaf
net, but each pin loads 25 fF, and a leaf with one register file on it
reached 80 ps of slew at the slow corner and clocked it 40 ps after the
flops. Each
register file now has a ``BUFx12f`` of its own beside its clock pins,
driven from the net that feeds the nearest leaf buffer. The 66 clock gates
stay on the builder's macro tree, which is balanced against the register
tree by six delay buffers.

Result
------

Insertion is counted from the first buffer on the clock net to every flop
and register file clock pin (4,952 sinks), at the midpoint of early and late
arrival (``build/cte_slice/reports/cts_insertion.txt``)::

  slow     sinks 4952  insertion min 195.9  max 245.2  mean 212.9  spread 49.3 ps
  typical  sinks 4952  insertion min 141.4  max 181.4  mean 155.8  spread 40.0 ps

The port driver of the constraints (``BUFx2``) adds 75 ps at the slow
corner ahead of that point. The tool's skew report
(``build/cte_slice/reports/cts_skew.txt``) pairs a flop with a clock gate
and a flop with a register file, so it reads wider than the spread::

  555.9 source latency u_steer/queue_count[1][0]$_SDFF_PN0_/CLK ^
 -393.9 target latency u_steer/g_queue[3].g_entry[5].u_gate.u_cell/CLK ^
  177.0 setup skew
  366.8 source latency g_bank[2].u_bank/write_data[35]$_DFF_P_/CLK ^
 -437.6 target latency g_bank[2].u_bank/g_memory[0].u_ram.u_macro/wclk ^
 -114.3 hold skew

Hold repair found 1,529 endpoints and ended with every one met::

  [INFO RSZ-0046] Found 1529 endpoints with hold violations.
      final |       0 |    2614 |            0 |    +2.5% |   6.008 |   0.000 | u_drain/g_queue[0].entry[149]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 2614 hold buffers.

Of these, 49 drive a register file pin. Setup needed no repair.

=========================== ===================== ===================== ==========
figure                      placement             clock tree            target
=========================== ===================== ===================== ==========
setup WNS, TNS (slow)       +82.0 ps, 0.0 ps      +2.8 ps, 0.0 ps       met
hold WNS, TNS (fast)        not repaired          +4.1 ps, 0.0 ps       met
hold WNS (slow, typical)    not repaired          +7.1 ps, +6.9 ps      met
insertion max (slow)        ideal clock           245.2 ps              350 ps
spread (slow)               ideal clock           49.3 ps               60 ps
cells                       38,781                41,932                52,000
cell area                   5,334.9 um2           5,666.4 um2
SLVT share                  23.8% (9,232 cells)   22.0% (9,232 cells)   25%
utilization                 46.1%                 48.2%                 53%
=========================== ===================== ===================== ==========

The setup margin fell from 82 to 3 ps because the clock gates are now
clocked early. The worst path starts at the register of the placement's
worst path, ``u_steer/lane_group[5]``, and ends at the enable of a queue
entry's clock gate (``build/cte_slice/reports/cts_setup_paths.txt``). The launching flop is
clocked at 548.5 ps, and the gate, three buffers below the root, at
397.8 ps of the next cycle. The gate's setup time is 73.4 ps::

  Endpoint: u_steer/g_queue[0].g_entry[1].u_gate.u_cell
            (rising clock gating-check end-point clocked by clk)
     7   16.7  191.7   84.4  829.5 v u_steer/_09554_/Y (INVx1_ASAP7_75t_R)
                65.9    0.7 1483.2 ^ u_steer/g_queue[0].g_entry[1].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                      -73.4 1486.0   library setup time
                               2.8   slack (MET)

Open
----

The setup margin of 2.8 ps on the clock gate enables is too thin for
routing. Setup repair ran with no margin and so left the path alone. It
still holds the ``INVx1`` at 192 ps of slew that the placement record
names. A setup margin in the repair, or sizing that stage, is the next
step.

``scan_en`` drives 5,002 scan enable pins (flops and clock gates) without
a buffer and breaks the slew limit (49 ns against 320 ps). It has had no
port buffer since placement, and neither repair mended it. It is the only
slew, capacitance or fanout violation after the tree.

Hold before repair was reported over all three corners at once
(-66.8 ps). A trial session on the same placement put the worst of it at
the slow corner, on the ``dn_count`` inputs of the splitter, which have the
-20 ps port budgets. The register files are still clocked late, since their
own buffer drives 50 fF: the hold skew report above sets one 71 ps after a
flop that feeds it, 20 ps of which is the source latency window. A larger
buffer there was not tried. Hold buffers were counted as the cells added
by hold repair. No routing, extraction or sign-off run has checked these figures,
and the abstract views for the top are still those of the placement.
