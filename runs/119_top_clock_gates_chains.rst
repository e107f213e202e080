==========================================================
Runs 119 and 120: clock gate clones, leaf-ordered chains
==========================================================

Runs 119 and 120 rebuilt the top from synthesis on 10 threads, with the
partition views of run 013. Run 119 took the RTL of commit 6c346ea, whose
register block takes every write select from a register (commit d754d19),
and run 120 the RTL of commit 24978c4, which codes the same selects inside
their generate blocks for Icarus. Synthesis placed the netlists
differently, so the two runs differ from placement on. Report lines are
in ``runs/excerpts_119_120.txt``.

1. Clock gate clones
====================

In run 116 the worst setup path ended at the enable of a clock gate that
synthesis inferred, and the first tree of run 119 showed why. A gate over
hundreds of registers carries a subtree of its own, so its clock arrived
224 ps ahead of its registers' (314.5 ps at the gate, 538.5 ps at the
flops, at SS), and its enable path lost that time. The top's tree stage now
clones every gate over 24 registers before the tree is built, one ICGx3 per
group of nearby registers, placed at the group's centre. Run 119 cloned 51
gates into 299 (248 clones). The register block's decode no longer limits
the enables either, since the selects are registers (commit d754d19).

2. Scan chains by clock leaf
============================

The chains were stitched by location at placement, before the tree, so
neighbours in a chain sat on different leaves and the hold repair buffered
nearly every scan input. After the tree, each chain now keeps its flops and
is stitched again leaf by leaf, in the order of the leaves' place on the
first chain. The chain lengths are unchanged (1,615 flops in each of chains
16 to 19, 239 in chain 20). The figures of the clock tree stage are listed
in the following table. The first column is run 119's netlist with the
first stitching only, whose stage stopped on a script fault after the
repair and left its log; the other two have both changes.

================================ ============== ============== ==============
Figure                           Location only  Run 119        Run 120
================================ ============== ============== ==============
Leaf changes along chains 16-20  not counted    5,102 to 1,108 5,115 to 1,105
Ends short of hold before repair 4,265          1,273          1,343
Hold buffers inserted            7,252          2,251          2,906
Setup after repair, estimate     +3.1 ps        +9.3 ps        -30.6 ps
Hold after repair, estimate      +13.8 ps       +10.6 ps       +14.7 ps
================================ ============== ============== ==============

The chains now cross between leaves about once per leaf, and the remaining
hold buffers sit on those crossings and on functional paths.

3. Global route and the estimate's drift
========================================

At global route, run 119 read setup -9.0 ps and hold +4.7 ps after repair
(-82.5 ps and -33.4 ps before), and run 120 -18.9 ps and +5.5 ps (-32.3 ps
and -5.4 ps before), with no overflow in either. Detailed routing
converged to 0 violations in both, in 12 iterations for run 119 and 10 for
run 120. The extraction then read setup -58.9 ps for run 119 and -108.9 ps
for run 120. Run 120's worst path runs from ``register_address[3]``
through a buffer tree of fanout 48 into the read multiplexer and
``ring_response_data``.

The worst 20 ends of run 119's extraction are listed in the following
table with their slack on a global route built again over the same
netlist, in a session of its own (``make top-correlation``, ps at SS). The
stage's own estimate after its repair reads better than this one, since
its route was built incrementally over the repair.

