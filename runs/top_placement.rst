Top placement
=============

Run: ``make top-place`` at 4 threads on the RTL of commit 33f3e6e and the
flow of commit 228aef1, with the slice as a macro from the abstract LEF and
Liberty views of the placed slice (``make slice-abstract``, ideal clock at
the slice's clock pin). The spine is flat in the top, its 3,285 flops
swapped for scan flops after the floorplan, with the 5% derates, 35 ps of
setup uncertainty and an ideal clock.

.. image:: pictures/jarosite_cte_place.png

The eight slices (black) sit in four rows on each side of the 36 um spine,
even slices in R0 on the west and odd slices in MY on the east. The spine
logic gathers at the centre between rows 1 and 2: the uplink merge is
orange, the grant splitter green, the hub purple and the lane stations
blue.

Result
------

========================== ======== ========
path group                 WNS (ps) TNS (ps)
========================== ======== ========
spine register to register +85.7    0.0
north pins to spine        +278.4   0.0
spine to north pins        +208.7   0.0
spine to slice pins        +579.1   0.0
slice pins to spine        +711.3   0.0
ports to slices            +248.1   0.0
slices to ports            +205.7   0.0
========================== ======== ========

============================ ======================================= ============
figure                       value                                   target
============================ ======================================= ============
die                          370.17 x 480.00 um                      from the slice
row channels, spine gap      9.98 um, 2.00 um                        10 um, 2 um
spine cells (synthesis)      19,728                                  30,000
SLVT share of the spine      12.8% (2,945 cells)                     25%
============================ ======================================= ============

Before the scan swap the same flow gave +113.7 ps on the spine's own paths,
so the scan flops cost 28 ps there. The worst spine path runs from the
grant splitter's target register through the remainder add to a slice share
register (``build/jarosite_cte/reports/place_paths.rpt``)::

  Startpoint: u_spine.u_grant_split.u_share.product_target[0]$_DFF_P_
  Endpoint: dn_count[95]$_DFFE_PP_
     55   53.2  120.0   71.5  327.9 ^ place3023/Y (BUFx6f_ASAP7_75t_L)
      1    0.7   17.6   23.3 1014.3 ^ _25617_/Y (OA21x2_ASAP7_75t_SL)
                             1100.0   data required time
                               85.7   slack (MET)

Open
----

The slice views carry no clock insertion, so every path into and out of a
slice is optimistic by up to the slice's own tree (350 ps at most). The
``scan_out`` ports of the north slices run about 300 ps of wire to the
south pins with 205.7 ps of slack now, and are expected to fail the 470 ps
budget once the slice tree is in. A spine register on each slice chain
near the south edge is the first fix. Hold was not reported after the scan
swap. The spine's chains are not stitched. ``signoff run --early`` on the
placed top (with the typical view of the slice) gave SIGNOFF PARTIAL before
the scan swap. In CI the top is taken only through its power grid, against
views from the slice's CI placement.
