============================================
Villena-EXM interface and register reference
============================================

.. sectnum::

This document specifies what is seen at the ports and registers of the
expectation matcher ``exm`` and of its bank partition ``exm_bank``. It is
complete enough to verify the design from. Times are counted in rising edges of
``clk`` from the edge that accepts a transfer at a port, which is edge 0. An
output said to be driven in cycle ``n`` comes from a register loaded at edge
``n`` and is sampled by the receiver at edge ``n + 1``.

Top-level ports
===============

Clocks, resets and scan
-----------------------

The clock, reset and scan ports are listed in the following table. All of them
enter on the south edge.

================ ===== ===== ==========================================================
Port             Dir   Width Description
================ ===== ===== ==========================================================
``clk``          in    1     Core clock, 941 ps in mode ``func``, 10 ns in mode ``shift``
``rst_n``        in    1     Core reset, active low, asynchronous at the pin
``ring_clk``     in    1     Register ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``   in    1     Ring reset, active low, asynchronous at the pin
``scan_en``      in    1     Scan shift enable; opens every clock gate
``scan_in``      in    21    Scan chain inputs
``scan_out``     out   21    Scan chain outputs
================ ===== ===== ==========================================================

Each reset passes through a two-stage synchronizer in its own clock domain,
at both edges. The ring's synchronizer output is the synchronous reset of the
ring domain. The core's is registered once more to give the core reset, and
the readies close from the synchronizer output, so that they are 0 in every
cycle in which the core reset is asserted. ``rst_n`` must be held low for at
least five ``clk`` cycles and ``ring_rst_n`` for at least four ``ring_clk``
cycles.

The scan chains are assigned as follows. Chains 0 to 15 belong to the bank
partitions (``scan_in[4b+c]`` is chain ``c`` of bank ``b``), chains 16 to 19
hold the top's ``clk`` registers and chain 20 holds the top's ``ring_clk``
registers. In mode ``func``, ``scan_en`` is 0 and the scan outputs carry no
meaning.

Lookup request and response
---------------------------

The lookup ports are on the north edge. They are listed in the following
table.

====================== ===== ===== ===================================================
Port                   Dir   Width Description
====================== ===== ===== ===================================================
``lkp_req_valid``      in    1     Request valid
``lkp_req_ready``      out   1     Request ready, driven from a register
``lkp_req_key``        in    104   IPv4 five-tuple (see `Key format`_)
``lkp_req_tag``        in    16    Tag, returned with the response
``lkp_rsp_valid``      out   1     Response valid, one cycle per response
``lkp_rsp_tag``        out   16    Tag of the request answered
``lkp_rsp_hit``        out   1     1 when an entry was found
``lkp_rsp_pattern``    out   3     Pattern of the entry found, 0 on a miss
``lkp_rsp_result``     out   32    Translation result of the entry, 0 on a miss
====================== ===== ===== ===================================================

A request is accepted in every cycle in which ``lkp_req_valid`` and
``lkp_req_ready`` are both 1. The response port has no ready. At most one
response leaves per cycle, and responses leave in any order. Every accepted
request gets exactly one response unless a core reset intervenes.

Insert and age tick
-------------------

The insert and age tick ports are on the south edge. They are listed in the
following table.

================ ===== ===== ==========================================================
Port             Dir   Width Description
================ ===== ===== ==========================================================
``ins_valid``    in    1     Insert valid
``ins_ready``    out   1     Insert ready, driven from a register
``ins_data``     in    148   Insert word (see `Insert word`_)
``ins_done``     out   1     One-cycle pulse for each accepted insert
``ins_full``     out   1     With ``ins_done``: 1 when the entry was not stored
``age_tick``     in    1     One-cycle pulse every 1 ms
================ ===== ===== ==========================================================

Exactly one insert is in flight at a time. ``ins_ready`` is 0 from the
acceptance edge and rises in the cycle after ``ins_done``, unless a clearing
sweep holds it at 0.

Register ring
-------------

The register ring ports are on the south edge and are clocked by
``ring_clk``. They are listed in the following table.

