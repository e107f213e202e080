==================================================
Run 104: unit regions and the placement density
==================================================

Run 103 placed the top with no placement constraint on its units, at a
target density of 0.60, and met setup at SS with +12.5 ps. The flops were
then counted against the result macros' extent in y (64.5 to 231.1 um).
The lookup contexts stood 84% north of the macros and the response 72%,
the insert unit 71% south and the ring node 100% south, as planned. The
608 counter flops stood 92% north, and the scanner's flops sat at mid-height
beside the capture registers, against the floorplan, which puts both south.

Run 104 added two regions that guide global placement: one north of the
macros for the contexts and the response, one south of them for the insert,
scanner, counter and ring units. Only flops carry unit names after flat
synthesis, so the regions hold flops and the logic between them follows.
The legalizer takes every region as a fence and failed on the unnamed logic
that global placement had put beside the members::

   [INFO DPL-0034] Detailed placement failed on the following 707 instances:
   [ERROR DPL-0036] Detailed placement failed.

The regions are therefore removed after the second global placement, before
repair and legalization. With that, run 104 placed every unit on its side
but missed setup by 212 ps. Its worst path is the increment of one 32-bit
counter, a chain of ten OR gates after ``counter_value[320]``::

   counter_value[320]$_SDFFE_PN0P_/QN ... _39784_/Y (AND3x1_ASAP7_75t_R)
   1076.4   data arrival time
    864.4   data required time
   -212.1   slack (VIOLATED)

The gates of that chain lay between y = 5 and 72 um, across the whole south
region, and global placement warned that 0.60 was too low for the free
area (GPL-0302). The region's members were spread over it at the target
density, and the spine's cells fill only about a quarter of its free rows.
Run 105 left the counters free, which put them between the macros at
mid-height, and was worse. The register read-back from the ring's held
address (``ring_request_address`` to ``ring_response_data``, within the
941 ps bound of the crossing) arrived at 1188.9 ps, and the core reset tree
from ``u_core_reset_sync.released`` took twelve buffers to the staging
registers.

Run 106 kept the regions of run 104 and raised the target density to 0.80,
which keeps each unit compact. It was made by ``make top-place`` and is the
source of the figures in the runs table. The figures of the four runs are
listed in the following table, at SS for setup and at FF for hold, with
ideal clocks.

============================ ========== ========== ========== ==========
Figure                       Run 103    Run 104    Run 105    Run 106
============================ ========== ========== ========== ==========
Unit regions                 none       all        no count.  all
Target density               0.60       0.60       0.60       0.80
Setup WNS (ps)               +12.5      -212.1     -271.3     +62.6
Setup TNS (ps)               0.0        -868.9     -24,328.3  0.0
Hold WNS (ps)                +3.6       +0.4       +0.2       +0.5
Counter flops south          0%         100%       0%         100%
Scanner flops south          0%         100%       100%       97%
============================ ========== ========== ========== ==========

Weakness: slack at this stage moves by more than 300 ps with placement
settings, because three RTL paths are long for one cycle at SS. They are
the ring read-back multiplexer under the crossing bound (+62.6 ps in run
106), the 32-bit counter increment (+66.0 ps) and the core reset fanout
from one synchronizer to about 6,600 flops. Only ``repair_design`` ran, and
no timing repair, clock tree or routing has been run on the top.
