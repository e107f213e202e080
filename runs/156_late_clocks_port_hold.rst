===========================================================================
Run 156: later clocks at the port registers, hold margin at the input ports
===========================================================================

Run 155 (record "Runs 151 to 155") gave SIGNOFF PASS on its repeated whole
sign-off run, but missed two of the project's own checks across the
levels. Run 156 repeats its second ECO round with two changes that aim at
those misses, and is the top of commit bbc9d4f. Report lines are in
``runs/excerpts_156.txt``.

1. Cause
========

Skew at the port registers. ``make check-levels`` on run 155 missed the
47 ps limit into ``u_bank0`` at SS. Seven launching registers of the top
were clocked between 413.7 and 430.4 ps, while the partitions' port
registers sit at 457.0 to 471.7 ps, so that their pairs read 38.5 to
54.2 ps. They are the bank resets ``bank_rst_n[0]`` and ``[2]`` and the
command registers ``cmd_op[0]``, ``[1]``, ``[2]``, ``[6]`` and ``[11]``,
each on an early leaf of the register tree. Their setup into the
partitions had more than 440 ps to spare in run 155's sign-off run.

Hold at the input ports. ``make flat-timing`` missed hold at FF in shift
mode by 2.8 ps on 14 ends behind ``lkp_req_tag``, ``ins_data``,
``lkp_req_key`` and ``scan_in``. The top's constraints time an input from
the mean clock arrival at the top's registers, which sign-off takes at
``u_regs.mask_staged[175]``. Flat timing takes the mean over both levels'
registers, which fell on a register clocked about 16 ps earlier at FF, so
the same end read +13.5 ps in sign-off and -2.8 ps flat. The ECO's hold
repair worked to sign-off's reference and left these paths alone.

2. Fix (commit bbc9d4f)
=======================

The second ECO round now takes two steps of its own:

* ``late_clock_registers.txt`` names the seven registers. Before the
  repair, each group of them on one leaf net moves to a ``BUFx12`` of its
  own at the group's centre, which clocks them later by the buffer's
  delay (23 to 26 ps at SS in the ECO's session). The hold repair that
  follows sees the later clock.
* During the hold repair, every register that an input port reaches
  within 34 ps of hold (``ECO_PORT_HOLD_PS`` of 24 ps plus the 10 ps hold
  margin) takes 24 ps of hold uncertainty at its clock pin in place of
  the clock's 8 ps, as the registers behind partition outputs already
  take 20 ps. ``scan_en`` is left out, since both modes hold it constant.

The first round sets neither variable and runs the same code as before.
Its database (run 151) was kept: ``make -o`` held it while the stamp of
the first round changed with ``top_eco.tcl``. Run 157 (section 4) ran
that round again.

3. Run 156
==========

``make top-eco`` and ``make top-gds`` ran on commit bbc9d4f in a second
checkout at the same path (a private mount), from run 155's databases,
on 6 threads for the ECO. The round's hold repair found 260 endpoints
(run 155: 32), inserted 262 hold buffers (run 155: 33) and changed
451 cells (216). The reroute on the kept guides converged to no
violation. Its extraction read -13.7 ps setup, +8.6 ps hold and no slew
miss; the first pass swapped 3 cells to a faster threshold voltage, and
the second pass read +14.8 ps and +8.6 ps. The stage took 2,572 s.

The whole sign-off run (``signoff run signoff/exm.toml -j 8 --record``,
version 1.6d, on the partition of run 144) gave SIGNOFF PASS, 29 classes,
with DRC on the run's draw of 245 windows. The own checks then ran on its
netlists and SPEF.

The table compares both runs.

============================================ ======================== ========================
Figure                                       Run 155                  Run 156
============================================ ======================== ========================
ECO round 2, after the reroute (extraction)  -14.5 / +7.2 ps, 0       -13.7 / +8.6 ps, 0
ECO round 2, after the passes                +15.9 / +7.2 ps, 0       +14.8 / +8.6 ps, 0
sign-off setup at SS, hold                   +15.9 ps, +7.2 ps        +14.8 ps, +8.6 ps
sign-off verdict                             SIGNOFF PASS, 29         SIGNOFF PASS, 29
flat timing, hold at FF in shift mode        -2.8 ps, 14 ends         +2.8 ps
flat timing, setup at SS                     +12.6 ps                 +12.4 ps
skew at the port registers, worst            54.2 ps, 1 of 16 missed  37.9 ps, 16 of 16 met
abstract error over 10 ps                    17 of 46, all setup      17 of 45, all setup
idle over workload power, TT and SS          9.8%, 12.9%              9.9%, 13.0%
top cells (check-levels)                     28,878                   29,113
============================================ ======================== ========================

Run 155's own checks in the table ran in this session on its sign-off
outputs, as did its scan, latency and reset simulations, which pass.

4. Run 157, further DRC draws and the partition on the same flow
================================================================

Run 157 ran ``make top-eco`` and ``make top-gds`` on commit 465e5bb, whose
``top_eco.tcl`` takes the mapping from timing paths to register clock
pins into one procedure, in the second checkout from run 150's detailed
route. Both ECO rounds came out byte for byte as runs 151 and 156 (MD5 of
each database in the excerpts), and ``make top-gds`` then found the
finish's inputs unchanged by content and kept run 156's finish and GDS.
The first round of the new script therefore builds run 151's database,
and ``make`` on the head commit rebuilds run 156.

Two further draws of the top's DRC windows on run 156's GDS (``signoff
run signoff/exm.toml --only drc --seed 2`` and ``--seed 3``, 2,460 s and
2,574 s on 4 cores) passed, each on 245 of the 1,224 windows, as the
whole run's draw did. How far the three draws overlap is not reported.

The partition's whole sign-off run on commit 2c41877 (``signoff run
signoff/exm_bank.toml``, without ``--record``, so that its figures were
compared with the record) gave SIGNOFF PASS, 29 classes
(``runs/signoff_exm_bank.txt``), so that both levels pass on one flow.

5. Open and unchecked
=====================

The flat hold margin at the input ports is thin: +2.8 ps at
``u_core.u_insert.port_data[90]`` from ``ins_data[90]``, which sign-off
reads at +18.3 ps. The repair brought these paths to its margin on the
placement estimate, and the reroute took part of it back; the passes
judge hold without the port margin, and so did not repair them again.

The abstract error is unchanged: 17 of 45 boundary paths over 10 ps, all
setup. On 12 paths into the partitions (``cmd_key``, ``cmd_wdata`` and
``scan_in``) the views read -40.7 to -16.9 ps, more pessimistic than flat
timing, and on 5 ``scan_out`` paths out of them +11.5 to +12.5 ps. Every
hold path is within 7.6 ps. The views' setup constraints are scalars,
characterised with every input at the 160 ps slew limit, which makes
them pessimistic at pins driven faster. The probe on
``u_bank3/cmd_key[2]`` gives the size: driven at 45.3 ps, the pin takes
35.2 ps of setup in the slow view, where the flat path from the pin
through five hold buffers to ``key_b1[2]`` times as 2.3 ps (with the same
clock arrival at the partition's pin). The same slow view written with
every input at 45 ps (``top_abstract.tcl`` with ``VIEW_INPUT_SLEW_PS=45``
in a scratch folder, on the same partition) gives the pin 9.6 ps, so the
slew limit accounts for 25.6 ps of the 32.9 ps gap. Views characterised
at a lower slew would need the top to hold every partition input to that
lower limit. The error on the ``scan_out`` paths was not diagnosed.

No release run from a clean checkout has built run 156.
