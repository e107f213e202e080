=====================================================
Run 102: partition ports off the grid when mirrored
=====================================================

The first floorplan of the top read the partition's views written from its
placed database of run 005, in which the ports stand on M4 and M6 at the
south end of the west edge. ``place_macro`` placed the two north copies and
stopped at the first south copy::

   floorplan: u_bank0                      MY    at    2.160  153.408
   floorplan: u_bank1                      R0    at  248.400  153.408
   [ERROR MPL-0005] Couldn't align pin u_bank2/cmd_wdata[112] from the RightWayOnGridOnly layer M6 with the track-grid.

In the partition the M4 ports are centred at 0.012 + 0.048k um from its
origin and the M6 ports at 0.016 + 0.064k um, on its own tracks. A copy
flipped in y (MX or R180) whose lower edge is at y0 puts a port of local
height y at y0 + 140.40 - y. The top's tracks then need y0 = 0.024 modulo
0.048 for the M4 ports and y0 = 0.048 modulo 0.064 for the M6 ports. The
first condition leaves y0 at 0.008 modulo 0.016 and the second at 0 modulo
0.016, so no position serves both, whatever the partition's height. Copies
that are not flipped in y (R0, MY) are not affected. With its ports on one
horizontal layer a flipped copy can always be placed on the grid.

The partition's own flow was not changed here. For the runs that follow, its
floorplan and placement were repeated in the top's scratch folder with its
scripts and settings, except ``PIN_LAYERS = M4`` and
``PIN_GROUP_HEIGHT = 56``, because 484 ports two M4 tracks apart need
46.5 um of edge. The views of runs 103 to 106 come from that placement,
whose setup WNS at SS was +14.8 ps and hold WNS at FF -5.3 ps. All four
copies were then placed, and the south copies moved up by 0.024 um onto the
tracks, which leaves a channel of 10.776 um.

The outcome of each run is listed in the following table.

================================== ====================== ======================
Figure                             Run 102                Run 103
================================== ====================== ======================
Partition ports                    M4 and M6              M4 only
Copies placed                      2 of 4                 4 of 4
South copies moved onto tracks     --                     0.024 um
Channel between north and south    --                     10.776 um
================================== ====================== ======================

Still open: ``make top-place`` with the default view source stops with
MPL-0005 until the partition's ports are on one layer. Every figure of runs
103 to 106 rests on views of a partition placement that is not the
committed one, and is an estimate.