==================== ===== ===== ====================================================
Port                 Dir   Width Description
==================== ===== ===== ====================================================
``ring_in_valid``    in    1     Word valid from the previous node
``ring_in_data``     in    16    Word from the previous node
``ring_out_valid``   out   1     Word valid to the next node
``ring_out_data``    out   16    Word to the next node
==================== ===== ===== ====================================================

Formats
=======

Key format
----------

The 104-bit key holds the IPv4 five-tuple in the following fields.

============ ======= ==================
Bits         Width   Field
============ ======= ==================
103:72       32      Source address
71:40        32      Destination address
39:24        16      Source port
23:8         16      Destination port
7:0          8       Protocol
============ ======= ==================

Pattern 0 is the exact key. Patterns 1 to 4 apply the pattern's 104-bit mask
with a bitwise AND. A stored entry holds its key already masked with the mask
of its pattern.

Insert word
-----------

The insert word ``ins_data`` has the following fields.

============ ======= ==========================================================
Bits         Width   Field
============ ======= ==========================================================
147:44       104     Key (masked on storage with the mask of the pattern)
43:12        32      Translation result
11:9         3       Pattern, 0 (exact) to 4; 5 to 7 are refused as full
8            1       One-shot flag
7:0          8       Lifetime in age units
============ ======= ==========================================================

Way word
--------

Each way of each bucket holds one 128-bit word with the following fields.

============ ======= ==========================================================
Bits         Width   Field
============ ======= ==========================================================
103:0        104     Masked key
106:104      3       Pattern
107          1       Valid
108          1       One-shot
119:109      11      Expiry stamp
127:120      8       Check bits
============ ======= ==========================================================

The all-zero word is a correct codeword and is the invalid entry that clearing
and invalidation write.

Result word
-----------

The result memory holds one 39-bit word per entry: the 32-bit translation
result in bits 31:0 and seven check bits in bits 38:32.

SEC-DED codes
-------------

Both words use an extended Hamming code. The data bits are placed at the
positions 1 to N of a Hamming code that are not powers of two, in increasing
order, so data bit 0 takes position 3, data bit 1 position 5 and so on. Check
bit ``i`` is the parity of the data bits whose position has bit ``i`` set. The
last check bit is the parity of all data and check bits.

============ ======== ============ ================= ==========================
Word         Data     Positions    Hamming checks    Overall parity
============ ======== ============ ================= ==========================
Way          119:0    1 to 127     bits 126:120      bit 127
Result       31:0     1 to 38      bits 37:32        bit 38
============ ======== ============ ================= ==========================

The syndrome is the Hamming check recomputed from the stored data, XORed with
the stored Hamming check bits. With the overall parity of the whole stored
word, the word is decoded as follows.

================= ================= ===========================================
Syndrome          Overall parity    Outcome
================= ================= ===========================================
0                 0                 No error
any               1                 Single error at the syndrome's position
                                    (overall parity bit if the syndrome is 0),
                                    corrected; uncorrectable if the position
                                    lies beyond the word
nonzero           0                 Double error, uncorrectable
================= ================= ===========================================

Every syndrome names a bit of the way word, so only a result word can have a
single-error position beyond the word.

Bucket hash
-----------

Each bank computes its bucket from its 64-bit seed ``S``, the pattern ``P``
and the masked key ``K`` in two rounds. ``SUB`` applies the 4-bit S-box
``C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` to each of 16 nibbles. ``PERM`` moves bit
``i`` to bit ``16 i mod 63`` for ``i`` below 63 and keeps bit 63. ``ROTL2``
rotates a 64-bit word left by two bits, and ``rotl8(x, k)`` rotates a byte
left by ``k`` bits.

.. code-block:: text

   a      = K[63:0] ^ S
   b      = {21'b0, P, K[103:64]} ^ {S[31:0], S[63:32]}
   round1 = SUB(a), SUB(b)
   u      = SUB(PERM(SUB(a)) ^ ROTL2(PERM(SUB(b))))
   bucket = rotl8(u[7:0], 0) ^ rotl8(u[15:8], 1) ^ ... ^ rotl8(u[63:56], 7)

The S-box makes the hash nonlinear in the key, so keys that collide in one
bank are spread independently in the others. ``PERM`` sends the four bits of
a nibble to four nibbles of one parity, so the byte rotations of the fold are
needed to let every nibble reach all eight bucket bits. Without them, keys
that differ only in a port reach at most 128 buckets.

The reset values of the seeds are listed in the following table.

====== ==========================
Bank   Seed at reset
====== ==========================
0      ``64'h9e3779b97f4a7c15``
1      ``64'hc2b2ae3d27d4eb4f``
2      ``64'h165667b19e3779f9``
3      ``64'hd6e8feb86659fd93``
====== ==========================

Register ring protocol
======================

Frames
------

A frame is three 16-bit words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` at 1. The first valid word after a cycle with
``ring_in_valid`` at 0 is the header. In a run of more than three valid words,
the words after the third are forwarded unchanged. The words are listed in the
following table.

