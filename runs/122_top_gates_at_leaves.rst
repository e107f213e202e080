=====================================================
Runs 122 to 124: clock gates at the leaves of the top
=====================================================

Run 122 rebuilt the top from synthesis on the RTL and SDC of commit
85604ce, which states the two-cycle path from the request copy to the ring
response (commit 858843b) and keeps the scan port buffers and the
placement's fanout limit of 16 (commits 575afc9 and e126fe1). Synthesis,
floorplan and placement ran on 8 threads with the flow of 85604ce, and the
clock tree and every later stage on 12 threads with the flow of commit
3e61b32. Runs 123 and 124 took the same placement with the flows of
commits 7a88fe1 and 1c8c334. The partition views are run 013's. Report
lines of run 122 are in ``runs/excerpts_122.txt``.

1. Cause: the tree builder's gated subtrees
===========================================

Run 121's tree stage was read pin by pin at SS on its estimate. Nearly
every register (6,214 of 6,460 in the core clock) sits behind a clock gate
that synthesis inferred, and the tree builder had put one to three buffer
levels under each gate, built the 246 ungated registers a tree of their
own, and balanced the two with chains of up to seven delay buffers: the
ungated tree's root came 185 ps after the port buffer. The registers'
arrivals spread from 410.9 to 513.9 ps (mean 465 ps), and a register
stood at 10 to 14 stages from the port depending on its gate.

2. Change: gates at the leaves
==============================

The top's tree stage (commit 3e61b32) now

- clones every gate over 24 registers, or whose registers' box has a half
  perimeter over 30 um, one clone a group of nearby registers;
- sizes every gate by its sink count, and then, in two rounds, to the
  size of the LVT ladder ICGx1 to ICGx5 that brings its registers' mean
  arrival nearest the mean of all registers, with a slew of at most 50 ps
  at SS on the estimate;
- gives the tree builder only the two clock ports' nets, so that each gate
  drives its registers directly and is a sink of the register tree;
- inserts a chain of root delay stages (BUFx12, counted at 24 ps each)
  between the port buffer and the register tree's root, since the branch
  from the port to the far partition gates takes 183 ps and the partition
  adds 242.6 ps: without it the registers' mean was 363 ps at SS and the
  far gate's output 215 ps against a target of 121 ps. The partition
  gates and the result macros tap their branches as before.

The figures of the tree stage on the same placement, estimate at SS,
are listed in the following table (``base`` is the flow of 85604ce on the
same placement).

=================================== ================ ================
Figure (tree stage, estimate, SS)   Flow of 85604ce  Run 122
=================================== ================ ================
Clock gates, of them clones         445, 248         666, 469
Registers, 1st to 99th percentile   413.4-508.6 ps   448.6-507.6 ps
Registers, 5th to 95th percentile   423.6-502.3 ps   458.2-493.6 ps
Registers, 25th to 75th percentile  459.2-489.7 ps   468.6-482.6 ps
Hold buffers after the tree         2,733            2,252
Setup, hold after repair            +0.3, +11.1 ps   +2.4, +14.7 ps
Placed cells after the tree         36,393           34,529
=================================== ================ ================

3. Run 122 to sign-off
======================

Global route read -50.9 ps setup and +1.6 ps hold before repair and +5.0
ps and +11.3 ps after it, with no overflow (run 121: -60.0 ps and +5.5
ps). Detailed routing converged to 0 violations in 940 s. The ECO stage
read the extraction at -51.9 ps setup and +0.7 ps hold with 283 slew or
capacitance misses (run 120: -108.9 ps, -0.4 ps, 245), repaired to +30.2
ps on its estimate, routed every net again and read -30.0 ps setup, +0.5
ps hold and 16 misses on the final extraction, in 1,215 s.

On the extraction of the detailed route, the registers' arrivals at SS
came 14.5 ps later than on the tree stage's estimate on average (-15.5 to
+46.0 ps), the result macros' clocks 15 to 19 ps later, and the four
partition gates' outputs -10.2 to +20.0 ps (mean +0.9 ps). The registers
spread from 457.1 to 526.7 ps (1st to 99th percentile); the latest sit
along the spine's east edge, beside the east partitions, and the earliest
on the ungated registers' tree.

The whole sign-off run of run 122 (on commit 3e61b32, without
``--record``) gave SIGNOFF FAIL with 26 checks passed. Hold passed at SS,
TT and FF in both modes, so the pending row for hold failed as stale; the
record check failed because ``runs/signoff.csv`` holds run 120's figures.
Setup read -30.0 ps on 11 endpoints (TNS -64.7 ps), from
``u_core.a_pattern_select[2]`` to ``cmd_key[58]``, whose clock came 40 ps
before the launching flop's; slew 16 pins at SS (worst 415.9 ps on a
placement buffer driving 155 um of wire); clock slew 79.5 ps at TT on 5
pins, all on one gate of four registers 24 um apart that the placer had
left away from them. Gate-level simulation, RTL match, routing, LVS, IR
drop, DRC on the drawn windows, and the mutant bars passed.

