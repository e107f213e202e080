==============================
Villena-EXM integration notes
==============================

.. sectnum::

Villena-EXM is delivered as one hardened top ``exm`` of 352.08 x 330.48 um,
which holds four copies of the hardened partition ``exm_bank`` (131.76 x
157.68 um). The chip carries two matchers, one per packet pipeline, chained on
one register ring. This note states what the chip integration needs at the
block's boundary. Ports and registers are specified in the interface
reference.

Placement at chip level
=======================

The session pipeline must abut the north edge, which carries the lookup
request and response ports on M5. Insert, ring, age tick, clocks, resets and
scan enter on the south edge, also on M5. The block routes signals on M1 to
M7 and leaves M8 and M9 to power.

Clocks and resets
=================

The clock and reset ports are listed in the following table.

=============== ============================== ==================================
Port            Requirement                    Note
=============== ============================== ==================================
``clk``         941 ps, 10 ns in scan shift    enters the spine on the south edge
``ring_clk``    5 ns, asynchronous to ``clk``  the ring node's own clock
``rst_n``       low for at least 5 ``clk``     asynchronous at the pin, taken
                cycles                         through a two-stage synchronizer
                                               and one more register
``ring_rst_n``  low for at least 4             asynchronous at the pin, taken
                ``ring_clk`` cycles            through a two-stage synchronizer
``scan_en``     0 in mode ``func``             opens every clock gate when 1
=============== ============================== ==================================

The port budgets of the specification hold against the mean clock arrival at
the block's registers: 376 ps on the lookup ports, 470 ps on insert and age
tick, and 2.5 ns on the ring at ``ring_clk``. The scan ports are given 300 ps
in mode ``func`` and 4 ns in mode ``shift``. Every input is assumed driven by
a BUFx4 and every output to carry 4 fF.

Register ring
=============

The two matchers of the chip sit on one daisy chain, and a frame addresses a
node by its hop count, so no identity strap is needed. A node forwards every
word 10 ``ring_clk`` cycles later. Frame headers must enter a node at least
16 ``ring_clk`` cycles apart.

Power
=====

The top's grid runs up to M9, and M8 and M9 carry only power. The partitions
expose their M6 straps as power pins, which the top joins from M7. Static IR
drop is shared as 0.4% in the partition and 1.6% at the top, against 2% per
rail in all. For the drop analysis each 256x128 macro is taken at 5 mW and
each 2048x39 macro at 4 mW.

The block is fed from the bump array in the following plan. Bumps of 16 um
stand on a 25 um checkerboard centred on the die, alternating between VDD
and VSS, so each rail has a bump every 50 um in both directions: 83 VDD and
82 VSS bumps on the first die, and 85 VDD and 84 VSS on the dies of
354.24 x 330.48 um and 352.08 x 330.48 um. Each bump feeds its own net's M9
straps over its whole footprint: on each strap of its net that passes under
it, ten points one strap width (1.6 um) apart cover the strap's 16 um under
the bump. The flow writes the list of feed points with the top's power grid
(``build/flow/exm/reports/bump_feeds.txt``), and ``make bump-sources`` turns
it into ``signoff/exm_bumps.toml``, from which the sign-off drop analysis of
the top takes its sources. Run 113 took one point per strap at the bump's
centre line, so that each bump's current left through a single strap
width.

The drop analysis draws a hardened block's current at the centre of each
rectangle of its supply pins. With each M6 strap of the partition given as
one rectangle, the partition's 60 mW was drawn at 29 points on its vertical
centre line: in run 113's sign-off files (``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv``) the worst drop, 3.25%, stood at the four partitions'
pin nodes, the top's own cells read at most 1.1%, and the current ran along
each M6 strap to its middle. The partition's abstract therefore gives each
M6 supply strap as abutting pieces of 5.4 um, two of the partition's M5
pitches, where its own grid takes the current down. The pieces cover the
same metal as the straps, and the top's grid makes the same V6 vias on
them, all of full size (1,904 on VDD, as before).

Hand-off views
==============

