==============================================
Run 161: top with the core reset's ready stage
==============================================

A lookup or an insert offered in every cycle was taken at the edge at
which the synchronized core reset was first sampled, and then dropped:
both readies were registers that the reset cleared only at that edge. The
core reset is now the synchronizer output registered once more, and the
readies close from the synchronizer output (commits 87a4c29 and 754fc84).
That changes the top's RTL, so the top was built again from synthesis.
The partition's RTL is unchanged. Report lines are in
``runs/excerpts_161.txt``.

1. Build
========

The build folder was empty, on a new machine. ``make gds`` rebuilt the
partition byte for byte as run 144's (``6_final.odb`` 774e899a9658,
``6_final.v`` c876c7aceb0d), and ``make top-views`` wrote the slow and fast
views and the LEF equal to those of run 158. ``make top-gds`` then built the
top on 8 threads to placement, 12 for the tree and route and 6 for the two
ECO rounds. Three faults of the flow came out on the way, and each was
mended before the stage that it concerns was run again.

- Synthesis names the ready stage after the top's net
  (``core_rst$_DFF_P_``), outside ``u_core_reset_sync``, so the early clock
  of the core reset (``EARLY_CLOCK_REGISTERS``) would have missed the
  register that now drives the reset's tree. The pattern list now takes
  it, and placement was started again: the tree clocks three core reset
  registers early.
- The late clock list of the second round named ``cmd_op[2]$_SDFF_PN0_``,
  which no longer exists: the bank command registers now reset from a
  register, and synthesis names them ``$_SDFF_PP0_``. The list was also
  chosen on run 155's tree. check-levels on the first round's database
  (netlist written by ``sim/write_netlist.tcl`` from ``5_3_eco.odb``, with
  the round's extraction as both SPEF) read 47.5 ps into ``u_bank2`` and
  50.0 ps out of ``u_bank3`` at SS, and the 20 registers with more than
  38 ps into a partition now take the late clock
  (``flow/exm/late_clock_registers.txt``). The old list is kept as
  ``late_clock_registers_run156.txt``.
- The second round's reroute left the late clock net of eight of those
  registers without a guide or a wire, and the router reported no
  violation. A plain global route routed that net alone, and the round
  now does that, with the router, after each detailed route.

2. Figures
==========

The table gives each stage's own figures at SS (setup) and FF (hold),
with the slew and capacitance misses on the ECO's extraction, beside the
line of runs 150, 151 and 156 that release 1.1 holds.

=================================== ========================= =========================
Stage                               Release 1.1 line          Run 161
=================================== ========================= =========================
synthesis, cells (sign-off)         22,148                    22,207
placement, setup and hold           -42.3 / -8.0 ps           -169.9 / -13.5 ps
tree                                +9.4 / +15.0 ps           +10.4 / +13.4 ps
global route                        +4.1 / +13.8 ps           +14.1 / +11.8 ps
ECO round 1, before                 -40.7 ps setup            -22.8 / +4.9 ps, 51
ECO round 1, after (extraction)     -20.1 / -0.7 ps, 13       +19.3 / -0.8 ps, 4
ECO round 2, last pass (extraction) +14.8 / +8.6 ps, 0        +21.5 / +5.1 ps, 0
sign-off, setup and hold            +14.8 / +8.6 ps           +21.5 / +5.1 ps
=================================== ========================= =========================

Placement's worst path is the insert's check bits (``word_data[118]`` to
``word_check[7]``, ten XOR stages with two long wires), which the tree's
repair closed. The stages took 5, 5, 5, 16, 28 and 36 minutes from
placement to the second round, and 2 for the finish.
The second round's first pass found nothing to repair on its extraction,
so no further pass ran.

3. Sign-off and own checks
==========================

``signoff run signoff/exm.toml --record`` on the final database gave
SIGNOFF PASS with 29 classes (setup +21.5 ps at SS, hold +5.1 ps, DRC on
245 of the 1,224 windows, clean) and wrote the top's figures to
``runs/signoff.csv``. A second whole run on the same database, with the
new figures in place, gave SIGNOFF PASS with 30 classes, its 37 recorded
figures equal. The partition's run gave SIGNOFF PASS with 29 classes, its
record equal. ``make views VIEW_RUN=161`` wrote the hand-off views of both
levels (views-check PASS), and ``make checks-bad`` passed, its new case
failing ``derate/macros`` with the top's SDC given as the partition's. The mutant draw of the new RTL numbers the two
surviving gate mutants 21 and 25 (record "Proofs of the top's surviving
mutants").

=========================== ============================================= ===========
Check                       Result                                        Verdict
=========================== ============================================= ===========
flat timing, func, SS       setup +12.3 ps, way macros at 10%             pass
flat timing, func, FF       hold +5.1 ps                                  pass
flat timing, shift          hold +27.8 ps at SS, +5.1 ps at FF            pass
level checks                SLVT top 4.8%, all 8.6%; channels; aspect     pass
skew at port registers      47.3 ps out of ``u_bank3`` at SS, 3 pairs     fail
idle power                  10.0% at TT, 13.1% at SS                      pass
abstract error              11 of 44 paths over 10 ps, all pessimistic    fail
scan shift                  4 and 21 chains, 2,023 and 14,792 flops       pass
latency, netlists           7 cycles to the hit, 11 to the response       pass
reset traffic, netlists     1,192 lookups, 83 inserts, readies at 271     pass
=========================== ============================================= ===========

The skew miss is 0.3 ps over the limit. ``u_bank3`` is clocked at 421 to
432 ps at SS and the top's registers that take its ``res_rdata`` at up to
470 ps, because the branches of the partition gates end 10 ps early for
bank 3 and 16 ps late for bank 2 on the taps of the root delay chain. The
late clock registers cannot mend a capture register that is late. On the
first round's database the check also read 47.5 ps into ``u_bank2``,
which the late clocks closed (41.7 ps).

The first abstract-error run stopped in its views session: the new macro
derate item counted the partition's own Liberty view as a macro without
10%. Such a view carries its own derates, and the item now skips it; the
flat sessions were not affected.

4. Open
=======

- The skew out of ``u_bank3`` at SS, 47.3 ps against 47
  (``signoff/pending``, level_skew).
- The abstract's error, 11 of 44 paths, all pessimistic
  (``signoff/pending``).
- The top's hold margin is +5.1 ps, against +8.6 ps in release 1.1.
- No release run from a clean checkout has built this top.

