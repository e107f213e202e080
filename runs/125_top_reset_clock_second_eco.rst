======================================================================
Runs 125 to 128: partition input slew, early reset clock, ECO rounds
======================================================================

Run 125 tried a second ECO round on run 122's routed database. Run 126
rebuilt both levels from an empty build folder on commit 11ecfd6, whose
partition views carry a slew limit on every input, and was stopped at
global route. Run 127 took run 126's placement through the clock tree and
routing with the flow of commit c01aca7, which clocks the core reset's
synchronizer early, and through both ECO rounds. Run 128 repeated the ECO
on run 127's routed database with the unchanged cells held in place
(commit ac0cd9f), and was taken through the finish, GDS and the whole
sign-off run (commit 5586727). Every stage of the top after placement ran
on 12 threads, placement on 8, the partition on 6. The partition of run
126 is run 013's, byte for byte. Report lines are in
``runs/excerpts_128.txt``.

1. Run 125: a second ECO round on run 122
=========================================

Run 122's ECO repaired setup to +30.2 ps on its estimate, and the full
reroute that followed left -30.0 ps. A second round (stage ``5_4_eco``,
commit efe14f6) reads the extraction again, repairs with smaller margins
(10 ps setup, 5 ps hold) and gives the registers that capture partition
outputs 20 ps of hold uncertainty while it repairs hold, since flat timing
read those paths 11 ps worse than the views. It was run on run 122's final
database with the fillers taken out, on 8 threads.

The repair itself was small: 49 buffers and 45 resized cells for 178 slew
misses at the 20% margin, 6 buffers for 37 setup endpoints (+12.3 ps on
the estimate), 134 hold buffers for 111 endpoints. The reroute decided the
round, as the following table shows.

=================================== ==================================================
Reroute                             Outcome
=================================== ==================================================
Changed nets only                   the router stopped on ``checkConnectivity break,
(``ECO_REROUTE=changed``)           net lkp_req_key[25]`` and crashed (signal 11)
Every net, on the incremental       33,305, 16,390, 13,796, 8,078, 6,993, 6,462 and
route's guides                      5,902 violations in seven iterations, stopped
Every net, on a new global route    run 122's first round: 18,828, 5,006, 3,916, 250,
(first round, for comparison)       51, 16, 10, 10, 0
=================================== ==================================================

The legalizer could not place one repair buffer with the unchanged cells
held (``wire9138``), so every cell was freed and 35,235 cells could move,
which may have left the partial reroute with wires that no longer met
their pins. The second round was set to route on a new global route, as
the first does (commit c01aca7).

2. Run 126: slew at the partition inputs
========================================

The abstract error check (``make abstract-error``) found that the top drove
316 partition inputs over the kit's 320 ps slew limit at SS in run 122, up
to 836.3 ps on ``u_bank3/cmd_wdata[61]``. The timing model that
``write_timing_model`` writes has no ``max_transition`` on its inputs, so
neither the top's repair nor its sign-off judged these pins. Commit 11ecfd6
adds the limit of 320 ps to every input of the partition's views but the
supplies. The placement's third electrical repair then buffered 318 nets
with 1,263 buffers, against 307 nets and 1,200 buffers in run 122.

Run 126 rebuilt the partition from an empty build folder first. Its final
database, netlist and every stage before it are the same byte for byte as
run 013's, so run 013's sign-off stands for it. The top's placement read
-45.0 ps at SS (run 122: -48.9 ps). Its global route read -34.0 ps after
repair and -75.0 ps before, on the core reset's path from
``u_core_reset_sync.released`` to the enable of ``u_bank_gate1``: the gate's
clock arrives at 179.4 ps and the synchronizer's at 460.9 ps, and the last
net of that path (44 fF, 347 ps of slew) runs from the spine to the
partition's gate. Runs 123 and 124 had failed on the same reset tree.

3. Run 127: the core reset's synchronizer clocked early
=======================================================

The tree stage (commit c01aca7) takes the clock of the synchronizer's two
registers from the clock net within 40 um whose arrival leads the
registers' mean by 140 ps, through a buffer of their own. Taken from the
partition gates' branch instead, 294 ps earlier, the reset's short paths
missed hold by up to 141 ps. On run 126's tree the stage chose
``clknet_2_0_0_clk`` at 308.1 ps against a target of 314.8 ps, and the
worst path through ``released`` went from +7.5 to +134.4 ps on the
estimate. The figures of each stage are listed in the following table.

=============================== ===================== ===================== =====================
Figure (setup, hold at SS, FF)  Run 122               Run 127               Run 128
=============================== ===================== ===================== =====================
Placement, estimate             -48.9 ps              -45.0 ps              as run 127
Tree stage, after repair        +2.4, +14.7 ps        +4.2, -25.9 ps        as run 127
Global route, after repair      +5.0, +11.3 ps        -34.0, +8.3 ps        as run 127
Detailed route                  0 violations, 940 s   0 violations, 1,015 s as run 127
ECO, extracted before repair    -51.9, +0.7 ps, 283   -64.6, -0.7 ps, 199   as run 127
ECO repair, estimate            +30.2 ps              +30.8 ps              +30.8 ps
Cells moved by legalisation     3,953 um, 11.8 at most 10,001 um, 21.1      1,402 um, 13.8
ECO, extracted after reroute    -30.0, +0.5 ps, 16    -63.6, -36.5 ps, 48   -46.9, +2.9 ps, 53
Second round                    not run               stopped in reroute    GRT-0703, not used
=============================== ===================== ===================== =====================

