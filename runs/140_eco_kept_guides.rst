==================================================================
Runs 140 to 147: ECO reroute on kept guides, legalisation near fails
==================================================================

Run 140 rebuilt both levels from an empty build folder on a new build
machine (commit f222ac8) up to the top's detailed route. Runs 141 to 147
changed the top's ECO stage on that routed database, one cause at a time.
Report lines are in ``runs/excerpts_140.txt``.

1. Run 140: the rebuild
=======================

``make all NUM_CORES=6`` built the partition from an empty build folder in
about 32 minutes and the top from its views to the detailed route in 35
(placement 225 s, tree 236 s, global route 441 s, detailed route 1,031 s).
Every stage equals runs 133 and 136: placement -161.6 ps, the tree stage
-5.1 ps and +8.2 ps, the global route -83.4 ps and +5.9 ps, and the
extraction before the ECO -170.1 ps of setup, -1.6 ps of hold and 215 slew
or capacitance misses. The build was stopped at the start of the ECO,
whose first round run 136 had already given.

2. Run 141: the reroute on the kept guides
==========================================

The first round's repair ends at +30.7 ps of setup and +10.1 ps of hold on
its estimate, and the full reroute on a new global route then read +0.8
ps, -16.1 ps and 60 slew misses (run 136). Run 141 repeated the round on 6
threads with ``ECO_GUIDES=keep``: every wire is still taken up, and the
router follows the guides of the repair's incremental global route, so
that the unchanged nets keep their paths. The router started with 23,912
violations and ended with none (2,976 s for the whole round). The
extraction read -4.5 ps of setup (``u_core.last_bank[0]`` into two clock
gate enables), -9.1 ps of hold and 3 slew or capacitance misses. The
partition inputs that had stayed up to 548.8 ps slow are within their
limit. The worst hold path is run 136's: ``u_regs.seed_staged[97]`` into the
scan input of ``u_regs.seed_staged[75]``, with no cell between them and the
capture clock 64.0 ps after the launch at FF; the first result macro's
address inputs follow at -5.0 to -0.9 ps.

3. Runs 142 and 143: buffers where no cell fits
===============================================

In each first round the legalizer, with the unchanged cells held, failed on
11 of the repair's buffers (``wire11245``, ``load_slew11260`` and nine more)
and then freed every held cell within 10 um of any change: 24,996 of
28,567. A probe session stopped at that step showed all eleven in the
rows beside the result macros: the spine at mid-height is four columns of
3.6 to 3.7 um between the three macros and the partitions (x = 135.00 to
138.62, 161.14 to 164.70, 187.22 to 190.78 and 213.35 to 217.08 um), and
most of the eleven, buffers of command nets to the east partitions, sit in
the last one.

Run 142 moved every new cell that repair_design had put on a block to that
block's edge (115 cells) and ran repair_design again; it also tried a
second hold repair to 30 ps wherever setup kept 80 ps, which found 7,115
endpoints under 30 ps with scan_en free and stopped at its cap of 2%
buffers (RSZ-0060). That trial is not kept. Run 143 moved each new cell that
was off the rows or on a block's halo to the nearest free row spot (178
cells, then 55 more before the legalisation), and repair_design then found
13 slew misses left. The legalisation still failed on nine of the same
buffers, which lie on rows, and both runs were stopped in the reroute. The
step stays in ``top_eco.tcl`` as ``ECO_OFF_BLOCK_ROUNDS``, off by default,
since its effect after routing was not measured.

The legalizer's report (``-report_file_name``) names the cells that it
could not place. With ``ECO_FREE_FAILED=1`` the wrapper first frees only the
held cells within ``ECO_FREE_RADIUS_UM`` of those. A probe of the first
round stopped after the legalisation freed 2,605 cells in place of 24,996,
and the second try placed every cell.

4. Runs 144 to 147: the second round
====================================

Run 144 took run 141's database through a second round on the kept
guides with setup and hold margins of 10 ps and 20 ps of hold uncertainty
at the registers that capture partition outputs. Its repair upsized three
clock drivers, put 42 buffers on 51 slow nets and 181 hold buffers on 167
ends; the legalisation failed on four cells and freed 13,210. The router
reached no violation. The extraction read +13.2 ps of setup, +6.5 ps of
hold (``lkp_req_key[5]`` into ``u_core.u_context.request_key[5]``), and 17
slew or capacitance misses, the worst at partition inputs again:
``u_bank3/cmd_wdata[124]`` at 739.7 ps against 160 ps, on a 66 um net from
a BUFx3 at (216.6, 197.4) um in the east column down to the pin at
(218.2, 131.7) um with 70.8 fF of wire, so the route runs several times
the pins' distance. A session at TT on the same extraction read the
register clock pins at 52.5 ps at most, under the 60 ps limit. Run 144 is
the top of this record's release run (section 5).

Run 145, the same round with margins of 20 ps and 15 ps, freed 25,106
cells and was stopped in the reroute to free its threads.