====== ============ ==========================================================
Word   Bits         Field
====== ============ ==========================================================
0      15:8         Hop count
0      7:6          Operation: 0 read, 1 write, 2 and 3 reserved
0      5:4          Status: 0 pending, 1 done, 2 not performed, 3 bad address
0      3:0          Zero
1      15:0         Register address
2      15:0         Write data, or read data on the way back
====== ============ ==========================================================

Addressing and forwarding
-------------------------

A word on ``ring_in_*`` in ``ring_clk`` cycle ``c`` leaves on ``ring_out_*`` in
cycle ``c + 10``, valid and data alike. ``ring_out_data`` is 0 while
``ring_out_valid`` is 0. A node acts only on a pending frame.
If the hop count is not zero, the node forwards the frame with the hop count
decremented by one. If it is zero, the node performs the access and forwards
the frame with the status set, and for a read with word 2 replaced by the
register's value. A frame that
is not pending is forwarded unchanged. A run of valid words that is shorter
than three is forwarded unchanged and performs nothing. Consecutive frame
headers must be at least 16 ``ring_clk`` cycles apart. A frame for this node
that arrives while the previous access is still in progress is not performed.

Outcomes of an access are listed in the following table.

============================================= ====== ===============================
Case                                          Status Word 2 returned
============================================= ====== ===============================
Read or write performed                       1      read value, or write data
Previous access still in progress             2      0 for a read, write data
Core in reset, or core reset during access    2      0 for a read, write data
Unknown address, or write to a read-only
register                                      3      0 for a read, write data
Reserved operation                            3      unchanged
============================================= ====== ===============================

During a core reset every read and write gets status 2, whatever its
address. Register accesses are performed during a clearing sweep. An access
whose status is 2 has not changed any register. The registers live in the
``clk`` domain, and a write takes effect within 12 ``ring_clk`` cycles of its
header entering the node.

Registers
=========

All registers are 16 bits wide and are reset by the core reset. A ring reset
alone changes no register. The register map is given in the following table.

=========== ============== ==== =========== ===================================================
Address     Name           Type Reset       Description
=========== ============== ==== =========== ===================================================
0x00        STATUS         RO   --          [0] clearing sweep pending or running, [1] insert
                                            in flight, [2] any lookup context in use,
                                            [15:3] read 0
0x01        CONTROL        RW   0x0000      [0] clear request, set by writing 1, [15:1] read 0
0x02        PATTERN_EN     RW   0x0000      [3:0] enable of patterns 1 to 4, [15:4] read 0
0x03        AGE_UNIT       RW   0x03E8      Age ticks per age unit; 0 is taken as 1
0x04        SCAN_IVL_LO    RW   see below   Cycles between scanner reads, bits 15:0
0x05        SCAN_IVL_HI    RW   see below   Cycles between scanner reads, bits 31:16;
                                            an interval of 0 stops the scanner
0x06        ECC_WAY        RW   0x0000      [6:0] bit A, [7] flip A, [14:8] bit B, [15] flip B
0x07        ECC_RESULT     RW   0x0000      [5:0] bit A, [6] flip A, [13:8] bit B, [14] flip B,
                                            [7] and [15] read 0
