==========================================
Run 001: bank cell count and the way count
==========================================

The first synthesis of ``exm_bank`` ran at ``WAYS`` = 4, the value in the
package at the time. The plan sizes a bank at 20,000 cells and sets ``WAYS``
within 3 to 6 to come nearest, so the same RTL was also synthesized at 3, 5
and 6 ways, each from a private copy in which only ``WAYS`` differed.

Settings were those of ``flow/exm_bank/config.mk``: flat synthesis with
``SYNTH_ARGS = -noabc``, the ABC speed script, no adder map, LVT, RVT and
SLVT cells, the SS libraries, ``DFFHQx4`` left out and clock gates inferred
with ``ICGx1_ASAP7_75t_R``. Yosys reported at 4 ways::

   8862  6.8E+03 cells
   Chip area for module '\exm_bank': 6800.742480

The counts are listed in the following table. Macros are counted as cells,
and the area column holds the standard cells alone.

====== ======== ====== ===== ======== ================= ======
Ways   Cells    Flops  ICGs  Buffers  Cell area (um2)   SLVT
====== ======== ====== ===== ======== ================= ======
3       7,136   1,489  10    228        975.9           15.0%
4       8,862   1,633  11    376      1,182.8           21.5%
5      10,095   1,777  12    483      1,325.7           20.5%
6      11,343   1,921  13    574      1,485.9           21.0%
====== ======== ====== ===== ======== ================= ======

Each way adds about 1,240 cells, and no accepted value reaches 20,000.
Six ways comes nearest, at 43% under the plan, so ``WAYS`` was set to 6 and
the planned bank size is corrected to about 11,300 cells. Nothing was added
to reach the estimate.

At 6 ways the macro row is three face-to-face pairs, 6 x 16.72 um plus three
10 um channels (130.3 um), and it sets the partition's width. The top then
needs three result macros.

Not checked here: the counts come from the RTL of that hour, and the bank
RTL has changed since. The synthesis of run 003 holds 2,023 flops after
scan replacement at 6 ways.
