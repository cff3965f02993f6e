Slice placement
===============

Run: ``make slice-place`` at 8 threads on the RTL of commit 33f3e6e and the
flow of commit 1c73554, ``NUM_BANKS`` 4, and again at 16:53 UTC on the
constraints of commit 985aa2e, with the same figures. The netlist has scan flops
(``SDFHx1`` family, four chains of 1,234 flops stitched by location after
global placement), 66 clock gates on ``ICGx1``, the 5% derates, 10% on the
register files, 35 ps of setup uncertainty, and an ideal clock at the
source latency window (launch 245 ps, capture 225 ps). The picture is
written by ``scripts/layout_picture.py``.

.. image:: pictures/cte_slice_place.png

Accumulator banks are red, the steering unit blue, the splitter green, the
drain unit orange and the configuration unit purple. The accumulator
macros sit on the north edge and the weight macros on the south edge, all
in R0 with their pins to the west.

Result
------

=========================== =========================== ==========
figure                      value                       target
=========================== =========================== ==========
die                         159.08 x 108.00 um (1.49:1) about 1.5:1
setup WNS, TNS (slow)       +82.0 ps, 0.0 ps            -59 ps
cells                       38,781                      52,000
SLVT share                  23.8% (9,232 cells)         25%
utilization                 46.1% now, 53.0% predicted  53%
accumulate loops            +281.4 to +327.6 ps         met
=========================== =========================== ==========

The worst path runs from a lane input register of the steering unit
through the bank select and the tail-coalescing compare to a queue entry,
in 20 stages (``build/cte_slice/reports/place_worst_paths.txt``)::

  Startpoint: u_steer/lane_group[5]$_DFFE_PP_
  Endpoint: u_steer/g_queue[2].g_entry[0].entry[18]$_SDFF_PN0_
     11   15.5  153.6  124.6  369.6 v u_steer/lane_group[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      7   16.7  263.2  113.1  541.6 ^ u_steer/_09554_/Y (INVx1_ASAP7_75t_R)
      4    8.5   80.2   90.4  798.4 v u_steer/_11926_/Y (OR5x1_ASAP7_75t_SL)
      1    0.8   12.3   22.3 1256.4 ^ u_steer/_17855_/Y (AND2x2_ASAP7_75t_SL)
                             1338.4   data required time
                               82.0   slack (MET)

The INVx1 driving seven loads at 263 ps of slew is the one weak stage, and
the timing repair after the tree is expected to size it.

Open
----

The minimum port budgets of the slice were lowered from 0 to -20 ps
between the two runs (review finding R16). They enter only hold, which
placement does not repair, and the flow does not report hold at this stage.
No clock tree, hold repair or routing has run, so the utilization is before
them. The abstract views for the top were written
from this placement, with the clock pin carrying an ideal clock.
``scan_en`` and ``test_mode`` have no port buffer, since ``buffer_ports``
skips inputs under case analysis. The early sign-off run
(``make slice-early``) gives SIGNOFF PARTIAL with lock, placement taps,
exceptions, constrained and sdc passing.
