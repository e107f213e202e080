================================
Run 004: M5 strap pitch for drop
================================

The partition's share of the static drop is 0.4% of 0.63 V per rail
(2.5 mV). The grid of run 003 had M5 and M6 straps at 5.4 um. An estimate
with ``analyze_power_grid`` on its placed database, every net toggling at
0.2 of the clock, each way macro at its stated 5 mW and the grid fed over
all M6 straps, gave::

   Net              : VDD
   Percentage drop  : 0.41 %
   Net              : VSS
   Percentage drop  : 0.48 %

Most of the current is the macros' 30 mW of the 36 mW total. It enters each
macro through its M4 stripes, which meet the M5 straps above through one via
at each crossing, so the M5 pitch over the macros sets the drop. Halving the
M5 pitch to 2.7 um in a trial on the same database gave 0.19% and 0.27%,
and halving the M6 pitch as well changed nothing, so only the M5 pitch was
changed (``M5_STRAP_PITCH``). The straps then take about 12% of the M5
tracks.

Run 004 rebuilt the grid and placed again, and ``make ir-estimate`` on its
database reported the figures in the following table.

==================== ============== ==============
Figure               Run 003        Run 004
==================== ============== ==============
M5 strap pitch (um)  5.4            2.7
VDD drop             0.41%          0.26%
VSS drop             0.48%          0.24%
Setup WNS at SS (ps) +39.8          +39.8
Hold WNS at FF (ps)  +0.7           +0.7
==================== ============== ==============

These are estimates before routing, with an assumed activity. The sign-off
figure comes from the workload's activity on the routed database, and it
has not been run.
