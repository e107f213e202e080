=========================================================
OCV derates in the partition views (run 140's partition)
=========================================================

The top reads each copy of ``exm_bank`` as a Liberty view that
``flow/scripts/top_abstract.tcl`` writes with ``write_timing_model``, one
corner per session. The partition's SDC derates cells and nets by 0.95
and 1.05 (0.90 and 1.10 on the way macros). This record compares the
views with the partition's own derated timing and describes the
``VIEW_OCV`` setting that writes the derates into them. Every figure comes
from run 140's partition (commit f222ac8): ``build/flow/exm_bank/6_final.odb``,
its netlist ``6_final.v`` and ``reports/6_final.spef``. The check's lines
are in ``runs/excerpts_view_ocv.txt``.

1. Cause
========

OpenSTA's timing model maker moves the derating factors aside, with the
port delays, the output loads and the clock insertions, for as long as it
characterises. No option brings them back: the OpenROAD issue "Warn when
derating is present when calling write_timing_model" was answered by
making the command ignore ``set_timing_derate``, and the request
"write_timing_model doesn't consider set_timing_derate" for a
``-use_derate`` option was closed without a change. The top's SDC derates
every cell delay arc, the view's clock-to-output arcs included, but sets
no check derate, so the views' setup and hold constraints reach the top
without any OCV. A probe session confirmed both: a view's clock-to-output
arc read 0.95 and 1.05 times its table under the top's derates, and its
setup and hold constraints were unchanged.

A second effect was found on the way. The view session measures the mean
register latency (the ``.latency`` file) before it calls
``write_timing_model``, and that derated timing update stays in the
model's clock-to-output tables: their clock part is late-derated while
their data part is not. Two ``sta`` sessions wrote the fast model with and
without such an update ahead of it, and the 328 clock-to-output tables
differed (228.32 against 221.45 ps at the first load of ``res_bucket[0]``)
while every constraint was the same.

2. Paths served by each view
============================

A view holds one constraint per check type but one clock-to-output table
for both setup and hold. The top reads its views as follows.

============ ====================================== ==========================
View         Checks at the top                      Clock-to-output taken as
============ ====================================== ==========================
slow         setup, and hold at SS                  latest arrival
fast         hold, and setup at FF                  earliest arrival
typical      power only                             latest arrival
============ ====================================== ==========================

Setup constraints take the derated figure with late data and early clock,
hold constraints the one with early data and late clock. The
clock-to-output table stays underated, because the top's own derate
covers that arc.

3. Method
=========

Three ways were weighed. No OpenSTA or OpenROAD setting exists (section
1). Scaled copies of the Liberty files would have to tell clock cells from
data cells per derate side, cannot reach the wire delays of the SPEF, and
would take three characterisations per corner. Moving each arc by 5% of
the mean register latency leaves the spread of the latency (120.8 to
157.8 ps at FF) and the macros' 10% out.

``VIEW_OCV=1`` therefore splits each arc on its own worst path. After
``write_timing_model`` the view session times every data input and edge
from the ideal clock edge, in the model maker's context (no output loads,
no port delays), and takes the worst check's data arrival, capture latency
and library margin, first with the SDC's derates and then without them.
The figure without derates must give the model's own value back within
0.01 ps, which it did for all 636 setup and 636 hold values at each
corner. Each constraint then moves by the derated figure less the
underated one. The hold session does the same for hold at the budgets'
driving cell. In the fast view each clock-to-output table moves from the
latest to the earliest arrival. The latency file is measured after the
model, which removes the effect of section 1 and gives the same latency
(147.6 ps at FF, 242.6 ps at SS). Each view is marked ``VIEW_OCV 1`` in
its library comment. The fast view took 77 s with ``VIEW_OCV=1``, against
28 s without, on one thread.

The setting is 0 by default in ``flow/exm/rules.mk`` and is part of the
views' stamp. Through make, going from ``VIEW_OCV=1`` to 0 wrote the fast
view again and a second call with 0 did not. With 0 the slow, typical and
fast views, the LEF and the latency files of run 140 came out byte for
byte as before. The hand-off
views of ``make views`` keep ``VIEW_OCV=0``.

4. Check
========