0x10-0x16   MASK1_0..6     RW   0xFFFF      Staged mask of pattern 1, bits 16w+15:16w
0x18-0x1E   MASK2_0..6     RW   0xFFFF      Staged mask of pattern 2
0x20-0x26   MASK3_0..6     RW   0xFFFF      Staged mask of pattern 3
0x28-0x2E   MASK4_0..6     RW   0xFFFF      Staged mask of pattern 4
0x30-0x3F   SEED0_0..3 ..  RW   seed table  Staged seed of bank b, word w at 0x30 + 4b + w,
            SEED3_0..3                      bits 16w+15:16w
0x80-0x89   PROBES0..4     RO   0           Lookup probes of pattern p, replays included,
                                            32 bits at 0x80 + 2p
0x90-0x99   HITS0..4       RO   0           Lookups answered with a hit on pattern p, 32 bits
                                            at 0x90 + 2p
0xA0        INSERTS        RO   0           Accepted inserts, those above pattern 4 included
0xA2        INS_FULL       RO   0           Inserts answered with ``ins_full``
0xA4        REPLAYS        RO   0           Probes replayed because a bucket was locked, or
                                            because a one-shot hit found no free lock
0xA6        WAY_CORR       RO   0           Way words read with a corrected error, counted per
                                            way on every read
0xA8        WAY_UNCORR     RO   0           Way words read with an uncorrectable error,
                                            counted per way on every read
0xAA        RES_CORR       RO   0           Result words with a corrected error, counted for
                                            answered hits only
0xAC        RES_UNCORR     RO   0           Result words with an uncorrectable error, counted
                                            for answered hits only
0xAE        EXPIRED        RO   0           Expired entries invalidated by the aging scanner,
                                            with or without a corrected error
0xB0        CONSUMED       RO   0           One-shot entries invalidated after a hit, also
                                            when a double error in the result answers the
                                            lookup as a miss
=========== ============== ==== =========== ===================================================

For mask word 6 only bits 7:0 are stored; bits 15:8 read as 0. The reset value
of SCAN_IVL is ``1062500 * 1000 / (256 * WAYS)``, rounded down, which gives one
full sweep of the table per age unit at the reset AGE_UNIT.

CONTROL[0] is set by a ring write of 1 and returns to 0 in the cycle in which
the readies rise at the end of the sweep. Writing 0 has no effect, and
writing 1 while it reads 1 starts no second sweep. CONTROL reads 0 after a
core reset, while STATUS[0] reads 1 for the sweep that follows the reset.
Outside a core reset, STATUS[0] is 1 in exactly the cycles in which a sweep
holds the readies at 0. STATUS[1] is 1 from cycle 0 of an insert through the
cycle of its ``ins_done``. STATUS[2] is 1 from cycle 0 of a lookup through
the cycle before its response.

Each counter is 32 bits wide and wraps. One holding register, reset to 0,
serves all counters. Reading the low word of a counter at its even address
returns bits 15:0 and copies bits 31:16 into the holding register, and a read
of any odd counter address returns the holding register. A counter read
returns the value before any update in the same ``clk`` cycle.

ECC test control
----------------

ECC_WAY and ECC_RESULT inject errors for test. A flip bit that is set arms the
injection. Both registers are sampled at edge 1 of each insert, counted from
its acceptance, so an insert uses the values that they hold in cycle 0. If
that insert is stored, its way word (ECC_WAY) or result word (ECC_RESULT) is
written with the sampled armed bits inverted after the check bits are
computed, and the flip bits of that register read 0 from the cycle after
``ins_done``. An insert answered with ``ins_full`` leaves the flips
armed, and the insert read always probes the true key. Two armed bits that are
different give a double error, and two equal ones cancel. Bit indices beyond
the word are ignored.

Staging and the clearing sweep
------------------------------

Masks and seeds are written into staging registers, and lookups and inserts
keep using the active copies. A clear request drains the matcher and then
copies every staged mask and seed into its active copy and writes the invalid
word into every way of every bucket of every bank. PATTERN_EN is not staged.
A lookup uses the enables that were set in the cycle in which it was accepted.

