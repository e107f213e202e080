========================================
Run 007: partition ports on M4 alone
========================================

The top could place only the two north copies of the partition of run 005
(run 102): a copy flipped in y cannot put both its M4 and its M6 ports on
the top's tracks. The partition's ports were therefore moved to M4 alone,
``PIN_LAYERS = M4``, and the port group on the west edge was made 56 um
tall, since 484 ports two M4 tracks apart need 46.5 um. The floorplan check
now holds the ports to M4.

The figures before and after are listed in the following table. Both are
placed databases timed with ideal clocks, setup at SS and hold at FF.

================================== ==================== ====================
Figure                             Run 005              Run 007
================================== ==================== ====================
Port layers                        M4 and M6            M4
Port group height                  40 um                56 um
Setup WNS, TNS at SS               +39.8 ps, 0.0 ps     +91.6 ps, 0.0 ps
Hold WNS at FF                     +0.7 ps              -3.0 ps
Utilization                        53.2%                53.4%
SLVT share                         11.6%                11.7%
Floorplan check                    63 items passed      passed
================================== ==================== ====================

The worst setup path still runs from the ``rst_n`` port into the reset of a
``res_*`` register (+91.6 ps). The worst hold path at FF is a macro's write
data input (-3.0 ps), which hold repair after the clock tree covers. The
top's flipped copies now land on its tracks (run 107).