``make view-ocv-check`` (``scripts/view_ocv_check.tcl``) times the
partition's netlist and SPEF in ``sta`` with the SDC's derates, an ideal
clock edge at ``clk``, no driving cell on it and the view session's drive
of the data inputs (160 ps of slew for setup, the SDC's driving cell for
hold). It reads the view's Liberty with its own reader, takes 21 inputs
and 21 outputs in name order with ``cmd_key[56]`` and ``res_rdata[13]``,
and prints each pin's view figure, partition figure and error for both
edges. Clock-to-output figures are the table at the pin's own load times
the top's derate. A view passes when it is marked and every figure of the
sides it serves lies within 0.5 ps. A missing file, an unparsed Liberty
line or a pin without a figure ends the check as a failure.

``make view-ocv-check-bad`` writes the fast view with ``VIEW_OCV=0``,
forges its mark and runs the check, which must fail. It failed on the
figures as required::

  FAIL view_ocv/input_setup: input_setup optimism 10.48 to 12.67 ps, worst at cmd_key[3] fall (bound 0.5 ps either way)
  FAIL view_ocv/input_hold: input_hold optimism 9.74 to 11.70 ps, worst at cmd_key[3] fall (bound 0.5 ps either way)
  FAIL view_ocv/clock_out_min: clock_out_min optimism 12.40 to 14.21 ps, worst at res_rdata[124] rise (bound 0.5 ps either way)
  VIEW OCV CHECK BAD PASS: the check fails on a view without the derates

5. Results
==========

The following table gives the optimism of each kind over the 42 pin edges
of the sample, that is the amount by which the top reads better with the
view than the partition's derated timing. A negative figure is pessimism.
Bound kinds are those that the view serves.

=========== ================= ===== ===================== =====================
View        Kind              Bound VIEW_OCV=0 (ps)       VIEW_OCV=1 (ps)
=========== ================= ===== ===================== =====================
slow        input setup       yes   +18.58 to +22.20      0.00
slow        input hold        yes   +17.25 to +20.98      0.00
slow        clock-to-output   yes   -15.96 to -12.34      0.00
            max
slow        clock-to-output   no    +24.14 to +28.17      +12.34 to +14.51
            min
fast        input setup       yes   +10.48 to +12.67      0.00
fast        input hold        yes   +9.74 to +11.70       0.00
fast        clock-to-output   yes   +12.40 to +14.21      0.00
            min
fast        clock-to-output   no    -7.60 to -6.74        +6.80 to +8.46
            max
=========== ================= ===== ===================== =====================

One further run of the check over every pin (318 inputs and 164 outputs,
``VIEW_CHECK_PINS=400``, so its sample line failed on the count) read
0.00 ps on every bound kind of both views with ``VIEW_OCV=1``. The sides
that are not bound read +11.35 to +15.21 ps (slow, earliest output) and
+6.45 to +8.68 ps (fast, latest output) there.

The hold into ``cmd_key[56]`` at FF, which the abstract check of run 136
read 12.4 ps better with the views than flat, is the same here::

  input_hold     cmd_key[56]        fall     84.83     95.62   -10.79    (VIEW_OCV=0)
  input_hold     cmd_key[56]        fall     95.62     95.62     0.00    (VIEW_OCV=1)

The derated constraints moved by up to 25.2 ps (setup) and 24.0 ps (hold)
at SS, 16.7 and 13.3 ps at FF and 19.5 and 17.1 ps at TT. With
``VIEW_OCV=0`` the slow view's clock-to-output was 12 to 16 ps pessimistic
for setup because of the latency measured ahead of the model, and the
fast view's 12 to 14 ps optimistic for hold, since it gave the latest
arrival plus that same latency.

6. Open points
==============

- The top was not rebuilt with these views, so ``make abstract-error`` and
  flat timing were not run on them. The top's committed results still come
  from views without the derates.
- One clock-to-output table serves both checks, so with ``VIEW_OCV=1`` the
  slow view reads hold at SS out of the partitions 11.4 to 15.2 ps
  optimistic, and the fast view reads setup at FF out of them 6.5 to
  8.7 ps optimistic, where it was pessimistic before (every output).
- The clock-to-output arcs rely on the top's global derate of 0.95 and
  1.05. An output launched by a way macro would need 0.90 and 1.10. No
  output of run 140's partition shows it, but the views do not guard
  against one.
- The check computes its figures from the same path quantities (data
  arrival, capture latency, library margin) as the view session. It differs
  in tool, design source and Liberty reader, so an error in that
  definition common to both would not show.
- The typical view was written with ``VIEW_OCV=1`` but not checked.
- The clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``
  values stay as the model maker writes them, without derates.
- The earlier probe on run 136 found the models identical with and
  without the derates. Its script is not kept, so whether its session ran
  a timing update ahead of the model (section 1) is not known.