Both readies are driven from registers. They are 0 from the cycle after
CONTROL[0] becomes 1, so a request or insert accepted in the cycle in which it
becomes 1 is still completed before the sweep. They rise again in the cycle
in which CONTROL[0] returns to 0, and a write of 1 in that cycle lowers them
again one cycle later.

Behaviour
=========

Lookup
------

A lookup probes the exact key (pattern 0) first and then each enabled pattern
in increasing order, with the key masked by that pattern's mask, and stops at
the first probe that finds a valid entry of the same pattern and masked key.
It is answered with ``lkp_rsp_hit`` 1, the pattern and the result of that
entry, or with ``lkp_rsp_hit`` 0 after the last enabled pattern missed. An
entry that is past its expiry but has not been removed by the scanner yet
still hits.

An uncontended exact hit is answered with ``lkp_rsp_valid`` at 1 in cycle 11,
whichever bank holds the entry. A miss is answered in the cycle in which a hit
on its last probe would be, so in cycle 11 for a lookup that probes pattern 0
alone. Each further pattern that a lookup tries adds at least 9 cycles. A
probe that finds one of its four buckets locked is issued again with the same
pattern. ``lkp_req_ready`` is 0 while all 16 lookup contexts are in use,
during a core reset, and during a clearing sweep (see `Staging and the
clearing sweep`_). It rises in the cycle in which the response that frees a
context is driven.

One-shot entries
----------------

A hit on a one-shot entry invalidates that entry. The entry's bucket is locked
from the hit until the invalidation is written, and a probe of a locked bucket
is issued again, so a one-shot entry is answered as a hit exactly once. If no
lock can be taken the probe is issued again and the request is not answered
yet.

Insert
------

An insert reads its bucket in all four banks. If a valid entry with the same
pattern and masked key exists, it is overwritten in place with the new result,
one-shot flag and expiry. Otherwise the entry is stored in the bank with the
fewest valid ways in its bucket, the lowest-numbered bank on ties, at the
lowest-numbered free way. If every way of all four buckets is valid, or the
pattern is above 4, nothing is stored and ``ins_done`` pulses with
``ins_full`` at 1. The expiry stamp is the age counter plus the lifetime. A
lookup accepted after ``ins_done`` finds the entry.

The cycle of ``ins_done`` is given in the following table for an insert that
meets no lock and waits for no issue slot, counted from its acceptance. A
locked bucket, a full lock table or a busy slot delays a stored or full
insert.

====================================== ============ ==================
Outcome                                ``ins_full`` ``ins_done`` cycle
====================================== ============ ==================
Stored, as a new entry or in place     0            21
Every way of all four buckets valid    1            11
Pattern above 4                        1            1
====================================== ============ ==================

Aging
-----

The age counter is 11 bits wide, starts at 0 after a core reset and advances
by one every AGE_UNIT pulses of ``age_tick``. The scanner reads one (bucket,
way) position in all banks every SCAN_IVL cycles and steps through the
positions in the order bucket 0 way 0, bucket 0 way 1, and so on. An entry is
expired when the age counter minus its stamp, modulo 2048, lies between 1 and
1023. The scanner invalidates expired entries and writes back words that a
bank reported in error: the corrected word for a single error and the invalid
word for a double error. Where several banks need a write at one position,
the scanner writes the lowest-numbered one and reads the position again.

A new AGE_UNIT applies to the unit in progress, which ends at the first tick
at which its count of ticks reaches the new value, so at the next tick when
the value was lowered to the count or below. A new SCAN_IVL applies to the
interval in progress, so the next read is due as soon as the cycles counted
reach it.

A scanner pass, 256 x ``WAYS`` positions of at least SCAN_IVL cycles each,
must take fewer than 1,023 age units. Otherwise an entry that expires just
after the scanner has read its position is never seen expired, and it counts
as live again from 1,024 units past its stamp. The registers accept values
that break this limit.

ECC errors
----------

A single-bit error in a way word is corrected before the compare, so the entry
still hits. A word with a double-bit error counts as invalid, so it misses and
a new insert may take its way. No operation is repeated because of an ECC
error. A result word with a single error is answered corrected. A result word
with a double error is answered as a final miss with no further patterns
tried, and a one-shot entry is still invalidated. Every error is counted.

