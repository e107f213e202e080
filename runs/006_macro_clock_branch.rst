=====================================
Run 006: way macro clock branches
=====================================

The clock tree stage builds the register tree with the six way macros
taken off the clock net, and then hangs their ``clk`` pins on that tree.
Left on the net, the macros would get a tree of their own that the tree
builder balances apart from the flops they exchange data with. The first
two attempts hung the pins on the nearest ungated leaf net and showed how
far the macros are from it. The ``clk`` pin of each macro is at the north
end of its channel, 85 um above the logic strip, and the nearest flop on
the ungated tree was 60 to 150 um away::

   cts: g_way\[0\].u_way.u_ram.u_macro clk on clknet_leaf_22_clk_regs, nearest pin 63.2 um away
   cts: g_way\[1\].u_way.u_ram.u_macro clk on clknet_leaf_22_clk_regs, nearest pin 10.0 um away
   [INFO RSZ-0048] Inserted 3 buffers in 1 nets.

All six pins then hung on one leaf in a chain, and the last macro was
clocked at 459 ps against 216 ps at the earliest flop (SS). The B4 read
path (macro to syndrome register) lost that skew, and the macro inputs
needed 2,573 hold buffers. One buffer per macro pair, fed from the parent
of the nearest leaf, still clocked the macros at 363 ps.

The stage now gives each face-to-face pair a branch of two BUFx12 cells,
one at the tap and one between the two ``clk`` pins. The tap is chosen on
the path from the port to the nearest leaf, as the net whose arrival plus
the branch delay comes nearest a target, and the branch delay is measured
and the tap moved once more. The target is the mean flop clock arrival at
SS plus ``MACRO_CLOCK_OFFSET``. With an offset of +30 ps, the B4 read path
had 62 ps of setup slack and the B3 address path 139 ps, so the offset was
set to -10 ps, near the middle::

   cts: mean flop clock arrival 286.9 ps at SS, macro target 276.9 ps
   cts: round 1 pair 0 tap clk_regs at 155.5 ps, macro clock 265.9 ps
   cts: round 1 pair 1 tap clk_regs at 155.5 ps, macro clock 281.6 ps
   cts: round 1 pair 2 tap delaynet_10_clk at 127.8 ps, macro clock 292.3 ps

The attempts are compared in the following table, after timing repair in
the clock tree stage, with placement parasitics. Setup is taken at SS and
hold at FF. The first two ran on the placement of run 005. The last two ran
on a placement rebuilt after the bucket hash change of commit 5367015, whose
ideal-clock setup WNS is +90.6 ps in place of +39.8 ps.

================================ =========== =========== =========== ===========
Figure                           Leaf chain  Pair buffer Branch +30  Branch -10
================================ =========== =========== =========== ===========
Macro clock at SS (ps)           up to 459   up to 363   303 to 322  266 to 292
Setup WNS at SS (ps)             +10.1       +12.3       +48.9       +48.7
Hold WNS at FF (ps)              +11.0       +12.6       +13.3       +12.0
Hold buffers inserted            2,573       2,289       2,031       1,835
Standard cells after repair      15,262      14,977      15,248      15,052
================================ =========== =========== =========== ===========

The branch of -10 ps is the one that the flow keeps, and the later stages
start from it.

A weakness remains at FF. The branch trunk is up to 150 um of unbuffered
wire, whose delay does not shrink at FF as the cell delays of the tree do.
After global routing, the macro of way 5 was clocked at 254 ps at FF against
152 ps at the ``ram_ce`` register that drives it, and hold repair spends
most of its buffers on the macro inputs. Repeaters along the trunk would
let the branch follow the corner. This has not been tried.
