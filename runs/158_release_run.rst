========================================
Run 158: release run of commit 9b054fc
========================================

Run 156's top had passed its whole sign-off run, and ``make`` had rebuilt
its ECO rounds from run 150's detailed route (run 157), but no release
run from a clean checkout had built it. Run 158 is that release run, on
commit 9b054fc, the head of the previous hand-off. Report lines are in
``runs/excerpts_158.txt``.

1. Run
======

``make signoff RELEASE_RUN=158 SIGNOFF_JOBS=8`` ran in a fresh clone of
the repository, mounted privately at the usual checkout path, with
``build`` linked to an empty folder. The thread counts were the release
run's defaults: 6 for the partition, 8 for the top to placement, 12 for
its tree and route and 6 for its two ECO rounds. The steps ran one after
another (``RELEASE_JOBS=1``) and took 3 h 24 min in all.

=========================== ======== ============================================
Step                        Time     Verdict
=========================== ======== ============================================
partition to GDS            34 min   built
partition views             5 min    built
top to GDS, both ECO rounds 96 min   built
sign-off, partition         8 min    SIGNOFF PASS, 29 classes
sign-off, top               31 min   SIGNOFF PASS, 30 classes (record equal)
flat timing                 2 min    pass
level checks                1 min    pass
idle power                  11 min   pass
abstract error              3 min    fail, 17 of 45 paths over 10 ps
scan, reset, latency, wrap  9 min    pass (eight simulations)
hand-off views              3 min    pass (``VIEW_RUN=158``)
=========================== ======== ============================================

The run's summary ends with ``RELEASE FAIL: abstract-error``, since the
release fails on any check that fails. Both levels are signed off.

2. Same databases as runs 144 and 156
=====================================

Every stage output of both levels equals that of the build folder holding
run 144's partition and run 156's top (MD5 in the excerpts): the
partition's final database and netlist, the four partition views, and the
top from synthesis through placement, tree, detailed route, both ECO
rounds and the final database, netlist and DEF. The two GDS files differ
in 1,188 bytes; ``scripts/probes/gds_compare.py`` finds their 12,797,456
records equal apart from the write dates in the library and structure
headers.

The top's sign-off run passed one class more than run 156's whole run:
``record`` compares the run's figures with ``runs/signoff.csv``, which
run 156's run wrote with ``--record`` and so did not judge. All 37 figures
are equal. Setup is +14.8 ps at SS and hold +8.6 ps, as in run 156.

3. Own checks
=============

Flat timing reads setup +12.4 ps at SS and hold +2.8 ps at FF in shift
mode, the skew at the port registers is at most 37.9 ps on all 16
directions, and idle power is 9.9% of the workload's at TT and 13.0% at
SS. The scan shift runs through the partition's 4 chains (2,023 flops) and
the top's 21 (14,791 flops), and both levels' netlists give 7 cycles from issue to hit and 11 from
request to response in every bank. The abstract's error is that of run
156, 17 of 45 paths over 10 ps: the release run writes the top flow's
views, with an ideal clock edge at the partition's clock port (record
"Run 159: clock slew in the partition views").

4. Open
=======

- The abstract's error fails, as on run 156 (``signoff/pending``).
- The hand-off views of this run were written on commit 9b054fc, with an
  ideal clock edge. ``make views VIEW_RUN=158`` on the head commit writes
  the partition's Liberty at the top's clock slew, from the same
  databases.
- The DRC decks drew 245 of the top's 1,224 windows, the same draw as run
  156's whole run.