The hand-off views of both levels are written by ``make views`` from each
level's final database and its sign-off extraction, into
``build/views/exm_bank`` and ``build/views/exm``. The make variables
``VIEW_RUN_BANK`` and ``VIEW_RUN_TOP`` name the run of each level (both
take ``VIEW_RUN``, which is ``unrecorded`` unless given), and
``VIEW_COMMIT`` names the commit (the checkout's short hash unless given).
The sign-off extraction is read from ``SIGNOFF_OUT_BANK`` and
``SIGNOFF_OUT_TOP`` (``build/signoff/exm_bank`` and ``build/signoff/exm``).
The views of this hand-off are those that ``make views VIEW_RUN=162`` writes
on this checkout from the databases and sign-off runs of run 162, the top
with the core reset's ready stage and the trimmed partition clock
branches, so each names run 162 and the
checkout's commit. The files of each level are listed in the following
table.

=============================== =============================== ==========================================
Partition ``exm_bank``          Top ``exm``                     Contents
=============================== =============================== ==========================================
``exm_bank.gds``                ``exm.gds``                     layout, the level's final GDS
``exm_bank.lef``                ``exm.lef``                     abstract, pins on their layers and
                                                                obstructions by layer
``exm_bank_SS.lib``,            ``exm_SS.lib``, ``exm_TT.lib``, timing model at SS, TT and FF in mode
``exm_bank_TT.lib``,            ``exm_FF.lib``                  ``func``
``exm_bank_FF.lib``
``exm_bank_SS.latency`` (and    ``exm_SS.latency`` (and TT,     mean clock latency of the level's own
TT, FF)                         FF)                             registers, in ps
``exm_bank.v``                  ``exm.v``                       final netlist, with taps and fillers
``exm_bank_SS.spef`` (and TT,   ``exm_SS.spef`` (and TT, FF)    parasitics of the sign-off extraction
FF)
``exm_bank.func.sdc``,          ``exm.func.sdc``,               constraints of each mode, every value
``exm_bank.shift.sdc``          ``exm.shift.sdc``               resolved
``MANIFEST``                    ``MANIFEST``                    run, commit, and the sha256 of every view
                                                                and of every source
=============================== =============================== ==========================================

Every text view begins with three comment lines that give its name and
contents, ``run NNN, commit HASH`` and its source. A GDS stream has no room
for a comment, so the MANIFEST alone names the run of the GDS.

The GDS is the level's ``6_final.gds``. It holds the standard cells, the tap
cells and the filler cells that the finish stage placed (``FILLER`` and
``FILLERxp5`` in the L, R and SL flavours), and no metal fill. The finish
stage places filler cells only, the flow's ASAP7 platform gives no fill rules
to its density fill stage, and the ASAP7 kit installed with the tools has no
fill deck or density rules either. The way and result macros are streamed as empty cells, and
the top's GDS holds the partition's layout under each of the four copies.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers`` in
the SS session. The partition's signal pins are on M4 and its M6 supply
straps are given in pieces of 5.4 um, as in the abstract that the top is
built from (section Power). The top's signal pins are on M5, and its supply pins
carry the whole grid, which makes its abstract about 3.6 MB.

Each Liberty view is written in an OpenROAD session of its own with one
corner loaded, the level's SDC of mode ``func`` without a driving cell on the
clock ports, no source latency and the sign-off SPEF of that corner, so that
every arc starts at the level's clock pin. The clock-to-output tables have
no clock slew index, so the partition's clock port is driven at the slew
that the top's bank clock gates deliver on run 156, which is 42 ps at SS,
30 ps at TT and 24 ps at FF. The top's clock ports see an ideal edge,
because the chip's clock tree drives them. The top's sessions read the
partition's hand-off Liberty of the same corner as the timing of the four
copies, and the single view of the result macros. The partition's abstract
is the same, below its header, as the one under
``build/flow/exm/bank_views`` that the top was built and signed off with,
which ``make top-views`` writes for the top's flow. That flow's Liberty
views take an ideal clock edge, and their clock-to-output arcs read about
12 ps short at SS (record "Run 159: clock slew in the partition views").
What the timing views leave out is stated in the section on partition
abstracts and budgets.

Sign-off extracts each level once and writes that extraction for SS, TT and
FF, so the three SPEF files of a level are the same below their header and
the corners differ only in their Liberty.

Each mode's SDC is read on the final database with the SS extraction and the
clock tree taken as built, and written out again by ``write_sdc``. The port
delays then count from one named register clock pin (the register nearest
the mean clock arrival), and the file reads no other file. The written SDC
is then read in a fresh OpenSTA session with the hand-off netlist, the
level's SS parasitics and the Liberty of SS and FF alone. It must raise no
warning, and its worst setup and hold slacks must be those of the source SDC
on the database within 0.05 ps. The written SDC keeps every exception but
not the comments that give their reasons, which stand in the source
constraints. The read-back of the views of run 129 gave the slacks in the
following table, with no warning in any of the four.

=============== ======= ============== ============= ===============================================
Level           Mode    Setup (ps)     Hold (ps)     Reference pin of the port delays
=============== ======= ============== ============= ===============================================
``exm_bank``    func    +9.08          +1.75         ``g_way[3].u_way.word_b4[45]$_DFFE_PP_/CLK``
``exm_bank``    shift   +5,637.58      +10.74        ``wdata_b1[50]$_DFF_P_/CLK``
``exm``         func    -46.88         +1.74         ``u_core.u_context.context_enable[9][1]$_DFFE_PP_/CLK``
``exm``         shift   +5,517.30      +5.03         ``u_regs.seed_select[9]$_SDFF_PN0_/CLK``
=============== ======= ============== ============= ===============================================

``make views`` ends with ``make views-check``, which fails on a view that is
missing or empty, on a text view without its run and commit in its first
three lines, on a GDS without a stream header, and on a file whose sha256
differs from the MANIFEST. ``make views-bad`` damages a copy of the
partition's views under ``build/views-bad`` in five ways and requires the
check to name each. ``make views`` starts no flow stage. It reads the
databases and the sign-off output where they were left and fails when one
is missing, so on a clean checkout it follows ``make top-gds`` and both
sign-off runs.

Partition abstracts and budgets
===============================

The top is built and signed off with each copy of the partition as its
abstract and its timing views, and the partition is signed off against its
port budgets. Both levels therefore meet only as far as the budgets and the
views agree with the flat design, which ``make abstract-error`` measures.

Port budgets
------------

The partition's port budgets are input and output delays counted outside
its pins from the mean clock arrival of its registers. They are listed in
the following table for both modes.

======================== ========== ============ ============ ============
Ports                    Direction  ``func`` max ``func`` min ``shift``
======================== ========== ============ ============ ============
``cmd_*``, ``rst_n``     in         540 ps       0            4,000 ps
``cfg_seed``             in         600 ps       0            4,000 ps
``scan_in``              in         600 ps       0            4,000 ps
``res_*``                out        480 ps       0            4,000 ps
``scan_out``             out        530 ps       0            4,000 ps
======================== ========== ============ ============ ============

Every crossing in mode ``func`` runs from a register of the top to a port
register of the partition or back, so the 913 ps that the period leaves
after the setup uncertainty is shared between the levels. Each side takes
its own estimated path at SS, and the spare is halved, so that the budget
outside the pins is the spine path plus half the spare, rounded to 10 ps.
The path estimates are those of the specification's section on the
floorplan and clocking, and the shares are listed in the following table.

====================== ============= ============= ========== ============
Ports                  Spine path    Bank path     Spare      Budget
====================== ============= ============= ========== ============
``cmd_*``, ``rst_n``   260 ps        90 ps         563 ps     540 ps
``cfg_seed``           385 ps        90 ps         438 ps     600 ps
``res_*``              165 ps        120 ps        628 ps     480 ps
====================== ============= ============= ========== ============

The scan ports run about 190 um from the spine's south edge, where the top
gives them 300 ps outside its own ports, so their spine path is 530 ps. The
scan budgets cover that path and leave the partition 313 ps inside
``scan_in`` and 383 ps inside ``scan_out``, against its own scan path of up
to 200 ps. In mode ``shift`` the clock period is 10 ns, and every port gets
4,000 ps (40% of the period) outside. The minimum delays are 0 in both
modes, so a hold check at a port covers the clock skew between the levels
and the hold uncertainty of 8 ps.

Clock latency of the views
--------------------------

The top's tree leads each partition's clock pin by the mean latency of the
partition's registers, which the views state at each corner. The latencies
of run 013's views are listed in the following table, with the earliest
and latest register clock arrival that the Liberty views carry as their
clock tree path (rising edge).

======== ================ =================== ===================
Corner   Mean latency     Earliest arrival    Latest arrival
======== ================ =================== ===================
SS       242.6 ps         201.4 ps            250.2 ps
TT       182.3 ps         150.2 ps            189.5 ps
FF       147.6 ps         120.8 ps            157.8 ps
======== ================ =================== ===================

Error of the abstract
---------------------

``make abstract-error`` times the top in mode ``func`` twice on its
sign-off extraction: once with each copy of the partition as its Liberty
view (``exm_bank_slow.lib`` at SS, ``exm_bank_fast.lib`` at FF), and once
flat with both netlists and both extractions. Each side ranks its own worst
10 paths into the partitions and out of them, setup at SS and hold at FF,
and each path that either side ranked is then timed on both. A path is
named by its partition pin and its register or port at the top. The check
fails on every path whose slacks differ by more than 10 ps
(``ABSTRACT_BOUND_PS``), and ``make abstract-error-bad`` shows it failing
with a bound of 0 ps and without the partition's Liberty. The table of
every path is written to ``build/checks/abstract/abstract_error.txt``. The
error is the slack with the views less the flat slack. On run 162, the
top of this hand-off, 13 of 44 paths exceed the bound. Ten are setup at SS
into the partitions (``cmd_key`` and ``scan_in``, -36.0 to -17.2 ps) and
two hold at FF into ``scan_in`` (-15.7 and -11.1 ps), all pessimistic.
One is optimistic, setup at SS out of ``u_bank3`` (``res_rdata[110]`` to
``c_expired[3]``, +10.3 ps). The trim stage gave that partition's clock
pin 47.9 ps of slew at SS, and the top flow's views, which this check
reads, take an ideal edge there. Run 156, the top of release 1.1, built on views with the
partition's OCV derates (``VIEW_OCV=1``), gave the groups in the
following table.

============ ======= ======== ============================================ ========== ========== ==============
Check        Side    Paths    Worst path, flat                             Views      Flat       Error range
============ ======= ======== ============================================ ========== ========== ==============
setup, SS    into    12       ``cmd_key[97]`` to ``u_bank3/cmd_key[97]``   +164.1 ps  +187.5 ps  -40.7 to -16.9
setup, SS    out of  10       ``u_bank2/res_rdata[110]`` to                +27.8 ps   +19.2 ps   +7.3 to +12.5
                              ``u_core.c_expired[2]``
hold, FF     into    13       ``bank_rst_n[3]`` to ``u_bank3/rst_n``       +58.6 ps   +57.8 ps   -7.6 to +3.2
hold, FF     out of  10       ``u_bank1/res_rdata[61]`` to                 +20.5 ps   +21.4 ps   -1.3 to -0.7
                              ``u_core.c_rdata[189]``
============ ======= ======== ============================================ ========== ========== ==============

Of the 45 paths, 17 exceed the bound, all setup. The views are
pessimistic into the partitions because their setup constraints are
scalars characterised with every input at the 160 ps slew limit. On
``u_bank3/cmd_key[2]``, driven at 45.3 ps, the slow view takes 35.2 ps of
setup, the same view written with every input at 45 ps takes 9.6 ps, and
the flat path from the pin to its register times as 2.3 ps. Out of the
partitions the views read up to 12.5 ps better than flat. The top's flow
writes its views with an ideal clock edge at the partition's clock port,
where the top delivers 42 ps at SS, and the partition's clock buffers are
then about 11.5 ps faster on every clock-to-output arc. On the ``scan_out``
paths a further 3.7 ps comes from the check, because the port delays count
from the register at the mean clock arrival, which the views session
takes among the top's registers and flat timing among both levels'.

Run 159 wrote the views again with the top's clock slew at each corner, as
the hand-off views are written, and timed run 156 with them. Its groups
are given in the following table.

============ ======= ======== ============================================ ========== ========== ==============
Check        Side    Paths    Worst path, flat                             Views      Flat       Error range
============ ======= ======== ============================================ ========== ========== ==============
setup, SS    into    12       ``cmd_key[97]`` to ``u_bank3/cmd_key[97]``   +175.1 ps  +187.5 ps  -29.7 to -5.9
setup, SS    out of  10       ``u_bank2/res_rdata[110]`` to                +15.7 ps   +19.2 ps   -4.8 to +0.4
                              ``u_core.c_expired[2]``
hold, FF     into    13       ``bank_rst_n[3]`` to ``u_bank3/rst_n``       +53.6 ps   +57.8 ps   -12.5 to -1.8
hold, FF     out of  10       ``u_bank1/res_rdata[61]`` to                 +25.1 ps   +21.4 ps   +3.2 to +3.8
                              ``u_core.c_rdata[189]``
============ ======= ======== ============================================ ========== ========== ==============

Of the 45 paths, 13 exceed the bound, and every one of them reads the
views more pessimistic than flat. Hold out of the partitions reads up to
3.8 ps optimistic, within the bound, and its cause is not traced.

The release run (run 129), built on views without the derates, gave the
groups in the following table.

============ ======= ======== ============================================ ========== ========== ==============
Check        Side    Paths    Worst path, flat                             Views      Flat       Error range
============ ======= ======== ============================================ ========== ========== ==============
setup, SS    into    11       ``cmd_key[93]`` to ``u_bank3/cmd_key[93]``   -46.9 ps   -82.2 ps   +14.4 to +100.6
setup, SS    out of  10       ``u_bank2/res_rdata[110]`` to                +2.7 ps    +6.3 ps    -11.4 to -2.0
                              ``u_core.c_expired[2]``
hold, FF     into    13       ``cfg_seed[64]`` to ``u_bank1/cfg_seed[0]``  +59.4 ps   +47.9 ps   -7.2 to +12.4
hold, FF     out of  10       ``u_bank3/res_rdata[21]`` to                 +3.4 ps    -8.5 ps    +11.5 to +12.6
                              ``u_core.c_rdata[405]``
============ ======= ======== ============================================ ========== ========== ==============

Of the 44 paths, 34 exceed the bound, and the setup paths into the
partitions and the hold paths out of them all read better with the views
than flat, so the top's own sign-off, which times the views, does not see
those misses. The causes were traced on run 122, whose paths show the same
errors out of the partitions, as follows.

On ``u_bank3/res_rdata[13]`` the two timings differ only in the launch
inside the partition. The capture clock (356.1 ps at the register), the
clock reconvergence pessimism (-5.8 ps, from the same common point), the
uncertainty, the hold time (6.3 ps) and the slews at the capturing register
are the same on both sides, and the clock reaches the partition's clock
pin at 126.8 ps with the views and its first buffer at 127.9 ps flat. The
launch from there to the top's hold buffer at the port takes 221.2 ps with
the views against 208.1 ps flat, as the following table shows.

====================================== ============= ============= ==========
Figure at FF, mode ``func``            Views         Flat          Change
====================================== ============= ============= ==========
Clock at the partition's clock pin     126.8 ps      127.9 ps      -1.1 ps
Launch from clock pin to the port      221.2 ps      208.1 ps      +13.1 ps
Data arrival at the capturing register 365.8 ps      354.0 ps      +11.8 ps
Data required                          364.5 ps      364.5 ps      0.0 ps
Slack                                  +1.3 ps       -10.5 ps      +11.8 ps
====================================== ============= ============= ==========

The cause is the view's single delay table for each clock-to-output arc,
which serves the early path and the late path alike. At FF the table gives
about 232 ps at the top's load of 3.7 fF, and with the top's early derate of
0.95 the arc reads 220.2 ps. Timed alone at FF with the views' settings and
a load of 5 fF, the partition reaches the port in about 209 ps on its early
path and 239 ps on its late path, against 233.7 ps in the table at that
load. The arc therefore stands near the late path, and the 30 ps between the
partition's own early and late paths, which its 5% derates give, is lost to
a hold check at the top. Both sides apply the early derate of 0.95 and the
same clock reconvergence pessimism, the slews differ by less than 1 ps, and
the clock at the partition's pin by 1.1 ps, so the launch arc carries the
error.

The hold paths into the partitions lose in the same direction. On
``u_bank1/cfg_seed[56]`` the view asks for the data 81.7 ps after the clock
at the partition's pin (166.4 ps). Flat, the capturing register is clocked
at 322.6 ps on the late path, the data needs 67.7 ps from the pin and the
hold time is 5.1 ps, which asks for the data at the pin 93.6 ps after the
view's clock pin time. The view's constraint is 11.9 ps short, and its
parts inside the partition were not broken down further.

The setup errors into the partitions come from the slew at their pins. The
views give each input a setup constraint of one value, measured with the
budgets' BUFx4 driver. In run 122 the top drove 316 partition pins at SS
with a slew over the kit's 320 ps limit, up to 836.3 ps on
``u_bank3/cmd_wdata[61]``, and from run 126 on the views limit every input
to 320 ps, which leaves errors of up to 100.6 ps at slews within the limit.
On ``u_bank3/cmd_key[2]`` in run 122 the top's BUFx5 drove 58.4 fF and
reached the pin with a slew of 504.5 ps. The partition's first buffer then
took 118.7 ps flat, while the view's constraint counts it at the slew of
the BUFx4 driver.