The own checks on run 122 gave the figures in the following table.

====================================== ===================================
Check                                  Run 122
====================================== ===================================
Flat setup at SS                       -30.0 ps (TNS -64.7 ps)
Flat hold at FF                        -10.5 ps, out of ``u_bank3`` (``res_rdata[13]`` to ``u_core.c_rdata[397]``)
Boundary setup                         +39.5 ps into, +43.1 ps out of the partitions
Level skew at SS                       fails into ``u_bank0`` (47.6 ps) and into and out of ``u_bank3`` (76.6, 75.3 ps)
Level skew at FF                       fails into ``u_bank2`` (53.6 ps) and into and out of ``u_bank3`` (68.1, 65.5 ps)
Level checks (geometry, SLVT)          pass; SLVT 10.4%, 4.6%, 8.5%
Idle over load power                   10.5% at TT, 13.4% at SS
Scan shift                             4 and 21 chains, 2,023 and 14,791 flops
====================================== ===================================

The partition ``u_bank3``, beside the gate whose branch reads 7.6 ps
earlier on the extraction than on the estimate, is clocked 427.5 to 442.2
ps at SS, about 15 ps before the other three, while the top's port
registers beside it reach 506.6 ps. The flat hold miss out of ``u_bank3``
is the same skew seen at FF; the top timed with the partition's views read
+0.5 ps on that path.

4. Runs 123 and 124
===================

Run 123 (flow of commit 7a88fe1) took run 122's placement with three
changes from run 122's misses: every gate moves to its registers' centre,
clones span at most 20 um, and the balance keeps the gates' slew within 40
ps at SS; the ECO aims 40% below the slew limit and splits clock leaves
over 55 ps. The tree stage cloned 86 gates into 640 clones and placed 837
gates at their registers; the registers spread 447.8 to 510.0 ps (1st to
99th percentile, estimate at SS) with 2,305 hold buffers. Global route read
-14.6 ps and +12.5 ps after repair, and the extraction of the detailed
route -91.2 ps and -1.3 ps: the worst path is the core reset's buffer tree
from ``u_core_reset_sync.released`` to the synchronous resets of the
register block (11 buffers of fanout up to 16 across the spine), captured
65 ps early. The ECO upsized 40 clock drivers, repaired to +31.3 ps and
+10.1 ps on its estimate, and its full reroute left 6 routing violations
after 4,627 s, with -130.4 ps setup and -20.2 ps hold on the extraction, on
the same reset tree. Run 123 was stopped before its finish stage.

Run 124 (flow of commit 1c8c334) aimed the partition gates 14 ps after the
estimate's mean, since run 122's extraction moved the registers by +14.5
ps and the gates by +0.9 ps, and gave the ECO margins of 50 ps setup and
20 ps hold, from run 122's 60 ps setup drift and the -10.5 ps flat hold
miss that the views hid. A trial of the same tree stage that also fed the
latest leaves of the tree builder from one level higher widened the
registers' spread (443.8 to 515.7 ps against 447.8 to 510.0 ps) and was
dropped before the run. Run 124's global route read -29.0 ps and +11.2 ps,
and the extraction of its detailed route -107.3 ps and -0.9 ps, again on
the core reset's tree. The ECO's repair reached +50.8 ps and +20.0 ps on
its estimate with 9,237 cells added or changed (632 hold buffers), and the
full global route that follows stopped on congestion (GRT-0116).

Run 122 therefore stays the top's best routed database, and its whole
sign-off run on commit 1c8c334 is in ``runs/signoff_exm.txt``; the
sign-off inputs of that commit are those of the closing commit. The
closing commit takes the top's tree stage and settings back to those of
commit 3e61b32, so that the flow builds run 122; the settings of runs 123
and 124 stay in commits 7a88fe1 and 1c8c334.

5. Findings and next steps
==========================

- Gates at the leaves take the spread of the top's registers from 95 ps
  to 59 ps (1st to 99th percentile, estimate) and the extracted setup
  before the ECO from -108.9 ps (run 120) to -51.9 ps; hold closes at
  every corner in sign-off.
- The clone span of 20 um and the balance slew of 40 ps (run 123) left
  more small gates early and did not narrow the spread; the extracted
  setup of runs 123 and 124 is decided by the core reset's buffer tree,
  whose placement estimate does not hold after routing (-91 to -130 ps).
  The reset tree is the next cause to fix, at its structure: a
  synchronous reset register for each unit, next to its registers, in
  place of one register for the core; this is an RTL change after
  freeze.
- The ECO's full reroute moves setup by about 60 ps on run 122 and by
  up to 160 ps on run 123; a reroute that keeps the unchanged nets'
  wires would hold the repair's figures, and the partial reroute of
  this flow is not yet usable (run 119).
- The gate balance reports a worst miss of 1e9 ps where no size of the
  ladder kept a gate within the slew bar; the number of such gates is
  not reported.
- The partition ``u_bank3`` is clocked about 15 ps before the other
  three on the extraction, and the top's port registers beside the east
  partitions come latest: the skew across the levels stays open there.
