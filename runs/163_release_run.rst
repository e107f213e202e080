========================================
Run 163: release run of commit 66dfd84
========================================

Run 162 was run 161's database through the new trim stage, and no release
run from a clean checkout had built the top with that stage. Run 163 is
that release run, on commit 66dfd84. Report lines are in
``runs/excerpts_163.txt``.

1. Run
======

``make signoff RELEASE_RUN=163 RELEASE_JOBS=2`` ran in a fresh clone of
the repository, with ``build`` linked to an empty folder. The thread
counts were the release run's defaults (6 for the partition, 8 for the top
to placement, 12 for its tree and route, 6 for its ECO rounds and the trim
stage), and sign-off ran on 4 jobs. Two steps ran side by side, and the
run took 2 h 47 min. A first release run, on commit db81cdd, was stopped
by hand in the partition's detailed route when run 162's sign-off showed
that the trim stage of that commit lost the router's patches; it judged
nothing.

=========================== ======== ============================================
Step                        Time     Verdict
=========================== ======== ============================================
partition to GDS            33 min   built
partition views             3 min    built
top to GDS, ECO and trim    84 min   built
sign-off, partition         10 min   SIGNOFF PASS, 28 classes
sign-off, top               43 min   SIGNOFF PASS, 29 classes (record passed)
flat timing                 13 s     fail, no sign-off netlist yet
level checks                1 min    pass
idle power                  15 min   pass
abstract error              3 min    fail, 13 of 44 paths over 10 ps
scan, reset, latency, wrap  11 min   pass (eight simulations)
hand-off views              17 min   pass (``VIEW_RUN=163``), mostly waiting
=========================== ======== ============================================

The summary ends with ``RELEASE FAIL: flat-timing abstract-error``. The
clone stood outside the usual checkout path, so the ``lock`` class had
nothing to compare and was not applicable on both levels; it passed in
run 162's whole runs on the same configuration.

2. Flat timing started too early
================================

With two jobs, the step runner started the checks once the top's GDS was
built, beside the top's sign-off run. The views step waited for both
sign-off runs, but the checks across the levels did not, and flat timing
found neither the top's sign-off netlist nor its SPEF. Level checks,
started 13 s later, and idle power and abstract error, started later
still, found them and passed or failed on their own figures, equal to
run 162's. Each of those four steps now waits for both sign-off runs'
status lines when more than one job runs (``SIGNOFF_READERS`` in
``scripts/signoff.mk``), as the views step does. ``make flat-timing`` on
the release build after both sign-off runs had ended gave FLAT TIMING
PASS with run 162's figures (setup +12.3 ps at SS, hold +5.1 ps at FF).

3. Same databases as run 162
============================

The partition's final database and netlist and its views equal run 144's,
and the top's final netlist and DEF equal run 162's (MD5 in the
excerpts). The trim stage made the same four swaps. The two top GDS files
differ only in the write dates in the library and structure headers
(``scripts/probes/gds_compare.py``, 12,656,412 records). The top's
sign-off run judged its record against the figures that run 161 wrote,
all 37 within their bounds, and every figure of its report equals run
162's.

4. Open
=======

- The abstract's error, 13 of 44 paths over 10 ps (``signoff/pending``,
  abstract_error).
- The release run with the mended step runner has not been run.