Run 146 repeated the first round with ``ECO_FREE_FAILED=1``. The
legalisation freed 2,605 cells near the 11 that failed, in place of
24,996, and the router left one violation at its bound of 30 iterations.
The extraction read -15.3 ps of setup, -14.9 ps of hold and 5 slew
misses: worse than run 141, with a tenth of the cells moved, so the
legalizer's moves are not what takes the repair's margins. The repair
times every changed net on the placement's estimate, and the new nets in
the 3.7 um columns are routed well beyond it.

Run 147 took run 144's database through a third round with
``ECO_FREE_FAILED=1`` and the second round's settings. The legalisation
failed on two cells and freed 1,109; the router left one violation at its
bound. The extraction read -128.3 ps of setup, +10.1 ps of hold and 28
slew or capacitance misses. The worst path, ``u_core.c_corrected[1]`` into
``u_core.scanner_word[58]``, has a launch clock at 552.5 ps against 455.1
ps at the capture and two gates of 186 and 188 ps at its end, so the
reroute changed both the clock's wires and the path's. No third round is
in the flow.

The reroute after each repair moves the extracted figures by tens of
picoseconds either way, whatever number of cells the legalizer frees, and
the nets that move most run through the 3.6 to 3.7 um columns beside the
result macros, where the command nets to the east partitions, the port
logic and the repair's own buffers compete for the same tracks. The next
step is in the floorplan: wider columns at mid-height, or the command
nets' buffers placed ahead of them, so that the route follows the
estimate that the repair works on.

5. Run 144's release run
========================

Run 144's rounds went into the build folder of run 140 as the outputs of
the two ECO stages of commit afb16e1, whose make stamps matched them, and
``make signoff SIGNOFF_REUSE=1 RELEASE_RUN=144`` took them through the
top's finish stage, both sign-off runs, the own checks and the hand-off
views.

The release run took 1 h 36 min on those stage outputs: 3 min for the
top's finish and GDS, 12 and 52 min for the two sign-off runs (4 jobs,
beside run 147's third round on 6 threads) and 29 min for the own checks
and views. Its summary reads:

================================ ======= ==================================================
Step                             Result  Verdict
================================ ======= ==================================================
flow-bank, flow-views, flow-top  PASS    on the stage outputs above (``SIGNOFF_REUSE=1``)
signoff-exm_bank                 PASS    SIGNOFF PASS, 29 checks
signoff-exm                      FAIL    SIGNOFF FAIL, 26 passed; slack, clocks and record
                                         failed, electrical open
flat-timing                      FAIL    setup -66.9 ps at SS into ``u_bank1``; hold -4.3 ps
                                         at FF in shift mode
check-levels                     FAIL    skew missed on 15 of 16 directions
idle-power                       PASS    10.3% at TT, 13.3% at SS
abstract-error                   FAIL    25 of 43 paths over 10 ps
sim-scan, sim-reset, sim-latency PASS    on the RTL and both netlists, 21 and 4 chains
and the other simulations
views                            PASS    VIEWS CHECK PASS, views named run 144
================================ ======= ==================================================

The tree of the release run's commit held one file that was not
committed, this record's first draft, which no step reads. Commit 4bd2a5b,
which changes only ``scripts/view_ocv_check.tcl``, landed while the run
went on, and the hand-off views name it with run 144. Both sign-off
runs' check lines are in ``runs/signoff_exm.txt`` and
``runs/signoff_exm_bank.txt``, with the second run of the top's slack,
clock, electrical and record checks after them.

The partition's whole sign-off run gave SIGNOFF PASS with 29 checks. The
top's gave SIGNOFF FAIL: its slack and clock checks failed only on the
pending rows of hold and clock slew, which had nothing left to cover, and
its record check on the hold figure (+7.5 ps against -16.1 ps recorded);
electrical was open on 17 slew pins, as listed in the pending file; every
other check passed, DRC and LVS among them. With the two rows removed, a
run of the slack, clock, electrical and record checks with ``--record``
passed slack (setup +13.2 ps, hold +7.5 ps) and clocks, left electrical
open, and wrote the new slack figures into ``runs/signoff.csv``. The whole
run was not repeated.

Flat timing across both levels failed setup at SS by 66.9 ps from
``cmd_pattern[1]`` into ``u_bank1`` (``pattern_b1[1]``), behind the
partition input that the electrical check lists at 634.5 ps of slew, and
hold at FF in shift mode by 4.3 ps from the input port ``lkp_req_key[5]``
into ``u_core.u_context.request_key[5]`` (16 such ends, -16.7 ps in
all); every crossing in func mode at FF and every hold in func mode
passed. The skew at the port registers missed on 15 of 16 directions, up
to 98.0 ps from ``cmd_key[6]`` into ``u_bank1`` at SS: the top's port
registers now spread from 419.1 to 544.5 ps at SS, against 401.8 to 502.8
ps in run 136. The skew after the first round alone (run 141) was not
measured, so which round widened the spread is not known.

6. Not done
===========

- The 17 slew misses at partition inputs, the flat setup miss behind one
  of them, the flat hold miss at the input ports in shift mode and the
  skew at the port registers are open.
- Neither ``ECO_FREE_FAILED`` nor ``ECO_OFF_BLOCK_ROUNDS`` is on: the first
  gave a worse first round (run 146), and the second was not measured
  after a reroute.
- The partial reroute's violations (runs 136 to 138) were not looked at
  again.
