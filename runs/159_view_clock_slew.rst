==================================================
Run 159: clock slew in the partition views
==================================================

``make abstract-error`` on run 156 read 17 of 45 boundary paths more than
10 ps apart between the partition views and flat timing. Five of them,
all setup out of the partitions at SS, read the views up to 12.5 ps
optimistic, and their cause was not traced. Run 159 traces it, writes
the views again with the fix, and times run 156's top with them. The top
itself was not rebuilt. Report lines are in ``runs/excerpts_159.txt``.

1. Cause
========

``top_abstract.tcl`` keeps the partition SDC's driving cell off the clock
port, since ``write_timing_model`` would add the cell's delay to every
arc. The port was then driven by an ideal edge. The model's
clock-to-output tables are indexed by the output load only, so the top
cannot supply the slew that its bank clock gate delivers, which is 42 ps
at SS, 30 ps at TT and 24 ps at FF on run 156
(``scripts/probes/clock_slew.tcl`` on the top).

The partition alone, timed without derates
(``scripts/probes/clock_slew.tcl``), shows the effect. From an
ideal edge, ``res_rdata[110]`` falls at 427.2 ps with 7.4 fF, and the slow
view's table gives 425.4 ps at that load. From a 42 ps edge it falls at
438.8 ps. Every clock-to-output arc of the slow view is therefore about
11.5 ps short, 12 ps once the top's 5% derate applies. On ``scan_out[2]``
the view's arc was 413.9 ps, and flat timing took 419.9 ps from the
partition's first clock buffer to its output buffer.

On the output ports a second, smaller part comes from the check itself.
The top's SDC takes its port delays from the register at the mean clock
arrival (``at_mean_arrival``). In the views session that mean covers the
top's registers only, and flat timing covers both levels' registers, so
the output delay of ``scan_out[2]`` counts from 1,434.6 ps in one and
1,430.9 ps in the other, 3.7 ps apart.

2. Fix
======

``VIEW_CLOCK_SLEW_PS`` gives the view script one slew for each corner
(``slow:42 typical:30 fast:24``), set on the clock ports by
``set_input_transition`` in place of the driving cell, so that the arcs
take the top's clock edge without the cell's delay. The script stops on a
value that is not ``corner:ps`` or that names no slew for its corner
(``make view-clock-slew-bad``, in CI). Left empty, the views are written
as before, byte for byte (the slow, typical and fast views of run 156 were written
again with it empty and compared, with their latency files).

The hand-off views of the partition take the setting. ``make views
VIEW_RUN=158`` on the head commit wrote them from run 158's databases
into a folder of their own, and ``views-check`` passed. Their SS table of
``res_rdata[110]`` starts at 435.8 ps, against 424.3 ps in the views that
run 158 wrote on commit 9b054fc with the ideal edge. The top's flow
leaves it empty, since run 156's top was built on the views with the
ideal edge and the release run rebuilds that top. Flat timing, which
reads both netlists, is unaffected and passes on run 156.

3. Run 159
==========

The slow, typical and fast views were written with the setting from run
156's partition (one session each, about 60 s) into ``build/exp159``, and
``make abstract-error`` timed run 156's sign-off netlists and SPEF with
them. Errors are the views' slack less the flat slack, over the 45 ranked
paths.

=================== ======================== ======================== ==========
Group               Ideal edge (run 156)     Clock slew (run 159)     Over 10 ps
=================== ======================== ======================== ==========
setup into          -40.7 to -16.9 ps        -29.7 to -5.9 ps         12, then 9
setup out of        +7.3 to +12.5 ps         -4.8 to +0.4 ps          5, then 0
hold into           -7.6 to +3.2 ps          -12.5 to -1.8 ps         0, then 4
hold out of         -1.3 to -0.7 ps          +3.2 to +3.8 ps          0, then 0
all                 17 of 45 over 10 ps      13 of 45 over 10 ps
=================== ======================== ======================== ==========

The optimistic error on setup out of the partitions is gone, and the
pessimism into them falls by 11 ps. The paths still over the bound are
all pessimistic. Setup into the partitions keeps the cause measured on
run 156: the setup constraints are scalars characterised with every
input at the 160 ps slew limit. Hold into the partitions grows 5 ps more
pessimistic, because the later capture clock no longer offsets the sharp
edge of the budgets' driver with which hold is characterised.

4. Open
=======

- The check still fails (13 of 45). Three changes have now aimed at the
  abstract's error: the OCV derates in the views (``VIEW_OCV=1``), the
  setup constraints at the slew limit (run 131) and this clock slew. The
  row stays in ``signoff/pending``.
- Hold out of the partitions now reads 3.2 to 3.8 ps optimistic, within
  the bound. Its cause is not traced.
- The top's flow was not run with the setting, so no top has been built
  or signed off on these views.
- The slews are those of run 156's tree; a top with another tree needs
  them measured again.