Requests that meet
==================

The outcome where requests can meet on one address or resource is given in the
following table.

=================================================== ========================================================
Case                                                Outcome
=================================================== ========================================================
Two lookups of one key                              Both are answered alike, in either order; for a one-shot
                                                    entry exactly one is answered as a hit
Lookup and insert of one key                        A lookup accepted after ``ins_done`` hits; one accepted
                                                    before it may hit or miss. A one-shot entry is answered
                                                    as a hit exactly once, so a lookup accepted after
                                                    ``ins_done`` misses if an earlier one took the entry.
Lookup of a key whose bucket in one bank is locked  The probe is issued again with the same pattern until
for the write of another entry (insert, consume or  the write has passed, and each issue counts in REPLAYS
scanner write)                                      and in PROBES of that pattern. The response is the one
                                                    that the table gives without the write.
One-shot hit and its invalidation                   No lookup is answered with the entry after its hit
One-shot hit while all 8 locks are taken            The probe is issued again and counted in REPLAYS, and
                                                    the lookup is answered only when it takes a lock, so
                                                    the entry is still answered as a hit exactly once
Insert that must store while all 8 locks are taken  The read is issued again, and ``ins_done`` comes
                                                    later. An insert whose four buckets are full takes no
                                                    lock and is answered with ``ins_full`` as usual.
Lookup of an expired entry that the scanner         A hit or a miss. The order is free.
removes
Lookup of an entry whose single error the scanner   A hit with the corrected result in either order.
repairs                                             WAY_CORR counts the reads made before the repair.
Scanner write and an insert on one bucket or one    The two are ordered by the bucket lock; the insert's
entry                                               entry survives unless it is expired or in error. An
                                                    update of an entry that the scanner removes is stored,
                                                    in place or as a new entry.
Insert whose four buckets are full while the        Stored in the freed way, or answered with ``ins_full``
scanner frees a way in one of them                  when its read came first. The order is free.
Two inserts                                         Impossible, one insert is in flight at a time
Ring read and counter update in one cycle           The read returns the value before the update
Seed or mask write during traffic                   No effect until the next clearing sweep
Pattern enable write during traffic                 Applies to lookups accepted after the write takes
                                                    effect. A lookup accepted within 12 ``ring_clk`` cycles
                                                    of the header entering the node may use the old or the
                                                    new enables.
Clear request during traffic                        Readies fall, requests and the insert already accepted
                                                    are completed, then the sweep runs
Clear request during a sweep                        No second sweep runs, and masks and seeds written after
                                                    the sweep copied them stay staged
Ring write of 1 to CONTROL in the cycle in which    The write is kept and a new sweep follows. The readies
the sweep ends                                      are 1 for one cycle between the sweeps, and a transfer
                                                    accepted then is completed before the new sweep
Mask or seed write in the cycle in which the sweep  The value stays staged until the next sweep. A write
copies the staged values                            that takes effect in an earlier cycle of the drain,
                                                    even the one just before the copy, is copied by this
                                                    sweep.
Ring write of ECC_WAY or ECC_RESULT while an        The insert uses the value held in its cycle 0. If
insert is in flight                                 that value armed a flip of the register and the insert
                                                    is stored, the register's flip bits read 0 from the
                                                    cycle after ``ins_done``, flips written since included.
                                                    Otherwise the written value is kept for the next
                                                    insert.
Ring write of ECC_WAY or ECC_RESULT in the cycle    The written value is kept
in which an insert clears its flips
=================================================== ========================================================

Resets
======

A reset of one domain alone has the following effects.

================ ==============================================================
Reset            Effect
================ ==============================================================
Core reset       Every ``clk`` register, the registers and counters included,
                 returns to its reset value. Lookups and the insert in flight
                 are dropped without a response or ``ins_done``. Ring frames
                 keep flowing. Accesses get status 2 during the reset, and so
                 does an access whose request was already up when the reset
                 ended. After the reset a clearing sweep runs, with both
                 readies at 0.