======================================== ========= ========= =========
End                                      Estimate  Extracted Drift
======================================== ========= ========= =========
u_core.u_insert.word_check[7]/D          9.8       -58.9     -68.7
cmd_wdata[117]/D                         -5.3      -54.9     -49.6
u_core.scanner_word[37]/D                -79.8     -10.6     69.2
u_core.scanner_word[20]/D                -37.8     -9.5      28.3
_35794_/ENA (clock gate)                 -29.3     -4.7      24.6
u_core.scanner_word[27]/D                53.8      -1.6      -55.4
u_bank_gate1.u_icg/ENA                   44.1      -0.5      -44.6
u_core.a_context_select[14]/D            37.5      1.7       -35.8
u_core.a_context_select[12]/D            35.1      2.7       -32.4
u_core.a_context_select[2]/D             39.3      2.9       -36.4
_35760_/ENA (clock gate)                 20.0      3.0       -17.0
_35922_/ENA (clock gate)                 22.0      3.7       -18.3
u_core.a_context_select[6]/D             40.9      4.3       -36.6
u_core.a_context_select[10]/D            40.7      4.7       -36.0
u_core.a_context_select[0]/D             36.8      5.0       -31.8
u_core.scanner_word[39]/D                3.2       5.3       2.1
u_core.a_context_select[8]/D             37.7      5.5       -32.2
u_core.a_context_select[4]/D             37.3      5.7       -31.6
lkp_req_ready/D                          67.8      6.5       -61.3
u_core.c_expired[1]/D                    -43.7     11.8      55.5
======================================== ========= ========= =========

The same table for run 120 follows.

======================================== ========= ========= =========
End                                      Estimate  Extracted Drift
======================================== ========= ========= =========
ring_response_data[8]/D                  30.5      -108.9    -139.4
ring_response_data[12]/D                 49.1      -88.6     -137.7
u_core.u_locks.entry_way[2][2]/D         -9.3      -76.4     -67.1
u_core.u_locks.entry_way[3][2]/D         -6.0      -74.6     -68.6
u_core.u_locks.entry_way[7][2]/D         -5.1      -74.6     -69.5
u_core.u_locks.entry_way[1][2]/D         -5.3      -73.5     -68.2
u_core.u_locks.entry_way[4][2]/D         -1.4      -72.8     -71.4
u_core.u_locks.entry_way[6][2]/D         -5.2      -72.8     -67.6
u_core.u_locks.entry_way[5][2]/D         -4.2      -72.3     -68.1
u_core.u_locks.entry_way[0][2]/D         -3.5      -71.7     -68.2
ring_response_data[4]/D                  53.2      -59.2     -112.4
u_core.u_insert.word_check[7]/D          11.3      -57.0     -68.3
ring_response_data[7]/D                  40.1      -53.3     -93.4
u_result_ram.gen_macro[2]/ce_in (macro)  33.5      -50.3     -83.8
u_result_ram.gen_macro[1]/ce_in (macro)  28.3      -50.2     -78.5
_35828_/ENA                              27.6      -48.2     -75.8
_35824_/ENA                              27.6      -47.1     -74.7
_35825_/ENA                              25.9      -46.1     -72.0
_35819_/ENA                              26.8      -45.6     -72.4
_35821_/ENA                              26.8      -45.3     -72.1
======================================== ========= ========= =========

In run 119 the drift runs both ways, from -69 to +69 ps, and in run 120 it
is -67 to -139 ps on every one of the 20 ends. Run 120's worst ends are
read multiplexer paths from ``register_address`` through buffer trees of
fanout 48, and the lock table's ``entry_way`` bits, which all moved by -67
to -71 ps. The eight
``a_context_select`` ends, which share their capture leaves, all moved by
-32 to -37 ps, so part of it lies in the clock's arrival, not only in the
data wires. On the partition (run 013), the 20 worst ends drifted by -40
to -48 ps, 19 of them through one net of 116 sinks (``net1491``, the
parity of way 3), whose wire capacitance and summed resistance the estimate
has right (24.1 against 25.3 fF) but whose detailed route chains the pins
one after another, so that the resistance to the far sinks almost doubles
(950 to 1,773 ohm, 54 to 86 ps). Layer resistance and capacitance fitted
to the extraction removed the mean bias but not that drift. The ratio of
extracted to estimated wire delay grows with fanout (0.71 at fanout 1,
0.99 at 5 to 16, 1.16 at 49 and more), so a fanout limit of 16 for the
repair of placement and global route is the next step. A trial on the
partition's global route placed 335 buffers on 108 nets; its detailed
route was stopped at one violation, so its extracted figures are missing.
Neither the fanout limit nor a clock correlation is in the flow yet.

4. ECO stage
============

