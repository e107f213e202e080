==========================================================================
Runs 151 to 155: first round near its failures, passes on the routed top
==========================================================================

Runs 151 to 155 went on from the databases of runs 144 and 150 (record
"Runs 148 to 150"). Run 151 took run 150's detailed route through a first
ECO round that moves new cells off the blocks and frees only the cells
near a failed legalisation. Run 152 tried to route a few nets again on
run 144's routed top in a new session. Runs 153 to 155 added passes to the
second ECO round that read the route's own extraction and repair what
still misses, with only the changed nets routed again by the router that
holds the routes. Run 155 made the top that this record's sign-off run
judges. Report lines are in ``runs/excerpts_151.txt``, each naming its
database. Every run here ran the ECO stage on 6 threads from a copy of
the stage scripts (the working copy of ``top_eco.tcl`` at the time, which
commit dc42b55 holds for runs 154 and 155), with the settings that the
make rules of that commit give each round.

1. Run 151: the first round near its failures
=============================================

On run 150's detailed route (extraction -40.7 ps setup at SS, +2.3 ps
hold at FF, 167 slew or capacitance misses), the first round ran with
``ECO_OFF_BLOCK_ROUNDS=2``, ``ECO_FREE_FAILED=1`` and a new global route
for the reroute (``ECO_GUIDES=new``). The off-block step moved 174 and
then 33 new cells to the nearest free row spot, none without one. With
28,349 unchanged cells held, the legalisation failed on 5 cells and was
repeated with the 331 held cells within 10 um of them freed, where runs
148 and 150 had freed 23,181 and 26,321 cells near every change. 478
cells were added or changed, every net was routed again (0 violations),
and the extraction read -20.1 ps, -0.7 ps and 13 misses in 1,262 s
(run 148's round: -151.3 ps, +7.0 ps and 9).

2. Run 152: a few nets routed again in a new session
====================================================

On run 144's final ECO database, a trial script took up the wires of the
14 nets behind its 17 slew misses, marked them for the incremental global
route, and called the detailed router with every other wire kept. The
router routed every net again: 537,742 violations at 20% of its first
iteration and 1,925,598 at its end. A second try took the guides off the
30,211 nets that kept their wires; the router then reported broken
connectivity on 2,909 nets and stopped on a segmentation fault. A router
started in a new session on a routed database therefore does not take up
only some nets here, as runs 130 and 136 to 138 had found with moved
cells (record "Runs 136 to 139").

3. Passes in the routing session (runs 153 to 155)
==================================================

``top_eco.tcl`` now runs up to ``ECO_ROUTED_PASSES`` passes after the
round's reroute, in the same session. A pass writes the routed database,
has a second OpenROAD process extract it (extraction in the session would
drop the router's patches, ``eco.tcl``), reads that SPEF over the
placement estimate, and stops when setup at SS, hold at FF with
``scan_en`` free and the slew and capacitance limits are met. Otherwise
it repairs, with the round's margins, what misses: ``repair_design``
with the slew margin, ``repair_timing -setup`` and ``repair_timing
-hold``. The new cells go to free row spots, the legalisation holds every
other cell and frees only those near a failure, the incremental global
route takes up the changed nets, and the detailed router, which still
holds its routes, is called again.

The first tries of runs 153 and 154 read the slews on the global route's
estimate; ``repair_design`` stopped on it (RSZ-0074, a net routed to only
one of its pins), and the rounds were lost. Both were run again with the
extraction.

Run 153 repeated run 144's second round on run 144's first-round database
(runs 141/144) with two passes. The round came out as run 144's (13,210
cells freed, 249 changed) and its first pass read run 144's figures on
the second process's extraction: +13.2 ps, +6.5 ps and 17 misses. The
pass changed 119 cells, and the router's first iteration met 3,678
violations, none after 25 iterations. The second pass read +13.9 ps,
+6.3 ps and 10 misses: ``repair_design`` had mended 7 of the 17 pins,
but left nets that the route took three to five times their pins'
distance, since it buffers on the net's Steiner tree, where they look
short (the net to ``u_bank1/cmd_pattern[1]``, 87.7 um between its pins,
still read 562.8 ps against 160 ps behind a BUFx16f). The second pass's
router stayed at 4 violations from its 8th iteration, and the run was
stopped in it.

Run 154 ran the second round on run 151's database with the slew passes
only. The reroute read -14.5 ps, +7.2 ps and no slew or capacitance miss,
so the pass had nothing to repair, and the round ended there.

Run 155 repeated run 154 with passes that repair setup and hold too. The
round reproduced -14.5 ps, +7.2 ps and no miss. The first pass found 4
setup endpoints under 0 (the worst into ``cmd_key[14]``, a top port
register clocked 70.9 ps before its launching register in the core, run
154's report) and swapped 3 cells to a faster threshold voltage; the
router met 116 violations in its first iteration and none after its
fourth. The second pass read +15.9 ps, +7.2 ps and no miss, and the round
ended: 2,000 s in all. The round's own extraction after the passes gave
the same figures.

=============================== ======================= =======================
Stage (extraction)              Run 144                 Run 155
=============================== ======================= =======================
detailed route                  -170.1 / -1.6 ps, 215   -40.7 / +2.3 ps, 167
ECO round 1                     -4.5 / -9.1 ps, 3       -20.1 / -0.7 ps, 13
ECO round 2, reroute            +13.2 / +6.5 ps, 17     -14.5 / +7.2 ps, 0
ECO round 2, after the passes   --                      +15.9 / +7.2 ps, 0
=============================== ======================= =======================

Run 144's first round was run 141; run 155's first round is run 151, and
its stages up to the detailed route are run 150's.

4. The flow (commits dc42b55 and 0c5a7a0)
=========================================

The run 150 line is the flow's default: ``VIEW_OCV=1``,
``PIN_STRIP_WIDTH=1.62``, ``CLOCK_GATE_TO_REGISTERS=1``, a target density
of 0.70, the first round with ``ECO_GUIDES=new``,
``ECO_OFF_BLOCK_ROUNDS=2`` and ``ECO_FREE_FAILED=1``, and the second with
``ECO_ROUTED_PASSES=2``. The top's finish stage (``top_finish.tcl``) takes
the pin-access strips' placement blockages off before the fill: run 155's
first finish left 384.91 um2 of rows without a cell and stopped at the
fill check.

5. Run 155: the whole stage chain again, finish and sign-off
============================================================

``make top-gds`` on commit dc42b55, in a second checkout at the same
path (a private mount), rebuilt the top from placement on run 150's
floorplan and views: placement, tree, detailed route and both ECO rounds
came out byte for byte as runs 150, 151 and 155 (MD5 of each database in
the excerpts; the global route's database differs in its bytes, not in
its log or summary). That checkout's finish stopped at the fill check,
which commit 0c5a7a0 mends; the finish, GDS and views of run 155 were
made on 0c5a7a0 from the ECO's database.

Run 155's whole sign-off run (``signoff run signoff/exm.toml``, version
1.6d, on the partition of run 144) passed 29 classes, with setup +15.9
ps at SS and hold +7.2 ps, and failed electrical only because the
pending row ``exm:electrical`` had nothing left to cover; its other 13
electrical items passed. The row is removed. The whole run repeated
without it, with ``--record``, was stopped by the end of the session, so
no passing sign-off run of the top exists yet and ``runs/signoff.csv``
holds run 144's figures.

On the same run's netlists and SPEF, ``make flat-timing`` passed func at
SS and FF and shift at SS, and missed hold at FF in shift mode by 2.8 ps
on 14 ends, from the input ports ``lkp_req_tag`` and ``ins_*`` into
their context and insert registers (run 144: -4.3 ps; setup -66.9 ps).
``make check-levels`` passed every geometry and SLVT item and 15 of the
16 skew directions; into ``u_bank0`` at SS it read 54.2 ps from
``bank_rst_n[0]`` (run 144: 15 of 16 missed, up to 98.0 ps). ``make
abstract-error`` on the views of ``VIEW_OCV=1`` found 17 of 46 boundary
paths over 10 ps, all setup at SS (errors -40.7 to +12.3 ps), and every
hold path within 10 ps (run 144: 25 of 43, hold 10.6 to 22.1 ps better
with the views). Idle power and the own simulations were started on run
155 and stopped unfinished; they stand at run 144's figures.

The picture ``runs/exm_route_155.png`` is run 155's final DEF, drawn by
``flow/scripts/layout_image.py`` (the rule of ``runs/exm_route.png`` on
that DEF); the fillers cover the spine's free rows, so the spine shows as
one colour around the result macros.
