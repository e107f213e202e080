===================================================================
Runs 148 to 150: pin-access strips, gates at their registers
===================================================================

Run 148 rebuilt the top from its partition views through both ECO rounds
on commit 90a2944, with three changes whose causes this record traces
from runs 140 and 144 (record "Runs 140 to 147: ECO reroute on kept
guides, legalisation near fails"). The partition, the top's synthesis,
floorplan and power grid are run 140's; their make stamps matched. Run 149
took run 148's first ECO round through the second round on a new global
route. Neither top was signed off: both ended with setup about 150 ps
short after their reroutes, against run 144's +13.2 ps, and run 144 stays
the closing top. Run 150 repeated run 148 from placement at a target
density of 0.70 and was judged at its first ECO round's legalisation. The
three changes stay in the flow, off by default.
Report lines are in ``runs/excerpts_148.txt``; the probes are in
``scripts/probes`` and each excerpt names its database. The picture
``runs/exm_route_148.png`` is run 148's detailed route, drawn by
``flow/scripts/layout_image.py`` from a DEF that ``write_def`` wrote of
its ``5_route.odb``; it shows the spine's cells gathered north and south
of the result macros and in the two half columns.

1. Causes
=========

Routes far beyond their pins' distance
--------------------------------------

Run 144 left 17 pins over their slew limit at SS, the worst
``u_bank3/cmd_wdata[124]`` at 739.7 ps against 160 ps. Its net spans 67 um
between its two pins and was routed with 363 um of wire (169 um on M7, 80
um on M6, 54 um on M5, 44 um on M3; ``route_detours.py`` and a wire walk
of the net), and sign-off's SPEF gives it 7.0 kohm in 79 resistors at SS.
The net to ``u_bank1/cmd_pattern[1]`` spans 88 um and had 330 um. The
guides of the first already ran that way: the ECO's incremental global
route, which routes again each net whose cells the legalisation moved,
took it north to y = 249 um, west over the middle result macro and back
down on M7.

``route_detours.py`` counts the nets whose wire is longer than twice their
pins' half perimeter plus 15 um: 59 after run 140's detailed route and 53
after run 144's second ECO round, all in the columns beside the result
macros. ``column_usage.py`` on run 140's detailed route puts 383 um2 of
cells in the east column, 454 and 443 um2 in the half columns, against
1,435 and 1,671 um2 in the spine's larger areas north and south of the
macros, and finds M3, M5 and M7 at 69%, 62% and 55% of their tracks in
the east column beside the port groups, against 0 to 44% over the result
macros (the power grid not taken off). The global route reported no
overflow, so the router went round full gcells rather than through them.

Clock gates far from their registers
------------------------------------

Run 144's first ECO round found 103 register clock pins over its 62 ps
bar at SS and moved 85 of them from 8 leaf nets onto buffers of their
own; such a buffer made ``cmd_key[6]`` the latest of the top's port
registers in run 136 and missed the skew into ``u_bank1`` and ``u_bank3``
(record "Runs 136 to 139"). ``gate_distance.py`` on run 140's tree stage
finds five gates of 16 registers each (``_35921_``, ``_35923_``,
``_35929_``, ``_35930_``, ``_35936_``, over ``u_regs.seed_staged``) 48 to
84 um south of their registers' centre, and ``leaf_slew.tcl`` on run
140's detailed route, with the ECO's extraction, lists all 16 registers
of each over 62 ps at SS (the three that it prints of each at 99 to 196
ps). The tree stage clones a gate over 24 registers or a 30 um
half perimeter and places each clone at its registers' centre, but a gate
left whole kept the place that global placement gave it beside its
enable logic.

2. Changes (commit 90a2944)
===========================

- Pin-access strips (``top_place.tcl``, ``PIN_STRIP_WIDTH = 1.62``,
  ``PIN_STRIP_MARGIN = 5.4``): a hard placement blockage over 1.62 um of
  the 3.73 um of rows beside each partition's port group, from one endcap
  in from the halo and 5.4 um beyond the group's ends (x = 215.352 to
  216.972 um east, 135.108 to 136.728 um west). It stays in the database,
  so the tree, the repairs and the ECO's legalisation keep out too. A
  first try that started at the halo covered 880 endcaps and stopped at
  the placement check (DPL-0033).