The ECO's repair of run 116 timed changed nets on empty wire load models.
The global route's estimate, which commit 00df76a gave it, failed on run
119's routed database in a new session, first without a global route
(EST-0005) and then on a route built over the detailed wires (RSZ-0074).
Changed nets now take the placement's estimate under the extraction read
again (commit 89af2e8). With unchanged cells held in place, the legalizer
found no site for one repair buffer (DPL-0036), and the legalisation is
repeated with every cell free. The partial reroute of changed nets then
met over a million violations in its first iteration, against 20,127 for
the full route, and was stopped, so the top's ECO routes every net again
(commit 17fda3c), in at most 30 iterations.

On run 119's database the repair went from -58.9 ps extracted to +31.1 ps
on its estimate, and on run 120's from -108.9 ps to +30.5 ps (33 buffers,
60 cells resized, 16 hold buffers, 182 buffers for slew and capacitance).

On run 120 the repair ended at +30.5 ps on its estimate, and the full
reroute then converged to 0 violations in 12 iterations on a global route
built again from the empty design (commit 1dd9999). The first attempt on
the incremental route's guides still had 18,060 violations after three
iterations and was stopped. The extraction after the reroute read the
figures in the following table.

============================== ============ ============
Figure (extracted, SS and FF)  Before ECO   After ECO
============================== ============ ============
Setup WNS                      -108.9 ps    -55.2 ps
Setup TNS                      --           -956.9 ps
Hold WNS                       -0.4 ps      -19.4 ps
Slew or capacitance misses     245          28
============================== ============ ============

The worst path after the ECO runs from ``u_core.c_hit[12]``, clocked at
533.4 ps, to an address pin of the east result macro, clocked at 389.8
ps, so the macro's early clock takes 144 ps from the cycle. The register
tree spreads widely at SS: 347.5 to 511.0 ps at the tree stage on the
estimate, and 370.6 to 544.1 ps on the final extraction, so the leaves
moved by about 25 to 35 ps while the hand-built macro branches of BUFx12f
stages hardly moved. The reroute of all 24,260 signal nets also took the
repair's hold margin, and hold reads -19.4 ps (``ev_way_uncorr[0]`` to
``u_core.c_corrected[17]``).

5. Sign-off of run 120
======================

The whole sign-off run (``runs/signoff_exm.txt``) gave SIGNOFF OPEN with
26 checks passed. Against run 116, gate-level simulation now passes every
run of both netlists, with the testbench's planning fix, the RTL match
passes on the registered selects, and routing has no violation. Setup,
hold, slew and clock slew stay open, and four scan ports lost their port
buffer to the chain reorder (fixed in commit 575afc9, not yet built). The
first sign-off run of the same database failed as well on three pending
rows that no longer had a miss and on the figures recorded from run 116,
and the run was repeated with the pending list brought up to date.

The own checks on run 120 gave the figures in the following table.

================================= ========================= ======================
Check                             Run 116                   Run 120
================================= ========================= ======================
Flat setup at SS                  -32.2 ps                  -55.2 ps
Flat hold at FF                   -0.2 ps                   -19.4 ps
Boundary hold out of a partition  +9.8 ps                   -17.1 ps (u_bank2)
Level skew at SS, worst           57.5 ps                   80.4 ps
Top port registers' span at SS    not measured              399.5 to 507.3 ps
Partition port registers at SS    not measured              430.8 to 479.3 ps
Idle over load power, TT and SS   7.0%, 10.3%               9.5%, 12.5%
Scan shift, top                   21 chains, 14,748 flops   21 chains, 14,791 flops
================================= ========================= ======================

Each copy's port registers lie within 15 ps of each other, so the skew
across the levels comes from the top's tree, whose port registers span
108 ps.

6. Next steps
=============

The causes found here point to three changes. The first is committed
(e126fe1) and not yet built; the others are not in the flow:

- A fanout limit of 16 for the repair of placement, for the data nets
  whose detailed route chains their pins.
- The register tree balanced to a tighter spread, with the macro and
  partition branch targets taken from the tree's extracted arrival rather
  than its estimate.
- The read multiplexer path from ``register_address`` to
  ``ring_response_data`` has two cycles since the access follows the copy
  of the request by two cycles, which a multicycle path with a testbench
  assertion could state.