Ring reset       The ring node returns to idle. Words on ``ring_in_*`` are
                 dropped exactly while ``ring_rst_n`` is low at the pin and
                 count as idle cycles, so the first word taken after the
                 reset is a header. ``ring_out_valid`` falls in the third
                 ``ring_clk`` cycle after ``ring_rst_n`` goes low at the pin.
                 The words due in the two cycles before ``ring_out_valid``
                 falls leave as forwarded.
                 Frames in the node are lost, and an access already passed to
                 the ``clk`` domain may or may not be performed. Lookups,
                 inserts and registers are not affected.
================ ==============================================================

The sweep after a core reset starts in the first cycle in which the core
reset is released, which is three or four ``clk`` edges after ``rst_n`` rises
at the pin. Counted from that cycle, ``lkp_req_ready`` and
``ins_ready`` rise in cycle 268. A ring frame may enter in the first cycle
after a ring reset ends.

When ``rst_n`` falls, the core reset acts at the fourth ``clk`` edge after
``rst_n`` goes low at the pin, and both readies are 0 from the third edge.
A transfer can therefore still be accepted at the first three edges. It is
dropped by the reset, unless it is answered before the reset acts, as an
insert whose pattern is above 4 is with ``ins_done`` and ``ins_full`` in
its cycle 1.

Bank partition ports
====================

The partition ``exm_bank`` has the ports in the following table. Every
``cmd_*`` input and ``res_*`` output is registered at the partition's edge.

===================== ===== =========== ================================================
Port                  Dir   Width       Description
===================== ===== =========== ================================================
``clk``               in    1           Gated core clock from the top
``rst_n``             in    1           Synchronous reset from a top register
``scan_en``           in    1           Scan shift enable
``scan_in``           in    4           Scan chain inputs
``scan_out``          out   4           Scan chain outputs
``cfg_seed``          in    64          Active hash seed, changes only in a sweep
``cmd_op``            in    3           0 none, 1 probe, 2 scan read, 3 write, 4 clear
``cmd_key``           in    104         Masked key (probe)
``cmd_pattern``       in    3           Pattern (probe)
``cmd_bucket``        in    8           Bucket (scan read, write, clear)
``cmd_way``           in    3           Way (scan read, write)
``cmd_wdata``         in    128         Way word (write)
``res_hit``           out   WAYS        Valid entry of equal key and pattern, per way
``res_valid``         out   WAYS        Valid bit per way, after correction
``res_corrected``     out   WAYS        Single error corrected, per way
``res_uncorrectable`` out   WAYS        Double error, per way
``res_bucket``        out   8           Bucket read
``res_rdata``         out   128         Lowest hitting way of a probe or addressed way
                                        of a scan read, corrected, else 0
===================== ===== =========== ================================================

An operation on ``cmd_*`` in cycle ``n`` is answered on ``res_*`` in cycle
``n + 5``. A probe hashes its key, reads every way of the bucket and returns
the hashed bucket on ``res_bucket``. A scan read reads way ``cmd_way`` of
bucket ``cmd_bucket`` and returns ``cmd_bucket``. Its ``res_hit`` is 0, because
only a probe compares a key, and the flags of the other ways are 0. A scan
read of a word with a double error returns the word as read, uncorrected,
while a probe never selects such a way. A write stores ``cmd_wdata`` at one
way, and a clear stores the invalid word at every way of one bucket. A
``cmd_way`` of ``WAYS`` or above accesses no way, so a scan read to it gives
zero flags and a zero ``res_rdata`` with ``res_bucket`` still equal to
``cmd_bucket``. Operation codes 5 to 7 act as none. For operations other than
probe and scan read, ``res_*`` is 0. Operations take effect in the order in
which they arrive.

Operations on ``cmd_*`` while ``rst_n`` is low are ignored. A write or clear in
the three cycles before ``rst_n`` falls may or may not be stored, so the ways
that it addresses must be written again after the reset.

The ``res_*`` registers keep their last value while the partition clock is
stopped. The clock must therefore run for the five edges after the cycle in
which an operation is on ``cmd_*``, and ``res_*`` is meaningful only in the
cycle in which the answer is due.
