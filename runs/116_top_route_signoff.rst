===================================================
Run 116: routed top, ECO and whole sign-off run
===================================================

Run 116 took run 115's global route (commit 8fc8ac5 placement, flow of
commit 90e97ec) through detailed routing, the top's ECO stage, the finish
and GDS on 12 threads, and the whole sign-off run followed. The RTL is that
of commit a323897. Report lines are in ``runs/excerpts_116.txt`` and the
sign-off run in ``runs/signoff_exm.txt``.

Detailed routing converged to 0 violations in 41 min, where run 114's had
stopped at 23 beside the result macro gap, so the placement of run 115 at a
density of 0.80 settled the route. The extraction of the routed database
read setup -66.8 ps and hold -3.9 ps, against +10.5 ps and +13.9 ps on the
global route's estimate.

The ECO stage upsized and split the slow clock leaves, repaired slew (121
cells resized, 97 buffers), setup (9 cells, mostly to a faster Vt) and hold
(128 buffers), and routed 29,767 nets again. The repair ended at +5.7 ps
setup and +5.1 ps hold on its own view, but the extraction after the reroute
read -32.2 ps and -0.2 ps. The resizer had no estimate source (EST-0027),
so every net it changed was timed with wire load models, which the kit's
Liberty leaves empty. A probe on the routed database showed that with the
global route as the source and the extraction read again over it, the
repair starts from the extracted -66.8 ps. Commit 00df76a makes that the
ECO's setting and raises the top's ECO margins to 30 ps setup and 10 ps
hold, to cover the reroute's drift. The reroute left one M2 spacing
violation at the middle result macro after 64 iterations; the ECO took
2 h 13 min.

The figures of runs 113 and 116 are listed in the following table.

====================================== ==================== ====================
Figure                                 Run 113              Run 116
====================================== ==================== ====================
Sign-off verdict                       FAIL, 23 passed      FAIL, 22 passed
Setup at SS, sign-off                  -14.2 ps, 2 ends     -32.2 ps, 8 ends
Hold at FF, sign-off                   +3.8 ps              -0.15 ps, 1 end
Slew misses at SS (320 ps)             62, worst 397 ps     5, worst 373 ps
Clock slew at TT (60 ps)               96 ps, 33 pins       69.8 ps, 19 pins
Gate-level runs                        0 of 24              22 of 24
Static drop VDD, VSS (1.6%)            3.25%, 2.50%         0.66%, 1.36%
Routing violations                     0                    1 (M2 spacing)
Level skew at SS, into copies (47 ps)  up to 177 ps         up to 57.5 ps
Idle over load power, TT and SS (15%)  16.5%, 19.3%         7.0%, 10.3%
Flat hold at FF                        -4.3 ps              -0.2 ps
RTL match, registers                   46 of 6,709          46 of 6,709
====================================== ==================== ====================

The static drop comes from a run of the IR check alone on run 116's final
database, since the whole run stopped on a feed point past the end of its
VDD strap. The power stage now keeps every feed point within its strap
(commit df5c209, 11 of 2,540 points left out), and the drop then passes
with the worst at the clock root buffer in the spine's centre. The feed
points over the bumps' footprints and the partition's supply pins in
pieces (run 114) are thereby judged.

The two gate-level misses are test aging from random start 2, on the
synthesized and the final netlist, with bench planning mismatches that the
RTL shows from the same start. The flat hold miss is the top's own
(``u_regs.mask_staged[29]`` into a scan input) and no boundary path misses.
The level skew misses are into three copies at SS, from ``cmd_wdata`` and
``cfg_seed`` registers whose clocks arrive early. The RTL match is
unchanged, and commit 0e82100 removes its cause (see the README); the top
has not yet been rebuilt from that RTL.

Not run: the own reset and latency simulations on this layout (they run on
the RTL in CI), and a second draw of the DRC windows.
