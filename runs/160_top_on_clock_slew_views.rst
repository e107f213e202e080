=============================================
Run 160: top built on views with clock slew
=============================================

Run 159 showed that the top flow's partition views read every
clock-to-output arc about 11.5 ps short at SS, because they take an ideal
clock edge. Run 160 builds the top on views written with the top's clock
slew, to see whether the top still closes when it times the paths out of
the partitions as flat timing does. It is a trial, and not the head's
top.

1. Run
======

``make top-gds VIEW_CLOCK_SLEW_PS="slow:42 typical:30 fast:24"`` ran on
commit e1a258d in a second clone mounted at the usual checkout path, on
a copy of the build folder's partition (run 144's), at the release run's
thread counts (8 to placement, 12 for the tree and route, 6 for each ECO
round). Synthesis and the floorplan came out byte for byte as run 156's,
and placement, which reads the views, is the first stage that differs.

2. Figures
==========

The table gives each stage's own figures at SS (setup) and FF (hold),
with the slew and capacitance misses after extraction. Run 156's line is
run 150's placement, tree and route, run 151's first round and run 156's
second.

=================================== ========================= =========================
Stage                               Run 156 line              Run 160
=================================== ========================= =========================
placement, setup and hold           -42.3 / -8.0 ps           -35.0 / -13.3 ps
tree                                +9.4 / +15.0 ps           +8.6 / +12.8 ps
global route                        +4.1 / +13.8 ps           +9.5 / +14.9 ps
ECO round 1, before and after       -40.7 and -20.1 ps setup  -37.9 and -37.9 ps setup
ECO round 1, hold and misses after  -0.7 ps, 13               -2.2 ps, 39
ECO round 2, pass 1 (extraction)    -13.7 / +8.6 ps, 0        +2.6 / -1.6 ps, 5
ECO round 2, pass 2 (extraction)    +14.8 / +8.6 ps, 0        -1.2 / +4.1 ps, 7
=================================== ========================= =========================

The first round's worst path is the one that run 159 found optimistic in
the old views: ``u_bank1/res_rdata[109]`` into ``u_core.c_expired[1]``
through the age comparator's carry chain (eight ``MAJx2`` stages), where
the partition's arc now reads 460.6 ps and the spine's first gate
(``OA211x2``) takes 144.9 ps. The round's repair left it at -37.9 ps.
The second round's passes brought setup to within a few picoseconds but
left slew misses. The reroute after the second pass stood at 1,909
violations half way through its first iteration when the run was
stopped, ahead of the hand-off.

3. Open
=======

- Run 160 was not finished or signed off, and no layout picture was
  drawn, since it has no final DEF. The figures above are the ECO stage's
  own, on its extraction.
- The seven registers of ``late_clock_registers.txt`` were chosen on run
  156's tree; in run 160 they were clocked at 500 to 563 ps at SS, so the
  list needs to be chosen again for a top on these views.
- The age comparator's paths out of the partitions have about 20 ps of
  setup in flat timing on run 156 (``u_bank2/res_rdata[110]`` to
  ``u_core.c_expired[2]``, +19.2 ps), which the top's repair must keep
  when its views read them truly.
