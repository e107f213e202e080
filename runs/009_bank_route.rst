=================================================
Run 009: bank clock tree, routing, fill and GDS
=================================================

Run 009 takes the placement rebuilt at commit 5367015 through the clock
tree of run 006, global and detailed routing, fill and the GDS stream, with
``make cts``, ``make grt``, ``make route``, ``make finish`` and ``make gds``
on 6 threads.

1. Clock tree and global route
==============================

The tree is built from BUFx12 cells with the clock wire estimated on M5,
and the SDC is read again once the tree is built, so that the port delays
count from the mean register arrival. The repair after the tree and after
global routing runs with ``scan_en`` free, so that the shift paths into the
SI pins get their hold buffers, and with margins of 10 ps for setup and
15 ps for hold.

The global route on M2 to M6 (M1 carries only pins) had no overflow on any
layer. M3 is the busiest layer at 23.5% of its derated tracks, and the
router wrote no congestion report, since it writes one only for overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              411526         96734           23.51%             0 /  0 /  0
   Total          1789128        331410           18.52%             0 /  0 /  0

The first global route found no clock nets, because the SDC was read only
after it, and the tree was routed as signal nets from M2 up. The stage now
reads the SDC with placement parasitics before routing and once more on
the route (282 clock nets found).

The figures of each stage are listed in the following table. Setup is taken
at SS and hold at FF, with estimated parasitics (placement for the tree,
global route after it).

=============================== ============ ============ ============
Figure                          Clock tree   Global route Global route
                                             before repair
=============================== ============ ============ ============
Setup WNS at SS (ps)            +48.7        +7.3         +9.6
Setup TNS at SS (ps)            0.0          0.0          0.0
Hold WNS at FF (ps)             +12.0        -47.7        +11.4
Standard cells (no taps)        15,052       15,052       15,405
Utilization, with taps, macros  54.6%        54.6%        54.7%
Overflow                        --           0            0
=============================== ============ ============ ============

The register clock arrival after the tree spans 230 to 322 ps at SS and
130 to 182 ps at FF, a skew of 91.5 and 52.4 ps. The worst setup path at
global route runs from the way 3 parity register (clocked at 338 ps) to the
``res_rdata`` registers (259 ps), so 79 ps of that skew is spent on it.
The worst hold paths end at the macro inputs of ways 4 and 5, whose clock
arrives late at FF (run 006).

2. Detailed route
=================

The detailed route ran 18 iterations in 82 minutes and ended with no
violation. It started with 9,290 violations and stayed above 200 for ten
iterations::

   [INFO DRT-0199]   Number of violations = 9290.
   [INFO DRT-0199]   Number of violations = 247.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.

From iteration 10 on, every violation sat in one box at the port group
(x below 20 um, y 20 to 40 um). That box holds 1,787 cells (56% of its
rows), inside 284 M4 and 200 M6 port pins that are packed into 39 um of the
west edge. Those iterations ran on one thread, at 2 to 4 minutes each. A
taller port group would spread the pins and the port buffers. That is a
floorplan setting and has not been tried.

3. Sign-off
===========

Fill, the GDS stream and sign-off were not run on this route. The bank
floorplan and placement were rebuilt in the shared build folder while the
detailed route ran, so ``make finish`` started again from the tree. That
rerun reached +67.8 ps setup and +11.9 ps hold after the tree, and +42.6 ps
and +13.6 ps after global routing, with no overflow. It was stopped in
detailed routing. The routed database of this run (``5_route.odb``) no
longer matches the placement in the build folder.

The stage scripts of fill and GDS were tried once on the global-route
database. Fill placed 283,842 fillers, kept all 3,375 taps and left no row
site empty, and the stream merged with the way macros as empty cells. The
extracted timing of ``finish.tcl`` and ``signoff run --only timing,layout``
have not been run.
