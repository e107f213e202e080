=====================================================
Run 114: gated reset registers and balanced partitions
=====================================================

Run 114 rebuilt the top from synthesis to GDS with ``make`` after the
findings of run 113, on the partition views of run 010, which were written
again with the supply straps in pieces. The partition's RTL changed only in
its assertions (commit a323897), its netlist stayed byte for byte the same,
and its whole sign-off run was repeated (run 011 in the partition's table).

Changes
=======

The changes and the finding behind each are listed in the following table.

================================ ==============================================
Change                           Finding of run 113
================================ ==============================================
Partition assertions judged      gatesim 0 of 24: ``read_select_onehot`` fired
only once a reset has acted      at the first edge from random and all-ones
                                 starts, before the top's reset reached the
                                 partition
Registers whose reset acts over  2,321 such registers ungated; idle power 16.5%
their enable gated on "enable    at TT
or reset" (synthesis, top only)
Port buffer, SLVT branch         partition gates 40 to 170 ps behind their
buffers every 80 um, ICGx5 SLVT  target: port net slew 96 ps, 38 ps a branch
partition gates, three tap       stage, 75 ps in the ICGx2
rounds
Bump feed points over the whole  one point a strap at the bump's centre line
16 um footprint
Partition supply straps in       the drop analysis drew each partition's
5.4 um pieces in the abstract    current at the middle of each M6 strap; the
                                 worst drop, 3.25%, stood at the partition
                                 pins and the top's own cells read 1.1%
ECO: clock drivers upsized and   33 register clock pins over 60 ps at TT
slow clock leaves split          (worst 96 ps)
ECO: repair_design with a 20%    62 pins over the 320 ps slew limit at SS
slew margin
================================ ==============================================

Placement
=========

The top's synthesis gave 197 clock gates in place of 102, and the spine,
sized at 52% from the smaller cell area, came out 84.24 um wide in place
of 86.40 um, so the die is 352.08 x 330.48 um. At the placement density of
0.80, global placement diverged after the unit regions had settled: the
overflow rose from 0.23 to 0.92 while the density penalty grew without
bound, and the run was stopped. Trials of the first placement alone, each
on four threads, are listed in the following table.

=================================== ==========================================
Trial                               Result
=================================== ==========================================
density 0.80, regions               diverged, not stopped by the placer
density 0.70, regions               diverged, not stopped by the placer
density 0.80, no regions            divergence found, back to overflow 0.239
density 0.80, 256 bins a side       divergence found, back to overflow 0.250
density 0.90, regions               divergence found, back to overflow 0.152
=================================== ==========================================

The flow now places at 0.90. Both placements of the stage went back to
their snapshot (overflow 0.152 and 0.148), and legalization moved cells by
0.8 um on average and 29.8 um at most. With ideal clocks, setup was -98.4
ps at SS, on the ring's register read-back from ``register_address[3]`` to
``ring_response_data[1]``, as in run 110, and hold -0.4 ps. Why the
placer diverges on this netlist is not known.

Clock tree
==========

The port buffer drives only the tree's root. The mean flop is clocked
478.5 ps after the port at SS (433.0 ps in run 113), so the partition gates'
target is 235.9 ps, and the four gates ended at 239.7 to 251.1 ps, with
42 ps of slew. Hold repair added 7,357 buffers, most of them on scan inputs.
After the tree, setup was -37.1 ps, from ``u_insert.flip_way[15]`` to
``cmd_wdata[38]``, and hold +8.4 ps.

Global route
============

At the layer adjustment of 0.15 the first global route took 13 extra
iterations to clear its overflow, with 600,378 um of wire and setup at
-162.6 ps before repair, and the incremental route after repair had not
ended after 50 minutes when it was stopped. At 0.10 (now the top's
setting) the route took 4 extra iterations, 553,287 um and no overflow.
Setup was -36.4 ps before repair and -56.6 ps after the repair's
incremental route, on the reset tree from ``u_core_reset_sync.released``
to eight ``cfg_mask`` registers, and hold +13.8 ps. Detailed routing
started from there, for the ECO stage to mend the reset tree on extracted
parasitics.

Detailed route
==============

Detailed routing on 12 threads brought the violations down as listed in
the following table, and was stopped after 26 iterations, with 23
violations left for the last five.

========= ===========
Iteration Violations
========= ===========
0         27,486
1         10,718
2         9,856
3         2,827
4         1,459
6         494
8         321
10        211
12        93
13        77
14        88
16        62
18        47
20        30
21 to 25  23
========= ===========

The report of iteration 10 put all 211 violations (end-of-line keep-outs,
shorts, spacing and cut spacing on M2 and M3) in one window of 24 x 18 um,
x 176 to 200 um and y 244 to 262 um: over the north end of the 5.78 um gap
between the middle and the east result macro. Global placement at 0.90
had put 301 um2 of cells in the 350 um2 of free rows of that window (86%),
where the wires that cross the macro row on M5 to M7 come down to the
logic. The report of iteration 20 put the last violations within 2 um of
the two macros' edges (x 186.1 and 191.9 um), at y 244 to 259 um, on M2, M3
and M5. The gap is 5.78 um wide on the spine of 84.24 um, against 6.32 um on
run 113's spine of 86.40 um, with 1.08 um of halo on each side. The ECO
stage, the finish stage, the sign-off run and the own checks were not run
on run 114.

Next steps
==========

- A wider gap between the middle and east result macros (the spine's
  width follows from 52%, and the four gaps are equal at present), then
  placement and routing again.

- A cure for the divergence of global placement at 0.80: a maximum step
  coefficient of 1.02, which run 115 took. Before that, a trial of the
  place stage alone with soft blockages of 15 um over the eight mouths of
  the result macro gaps (4 um wider than each gap) diverged at both 0.90
  and 0.80, past the placer's own check, and stopped on GPL-0305 (an
  invalid step length); it was not kept.
- The top's ECO stage with the clock leaf repair, then the whole sign-off
  run and the own checks on run 114's changes.