The counts after the ECO figures are slew and capacitance misses on the
flow's extraction. The tree stage's hold miss of run 127 sits on two scan
inputs (``scan_in[16]`` and ``scan_in[17]``), whose capture registers are
clocked 53 ps after the port delay's reference, and the repair stopped
there (RSZ-0064); the global route's repair met them.

4. The ECO's reroute
====================

Run 127's first ECO round repaired to +30.8 ps and read -63.6 ps and
-36.5 ps of hold after its reroute. The legalizer had moved cells by
10,001 um in all, since the round held no cell in place, and run 122's
ECO had moved them by 3,953 um. Commit ac0cd9f holds every cell that the
repair left unchanged while it legalizes. Fourteen repair buffers then
found no site (``wire9908`` and others over a blockage), so the cells
within 10 um of a changed cell were freed and the legalizer moved cells by
1,402 um. Run 128's round read -46.9 ps and +2.9 ps after the reroute,
which still lost 77.7 ps of setup from the repair's estimate. The worst
path now runs from ``cmd_key[93]`` to ``u_bank3/cmd_key[93]``, whose last
buffer drives the long net to the partition pin (323 ps of delay at SS).
Its second round stopped in the repair's incremental global route with
GRT-0703 (no routing segment at a pin position), so the finish takes the
first round's database (commit 5586727, ``TOP_ECO_ROUNDS``).

On run 127's routed top a leaf buffer of the register tree,
``clkbuf_leaf_110_clk``, takes 120 ps at FF, 40 ps more than its neighbours
on the same parent net, which sits 45 to 90 um south of its nine leaf
buffers on the spine's east side. Two registers on one scan chain then
differ by 120 ps at FF (``cfg_seed[196]`` and ``cfg_seed[244]``). The
reroute changes such long clock nets with the rest, which is the likeliest
cause of the drift that remains and was not measured.

5. Sign-off and own checks of run 128
=====================================

The whole sign-off run on commit 0bc2c74 (``runs/signoff_exm.txt``) leaves
two checks open. Setup misses by 46.9 ps at SS on 3 of 15,490 endpoints,
all from ``cmd_key[93]`` into ``u_bank2`` and ``u_bank3``, and 53 pins
exceed the slew limit of 320 ps at SS, the worst at ``place4024/A``
(828.6 ps) on ``cmd_wdata[38]``, whose INVx3 at the command register drives
about 83 um of wire down the spine's east side to the buffers before
``u_bank3``. Clock slew at TT now passes, as do hold at every corner, the
RTL match, gate-level simulation, routing, LVS, DRC on 245 of 1,224
windows, static IR drop (VDD 0.57%, VSS 1.17%) and the mutant bars (27 of
30, 19 of 20). A first sign-off run of the same database failed two
checks that the database did not cause: the pending row for clock slew,
which nothing failed any more, and the levels check, because the
partition's GDS of run 126 differs from run 013's in its date, so no run
of its own had judged it. The partition's whole sign-off run was repeated
on run 126's GDS for that reason, and passes.

The own checks on run 128 are listed in the following table, against run
122.

================================ ========================== ==========================
Check                            Run 122                    Run 128
================================ ========================== ==========================
Flat setup at SS                 -30.0 ps                   -82.2 ps, into ``u_bank3``
Flat hold at FF                  -10.5 ps, out of u_bank3   -8.5 ps, out of u_bank3
Skew across levels, missed       4 of 16, up to 76.6 ps     8 of 16, up to 87.4 ps
SLVT share, top                  4.6%                       4.5%
Idle power ratio, TT and SS      10.5%, 13.4%               10.4%, 13.4%
Scan shift                       21 chains, 14,791 flops    21 chains, 14,791 flops
Abstract error over 10 ps        35 of 49 paths             34 of the paths listed
================================ ========================== ==========================

Flat setup is 35.3 ps worse than the top's own on ``cmd_key[93]`` into
``u_bank3``. The partition's views give each input a single setup
constraint, characterised at the view session's own slew, while the top
now drives partition pins with slews up to the 320 ps limit, and the
partition's first buffer behind a slow pin takes up to 100 ps more: the
error of the setup paths into the partitions ranges from +14.4 to +100.6 ps
on run 128. The hold error out of the partitions stays at 11 to 13 ps, and
the second ECO round that was to keep that margin did not reach the built
database.

6. Not done
===========

- No ECO round and no tree change were tried on run 128's database, whose
  setup, slew, flat timing and skew all read worse than run 122's.
- The reroute drift after the ECO (77.7 ps of setup in run 128) was not
  traced to its nets.
- The second ECO round's GRT-0703 was not investigated.
- The release run (``make signoff``) was not run; its steps ran one by one.
