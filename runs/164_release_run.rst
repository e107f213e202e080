========================================
Run 164: release run of commit 2a9e920
========================================

Commit 2a9e920 adds to the top's bench an insert under a lookup in every
cycle and three full sets of buckets under each seed set of the latency
run, and run 163 was made before the release run's step runner held the
checks that read the sign-off runs until both had ended. Run 164 is the
release run of that commit: it judges the new bench on both netlists
(gate-level simulation) and in the whole sign-off, and it is the first
release run with the mended step runner. Report lines are in
``runs/excerpts_164.txt``.

1. Run
======

``make signoff RELEASE_RUN=164 RELEASE_JOBS=2`` ran in a fresh clone of
the repository, with ``build`` linked to an empty folder. The thread
counts were the release run's defaults (6 for the partition, 8 for the top
to placement, 12 for its tree and route, 6 for its ECO rounds and the trim
stage), and sign-off ran on 4 jobs. Two steps ran side by side. From
12:11 to 12:24 CI (``.ci/run`` on a clean clone of the same commit) ran
beside it, in the partition's flow, and the run took 3 h 08 min.

=========================== ======== ============================================
Step                        Time     Verdict
=========================== ======== ============================================
partition to GDS            32 min   built
partition views             3 min    built
top to GDS, ECO and trim    84 min   built
sign-off, partition         10 min   SIGNOFF PASS, 28 classes
sign-off, top               48 min   SIGNOFF PASS, 29 classes (record passed)
flat timing                 51 min   pass, after waiting for both sign-off runs
level checks                1 min    pass
idle power                  17 min   pass
abstract error              3 min    fail, 13 of 44 paths over 10 ps
scan, reset, latency, wrap  12 min   pass (eight simulations)
hand-off views              3 min    pass (``VIEW_RUN=164``)
=========================== ======== ============================================

The summary ends with ``RELEASE FAIL: abstract-error``, the listed miss
(``signoff/pending``, abstract_error). Flat timing, level checks, idle
power and abstract error each waited for both sign-off runs' status, and
flat timing passed in the run itself (setup +12.3 ps at SS, hold +5.1 ps
at FF). The clone stood outside the usual checkout path, so the ``lock``
class had nothing to compare and was not applicable on both levels.

2. The new bench on both levels' netlists
=========================================

The top's sign-off run built and ran the bench of commit 2a9e920: bench
16 of 16, coverage 9 of 9, gate-level simulation 24 of 24 (every run on
the synthesized and the final netlist, from three random starts and from
all ones) and mutants 2 of 2 (survivors 21, 25, 28 and 97, as in
``signoff/pending``). Every sign-off figure of the top is within its
record (37 of 37), and the bench's figures are those of run 162.

3. Same databases as runs 162 and 163
=====================================

The partition's final database, netlist and views, and the top's final
netlist and DEF equal run 163's (MD5 in the excerpts), and so run 162's.
The trim stage made the same four swaps. The GDS files were not compared,
since run 163's build did not outlast its machine.

4. Open
=======

- The abstract's error, 13 of 44 paths over 10 ps (``signoff/pending``,
  abstract_error).