- Gates to their registers (``top_cts.tcl``, now
  ``CLOCK_GATE_TO_REGISTERS``): after the cloning, each gate whose leaf,
  with the gate, spans more than ``CLOCK_GATE_SPAN`` (30 um) moves to its
  registers' centre. Gates of the partitions and result macros and gates
  that drive a port keep their places.
- Views with OCV derates (``VIEW_OCV = 1``, record "OCV derates in the
  partition views"): the slow view's 636 setup and hold constraints moved
  by up to 25.2 and 24.0 ps, the fast view's by up to 16.7 and 13.3 ps.

3. Run 148: the stages
======================

Setup at SS and hold at FF, against run 140 (the same stages without the
three changes; run 144 continued run 140). The third figure is the count
of slew or capacitance misses.

=============================== ======================= =======================
Stage                           Run 140 (and 144)       Run 148
=============================== ======================= =======================
placement, ideal clocks         -161.6 ps               -334.5 ps
tree                            -5.1 / +8.2 ps          +3.1 / +14.8 ps
global route, before repair     -54.1 / -27.1 ps        -18.3 / -3.9 ps
global route, after repair      -83.4 / +5.9 ps         -19.0 / +8.9 ps
detailed route, extracted       -170.1 / -1.6 ps, 215   -84.6 / +2.6 ps, 175
ECO round 1, extracted          -4.5 / -9.1 ps, 3       -151.3 / +7.0 ps, 9
ECO round 2, kept guides        +13.2 / +6.5 ps, 17     stopped at 6,021 viol.
=============================== ======================= =======================

The placement reads worse with ideal clocks on the reset release into clock
gate enables (``u_core_reset_sync.released`` through twelve buffers),
which the tree stage times with its early clock; from the tree on, every
stage up to the detailed route reads better. Stage times: placement 203 s,
tree 205 s, global route 300 s, detailed route 813 s (8, 12, 12 and 12
threads), each ECO round on 6.

Detailed route: no net is longer than twice its span plus 15 um (59 in
run 140); the east column holds 299 um2 of cells (383) and its vertical
layers north of the port groups carry 24%, 26% and 11% of their tracks
(52%, 44%, 46%); beside the port groups 67%, 58% and 55% (69%, 62%, 55%).
The cells went to the half columns: 471 and 494 um2 (454 and 443).

Tree: no gate of the top's registers stands more than 21.3 um from its
registers' centre (84 um in run 140); 12 gates moved, 453.5 um in all. The
first ECO round found 67 register clock pins over 62 ps (103) and split
one leaf of 3 pins (8 leaves, 85 pins).

ECO round 1: the repair upsized 6 clock drivers, put 358 buffers on 232
slow nets and ended at +30.0 ps and +10.0 ps on its estimate. The
legalisation failed with the unchanged cells held (35 repair buffers, most
named ``wire*``) and freed 23,181 cells; the router reached no violation
(3,488 s for the round). The extraction read
-151.3 ps from ``u_core.c_expired[1]`` into ``u_core.scanner_word[121]``,
-148.8 ps from ``u_core.c_hit[7]`` into the enable of ``_35848__clone_4``,
and -148.2 ps into ``u_core.scanner_word[42]`` with 874 ps of data through
placement fanout buffers of 16 loads at 142 ps of slew, its clocks 20.5 ps
apart after reconvergence.

ECO round 2 on the kept guides: the repair ended at +10.2 ps and +10.1 ps,
the legalisation failed on 12 cells and freed 18,061, and the router still
had 6,021 violations after nine iterations, about 55 minutes in,
on one thread most of the time. It was stopped; its violation report was not written.

4. Run 149: round 2 on a new global route
=========================================

Run 149 repeated run 148's second round on a new global route
(``ECO_GUIDES=new``, 6 threads): the same repair and legalisation, then
18,367 violations in the router's first iteration and none at its end
(1,863 s for the round). The extraction read -149.2 ps of setup, +5.4 ps
of hold and 21 slew or capacitance misses; ``route_detours.py`` finds 4
detoured nets (53 after run 144's second round), all four of them
command nets in the east column.

The worst path, ``u_core.c_hit[10]`` into the enable of
``_35848__clone_4`` (955 ps of data through 14 cells), is the first
round's. ``cell_locations.py`` places its cells in the west half column
over 110 um of height already after the tree (a buffer at y = 250.0 um,
the gate at 187.1 um, the three cells before it at 140 to 146 um), and the
legalisation of run 149 moved ``_33300_`` from x = 161.2 to 136.8 um,
across the west result macro, and ``_33302_`` from y = 222.8 to 246.5 um
(run 148's first round had them at x = 161.2 and y = 222.8 um).
The repair had timed both where they stood.

5. Run 150: density 0.70
========================

Run 150 took run 148's views and floorplan through placement at
``PLACE_DENSITY=0.70`` (0.80 in runs 140 and 148), with the strips and
the gate move on, up to its first ECO round's reroute, where it was
stopped to land this record. The placement filled the half columns with
393 and 373 um2 of cells (424 and 444 in run 148's placement) and the
outer columns with 242 and 206 um2 (264 and 178).

=============================== ======================= =======================
Stage                           Run 148                 Run 150
=============================== ======================= =======================
placement, ideal clocks         -334.5 ps               -42.3 ps
tree                            +3.1 / +14.8 ps         +9.4 / +15.0 ps
global route, before repair     -18.3 / -3.9 ps         -24.5 / -2.6 ps
global route, after repair      -19.0 / +8.9 ps         +4.1 / +13.8 ps
detailed route, extracted       -84.6 / +2.6 ps, 175    -40.7 / +2.3 ps, 167
ECO round 1, legalisation       35 failed, 23,181 freed 8 failed, 26,321 freed
=============================== ======================= =======================

Eight clock gates moved to their registers (336.7 um in all). The first
round found 112 register clock pins over 62 ps at SS (67 in run 148) and
split 3 leaves of 17 pins. Its repair ended at +29.7 ps and +10.1 ps on
its estimate with 303 buffers on 204 slow nets. The legalisation still
failed, on 8 of the repair's long-wire buffers (``wire11244`` and seven
more), and the wrapper then freed every held cell within 10 um of any
of the 492 changed cells: 26,321. The lower density leaves fewer cells
that the legalizer cannot place, but one such cell is enough to free
nearly every cell of the spine.

6. Findings
===========

- The strips do what they were for: the detailed route of run 148 has no
  detoured net, and the nets that reach the port groups from the north
  run beside the macros with half the track use.
- The cells that the strips keep out go to the half columns, which were
  already the fullest rows of the spine, and the ECO's legalisation,
  failing there with the unchanged cells held, moves cells of the
  longest paths by up to 24 um after the repair has timed them. Both of
  run 148's rounds read about 150 ps of setup short after their reroutes,
  with the repair's estimate at +30 and +10 ps. The strips move the
  crowding rather than remove it.
- The gate move removes the far leaves, and with them the ECO's leaf
  splits; its effect on the top's skew was not measured, since no top of
  this record reached sign-off.
- Each change stays in the flow, off by default (``PIN_STRIP_WIDTH = 0``,
  ``CLOCK_GATE_TO_REGISTERS = 0``, ``VIEW_OCV = 0``), so that the flow
  builds run 144's top.

7. Not done
===========

- No sign-off run, flat timing, level check or abstract-error check of
  runs 148 to 150; the pending rows keep run 144's figures. Run 150's
  first round was stopped before its reroute ended.
- The next step is the ECO's legalisation: run 150 shows that a lower
  density makes the failures few (8) but not none, and each failure
  frees the cells within 10 um of every change. Placing the repair's
  long-wire buffers on free row sites before the legalisation
  (``ECO_OFF_BLOCK_ROUNDS``, not measured after a reroute) or freeing
  only the cells near the failures (``ECO_FREE_FAILED``, run 146) on run
  150's database, judged by the cells moved and the extraction after the
  reroute, comes first.
- Why the router on the kept guides stalled in run 148's second round was
  not traced.
