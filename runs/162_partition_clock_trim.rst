=========================================
Run 162: partition clock branches trimmed
=========================================

Run 161 missed the skew at the port registers by 0.3 ps: check-levels read
47.3 ps at SS out of ``u_bank3`` on 3 pairs, from ``res_rdata`` to the
top's ``c_rdata`` registers. Timing run 161's sign-off database at SS put
the four partitions' clock pins at 230.7, 224.4, 241.9 and 211.5 ps, so
``u_bank3`` was clocked 13 to 30 ps ahead of the others and 21.4 ps ahead
of the tree stage's target (the mean register arrival, 475.5 ps, less the
partition's mean latency of 242.6 ps). Its branch is tapped off the root
delay chain, whose stages are 24 ps apart, at the tap that the tree stage
found nearest its target on the placement's estimate.
Report lines are in ``runs/excerpts_162.txt``.

1. Cause and fix
================

Moving the branch would need a new tree and every stage after it. The
same session showed that a branch cell of a slower threshold flavour adds
4.3 ps (SL to L) or 12 ps (SL to R) at SS, and the ICGx5 gate 6.7 ps (SL
to L), with the partition's clock pin below 50 ps of slew. The flavours
share their layout, so the swap needs no new placement or routing. The
skew out of ``u_bank3`` falls and the skew into it rises by the same
amount, and the pairs left room for 0.3 to 34 ps of delay. Setup out of
``u_bank3`` had 90 ps to spare at SS and hold into it 56 ps at FF.

The new stage ``5_5_trim`` (``flow/scripts/top_trim.tcl``, commits
db81cdd and 66dfd84) runs after the second ECO round. It slows each branch
that ends more than 10 ps ahead of the target, one swap at a time, while a
swap brings the clock pin nearer the target within 50 ps of slew. The
partitions within 10 ps keep their cells, because every picosecond of trim
costs the paths out of that partition as much setup.

The first try saved the database after ``extract_parasitics`` in the same
session. Sign-off then failed routing and LVS: 17,268 min-area faults,
4,133 corner-spacing faults and a few more, and 12 wires of the database
missing from the GDS, with the note that extraction drops the router's
patches. The stage now extracts in a second process on its input
database, as the ECO rounds do, and reads that SPEF.

2. Figures
==========

The stage took 57 s and the finish 151 s. Only ``u_bank3``'s branch
changed.

========= ========== ========== ========== ============================================
Partition Before, ps After, ps  Target, ps Swaps
========= ========== ========== ========== ============================================
u_bank0   230.7      230.7      232.9      none
u_bank1   224.4      224.4      232.9      none
u_bank2   241.9      241.9      232.9      none
u_bank3   211.5      233.8      232.9      gate SL to L, repeater 2 SL to R, tap SL to L
========= ========== ========== ========== ============================================

The skew at the port registers is listed in the following table, in ps,
as the worst pair of each direction at SS.

========= ============= ============= ============= =============
Copy      Into, 161     Out of, 161   Into, 162     Out of, 162
========= ============= ============= ============= =============
u_bank0   33.8          -24.8         33.8          -24.8
u_bank1   -29.0         32.6          -28.9         32.5
u_bank2   41.7          -35.2         41.7          -35.2
u_bank3   -41.5         47.3          34.8          -31.1
========= ============= ============= ============= =============

3. Sign-off and own checks
==========================

``signoff run signoff/exm.toml --record`` on the final database gave
SIGNOFF PASS with 29 classes (setup +21.5 ps at SS, hold +5.1 ps, DRC
clean on 245 of the 1,224 windows) and wrote the top's figures to
``runs/signoff.csv``, where only the power moved (268.267 to 268.263 mW).
The partition's database is run 144's byte for byte, and its sign-off run
on this commit gave SIGNOFF PASS with 29 classes. ``make views
VIEW_RUN=162`` wrote the hand-off views of both levels.

=========================== ============================================= ===========
Check                       Result                                        Verdict
=========================== ============================================= ===========
flat timing, func, SS       setup +12.3 ps, way macros at 10%             pass
flat timing, func, FF       hold +5.1 ps                                  pass
flat timing, shift          hold +27.8 ps at SS, +5.1 ps at FF            pass
level checks                SLVT top 4.8%, all 8.5%; channels; aspect     pass
skew at port registers      41.7 ps at most, into ``u_bank2`` at SS       pass
idle power                  10.0% at TT, 13.1% at SS                      pass
abstract error              13 of 44 paths over 10 ps, 12 pessimistic     fail
scan shift                  4 and 21 chains, 2,023 and 14,792 flops       pass
latency, netlists           7 cycles to the hit, 11 to the response       pass
reset traffic, netlists     1,192 lookups, 83 inserts                     pass
=========================== ============================================= ===========

The abstract's error moved from 11 to 13 paths. Two hold paths at FF
into ``scan_in`` miss (-15.7 and -11.1 ps, pessimistic), which run 161's
check did not list as misses, and one path out of ``u_bank3`` is now
optimistic by 10.3 ps (setup at SS from
``res_rdata[110]`` to ``c_expired[3]``): the trimmed gate raised the slew
at that partition's clock pin from 41.6 to 47.9 ps at SS, and the top
flow's views, which the check reads, take an ideal edge at that pin.

4. Open
=======

- The abstract's error, 13 of 44 paths over 10 ps (``signoff/pending``,
  abstract_error).
- The release run of commit 66dfd84 is run 163 (record "Run 163: release
  run of commit 66dfd84").
