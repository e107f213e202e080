==================================================
Runs 107 and 108: the top on the committed partition
==================================================

Runs 103 to 106 read views of a partition placement repeated in a scratch
folder. Run 107 read the views of the committed partition of run 007, with
its ports on M4, and placed all four copies on the top's tracks. Its setup
WNS at SS was -49.5 ps, 2.5 ps short of the placed-timing target:

   Startpoint: ring_request_address[2]$_DFFE_PP_
   Endpoint: ring_response_data[11]$_DFFE_PP_
                                -49.5   slack (VIOLATED)

The ring node holds the request's address in ``ring_clk`` registers at the
south edge, and the register block's read multiplexer read it straight
across the crossing, inside the one-period bound of the handshake paths.
The ring target now copies address, write flag and data into ``clk``
registers in the cycle after it sees the request, and performs the access
one cycle later. The crossing then ends at those registers, and the read
multiplexer is an ordinary ``clk`` path. The handshake keeps two
``ring_clk`` cycles of margin, and the twelve bench runs pass unchanged.

The first placement of run 108 stopped in legalization (DPL-0036): one
capture register of ``res_rdata``, drawn towards a partition's pins, was
more than the default 27 um from a free site. ``detailed_placement`` now
allows 60 um.

The figures before and after are listed in the following table, with ideal
clocks, setup at SS and hold at FF.

================================== ==================== ====================
Figure                             Run 107              Run 108
================================== ==================== ====================
Ring accesses                      address read across  copied into clk
                                   the crossing         registers first
Setup WNS at SS                    -49.5 ps             +2.9 ps
Setup TNS at SS                    -64.8 ps             0.0 ps
Hold WNS at FF                     +0.1 ps              +0.3 ps
Worst setup path                   ring read-back       32-bit counter
                                                        increment
Cells placed (with taps)           26,855               26,855
================================== ==================== ====================

The worst paths of run 108 are the increment of a 32-bit counter (+2.9 ps)
and the lock table's bucket compare from the one-slot-ahead register
(+36.0 ps). Both are single-cycle paths of the RTL with little margin, and
the counters are the first candidates for a split carry if the clock tree
or routing takes the margin. Not run: the clock tree, routing and mode
``shift`` on the top.
