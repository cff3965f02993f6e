Trial synthesis and the bank count
==================================

Run: ``make slice-synth`` at ``NUM_BANKS`` 2, 4 and 8 on the RTL of
commit 33f3e6e (first full synthesis, then repeated on the committed RTL),
and ``make top-synth`` for the spine with the slices as black boxes.
Liberty is the SS corner, Vt LVT, RVT and SLVT, before scan, clock tree and
repair. The table is ``build/cte_slice/reports/cell_counts.txt``.

========= ======== ================ ====== ====== ================ ======
NUM_BANKS cells    cell area (um2)  flops  macros macro area (um2) SLVT
========= ======== ================ ====== ====== ================ ======
2         28,991   3,576.7          3,202  8      2,017.3          31.1%
4         41,776   5,203.0          5,207  8      2,017.3          25.2%
8         67,667   8,369.8          9,180  16     4,030.0          25.5%
========= ======== ================ ====== ====== ================ ======

The spine came to 20,489 cells at its first synthesis (19,728 on the
committed RTL, 3,285 flops), against the plan's 15,000 and the limit of
30,000. The slice at four banks is 61% over the plan's 26,000 cells. Of its
42,621 cells in the committed synthesis, the splitter takes 12,878 (eight
24 x 7 bit products and the remainder sum), the steering unit 10,907 (four
queues of eight entries with two writes a cycle and tail coalescing), the
drain unit 6,742 and each bank about 2,600.

Bank count
----------

``NUM_BANKS`` stays at 4. Two banks come nearer 26,000 cells (28,991), but a
slice then sustains 1.5 credit messages a cycle and the block 12, below the
specification's 16 (bench goal ``credit_rate`` of at least 16). The
slice's own bench at two banks measured 1.76 a cycle with the sweep on.
Among the counts that meet the rate, four is the nearest to 26,000, and it
keeps the block at 64 register files. Eight banks would give 67,667 cells,
128 register files and a slice at 73% utilization in the same outline.

What the count changes
----------------------

The slice outline was set from the four-bank area. Scan (+360 um2), hold
buffers on the 1,144 macro inputs (+417 um2, five BUFx2 each) and tree and
repair growth (+696 um2, 14% of logic) were added to the 5,250 um2 of logic
and the 2,060 um2 of macros, which gives 53% in a core of
154.76 x 103.68 um and a die of 159.08 x 108.00 um (1.49:1). The top
outline follows at 370.17 x 480.00 um, against the plan's 302 x 384 um for
a 125 x 84 um slice.

Open: the splitter's products and the steering queues are the first places
to cut cells. Nothing was cut in this run.
