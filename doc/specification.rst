================================
Villena-EXM block specification
================================

.. sectnum::

Villena-EXM is the expectation matcher of a carrier-grade NAT device. A flow
that misses the session table is looked up among the expectations that ALGs
created: the exact 104-bit IPv4 five-tuple first, then up to four masked
variants, one per enabled wildcard pattern, stopping at the first hit. The
block runs at 1.0625 GHz (941 ps) in ASAP7 and is built in two levels: the top
``exm`` and four copies ``u_bank0`` to ``u_bank3`` of the hardened bank
partition ``exm_bank``. Ports, registers and word formats are specified in the
interface reference.

Function
========

The table is d-left with four sub-tables, one per bank partition. Each
sub-table has 256 buckets of ``WAYS`` ways, and each way of a bank is one
256x128 macro. Every probe hashes the masked key with each bank's own seed and
reads one bucket in all four banks, so a key can be held in any of the four
buckets that its hashes select.

A lookup is held in one of 16 lookup contexts from its acceptance until its
response. Its probes use pattern 0 first and then each pattern that was
enabled when the lookup was accepted, in increasing order. An insert is placed
in the least-loaded bank. The aging scanner reads every way of the table in
turn, removes expired entries and writes back words that a bank reported in
error. The consume unit invalidates a one-shot entry after its hit.

Table and memories
==================

The memories are listed in the following table for ``WAYS`` ways.

==================== ====================== ====================== ===============
Use                  Macro                  Count                  Size (um)
==================== ====================== ====================== ===============
Way arrays           fakeram_256x128        4 x ``WAYS``           16.72 x 84.0
Result arrays        fakeram7_2048x39       ceil(``WAYS`` / 2)     20.33 x 166.6
==================== ====================== ====================== ===============

The result memory holds one 39-bit word per entry at address
``{way, bank, bucket}`` (13 bits). Way ``w`` uses macro ``w / 2`` at address
``{w[0], bank, bucket}``, so the table of ``WAYS`` ways always has a result
word for every entry.

A memory wrapper drives the macro's ``ce_in`` only for an access, and the
logic behind it reads ``rd_out`` only in the cycle after an access with
``ce_in`` at 1, because the macro model gives an unknown word after a cycle
with ``ce_in`` at 0. Writes keep the read port's old word, which is not used.

Pipeline
========

Every bank operation (lookup probe, insert read, insert write, consume write,
scanner read, scanner write, clearing write) takes one issue slot and the same
fixed path through all four banks, so each macro sees operations in issue
order. The stages are listed in the following table, with the edge at which
each stage's register loads, counted from the edge that accepts the request.

======= =============== ====== ================================================================
Stage   Level           Edge   Work
======= =============== ====== ================================================================
R       top, north      0      request register
A       top             1      context allocated, slot arbitration, pattern mask applied
I       top, centre     2      issue register drives ``cmd_*`` to all four banks
B1      bank            3      port register
B2      bank            4      hash round 1
B3      bank            5      hash round 2, macro address sampled by the macro
B4      bank            6      macro read, raw key compare and syndrome of every way
B5      bank            7      single-bit correction, compare again, ``res_*`` registers
C       top, centre     8      capture of four banks, lock compare against the table
M       top             9      merge, compare with the lock taken one slot ahead, lock
                               decision, result address sampled by the result macro
D       top             10     result word registered as read
O       top, north      11     result correction, response register
======= =============== ====== ================================================================

Issue to merge takes 7 cycles against the bound of 8, and an uncontended exact
hit is answered from a register loaded 11 edges after the request, against the
bound of 14. The latency is the same for every bank, because every bank sees
the same command in the same cycle and its pipeline has a fixed depth.

The raw key compare shares cycle B4 with the 218 ps macro access, and the
syndrome of every way is computed in the same cycle. B5 corrects a single-bit
error in any way and decides that way's hit and valid bit again from the
corrected word, so hits, valid bits and the read-back word always come from
corrected data.

The B1 port register loads every cycle with no enable and no logic in front of
it, which leaves the whole cycle to the wires from the issue register. Enables
start at B2. The macro address is not registered in the bank, so the macros
sample round 2 of the hash at the B3 edge. B4 holds each syndrome predecoded
into two one-hot groups (bits 3:0 and 6:4), which makes the flip decode of B5
one gate deep. Correction, compare and read-back select in B5 remain the
longest logic path of the bank.

Stage D registers the result word as the macro delivers it, and the result
correction runs between D and O, because the macro access leaves too little
of cycle 9 for the decoder. The response register still loads at edge 11.

Slot arbitration
================

Stage A fills one issue slot per cycle. The requesters are served in the order
of the following table.

========= ======================================================================
Priority  Requester
========= ======================================================================
1         Clearing write (only during a sweep, when nothing else is issued)
2         Write that holds a lock: insert write, consume write, scanner write
3         Insert read or scanner read pending 8 cycles unserved, insert first
4         Replay of a lookup probe
5         New lookup probe
6         Insert read
7         Scanner read
========= ======================================================================

Writes that hold locks are issued in the order in which their locks were
taken.

An insert read that has waited 8 cycles is passed only by writes that hold a
lock. No read is issued while these writes are, so all their locks are taken
by the time the first of them is released, and a release does not free an
entry for a take at the same edge. The table of 8 locks therefore allows at
most 8 such writes, and an insert read waits at most 16 slots (8 cycles, then
8 writes) whatever the lookup load. A scanner read can also be passed by one
insert read of priority 3, so it waits at most 17 slots. A clearing sweep
stops the scanner and is not counted.

Locks and replay
================

A read-modify-write (insert, consume, scanner write) takes a lock on one
(bank, bucket) at the merge of the read that decided it. The lock is released
at the edge that loads stage C for its write, which is when every operation
issued before the write has merged. Because the writes issue in lock order
and reach stage C a fixed time later, locks are released in the order in
which they were taken. The table of 8 entries is therefore kept as a ring with
pointers to the oldest lock, the next write to issue and the next free entry.

Every operation that reads (lookup probe, insert read, scanner read) is
compared at stage C with every lock in the table, for its bucket in each of
the four banks. At stage M it is also compared with the lock taken at the
previous edge by the operation one slot ahead, which stage C could not see. If
any of its buckets is locked:

- a lookup probe is replayed with the same pattern and counted in REPLAYS;
- an insert read is issued again;
- a scanner read is issued again for the same position.

An operation takes at most one lock at its merge. A read that must take a lock
and finds the table full is handled as if its bucket were locked. The table
is full when all 8 entries are valid in the merge cycle, and a release at the
same edge does not count. A lookup
that hits a one-shot entry takes the lock for its consume write, and if it
cannot, it is replayed and not answered.

The scanner needs at most one lock per read because it writes at most one
bank per read. Where several banks need a write at one position, it writes
the lowest-numbered bank and reads the position again.

Lookup contexts
===============

A context holds the key, tag, current pattern and the pattern enables taken
at acceptance. New lookups wait in a queue of context numbers, and probes that
replay wait in a second queue. A context is freed when its response leaves.
``lkp_req_ready`` is registered and is 0 when no context would be free for
the next request.

At a probe's merge:

- a lock on any of its buckets replays it with the same pattern;
- a hit answers the lookup, with the result read in stage D;
- a miss replays it with the next enabled pattern, or answers it as a miss
  when no enabled pattern is left.

Where several banks or ways report a hit, the lowest bank and then the lowest
way is taken. A correct table never holds such a pair, since an insert updates
an entry that exists.

A probe that hits enables the result macro at its merge even when it then
replays, which keeps the lock decision out of the macro enable path. The word
read for a probe that replays is discarded.

Insert unit
===========

The insert unit holds one insert and spends two cycles on it before the read.
In the first (BUILD) it masks the key with the active mask of the pattern,
stamps the expiry from the age of that cycle and samples the ECC test flips.
In the second (SEAL) it computes the check bits, which keeps the mask and the
adder out of the parity trees. An insert with a pattern above 4 ends after
BUILD. The insert read, a probe of the masked key and pattern, is issued no
earlier than edge 4 after acceptance. At its merge, with no lock met:

- if a bank reports a hit, that way is overwritten in place;
- otherwise the bank with the fewest valid ways is chosen, the lowest bank on
  ties, and its lowest free way;
- if all four buckets are full, the insert ends with ``ins_full``, and
  ``ins_done`` loads at the merge edge (read issue + 7).

The unit then takes the lock, and the insert write carries the new way word.
The result word is written into the result memory in the merge slot of the
insert write, and ``ins_done`` loads at the edge after it (write issue + 8).
A lock met at the merge, or a full lock table, sends the insert back to issue
its read again.

Consume unit
============

A hit on a one-shot entry takes the lock on its bank and bucket at its merge
and queues a write of the invalid word to that way. The entry is answered once
and then invalidated. A result word with a double error is answered as a miss,
and the consume write is still made.

Aging scanner
=============

The scanner issues one read of a (bucket, way) position in all four banks
every SCAN_IVL cycles. Its interval timer keeps running while a read is in
flight, and at most one read is held due, so a read that takes longer than
the interval delays the next one without queuing more. At the read's merge,
each bank's word needs a write if it is valid and expired, or if the bank
reported a corrected or uncorrectable error. The scanner takes the flags of
each bank as the OR over its ways, since a scan read reports only the way
that it reads. It writes the corrected word for a single error and the
invalid word for an expired entry or a double error. A read again after that
write, or after a read that met a lock, is requested at once and does not
wait for the interval. When no bank needs a write the scanner moves to the
next position.

Expiry is judged when the word is captured into stage C, with the age of that
cycle, which keeps the subtraction out of the merge decision. The scanner and
its timer stop during a clearing sweep and its drain, and its position is
kept across a sweep.

ECC
===

Way words carry an extended Hamming code of 8 check bits over 120 data bits,
and result words one of 7 check bits over 32. A word with a double error
counts as invalid and is reported. No operation replays because of an ECC
error, since a hard fault would then stop the matcher. The bank reports every
error, the top counts it, and the scanner repairs it when it passes.

The top encodes every word that it writes. ECC_WAY and ECC_RESULT invert
chosen bits of the next insert's words after encoding, which is how the
testbench injects errors without reaching into the design. The flips are
sampled in BUILD and applied to the insert write word and the result word
only, so the insert read still probes the true key. The insert unit reports
the flips as used together with ``ins_done``, and only when the insert is
stored.

Clearing sweep
==============

A clear request, or the end of a core reset, starts a sweep. The clear request
is a level taken from CONTROL[0]. Both readies fall at the next edge and the
scanner stops. The sweep waits until every lookup context is free, the insert
is done, the write queue and lock table are empty and no operation is left in
the pipeline. It then copies the staged seeds and masks into their active
copies in the cycle of ``clear_apply``. No command is issued in that cycle or
the two after it, so every bank has registered its new seed before the first
clearing write. The 256 clearing writes, one per bucket, take consecutive
slots, and each writes the invalid word into every way of that bucket in all
four banks. ``clear_done`` pulses one cycle after stages A to C are empty,
and the register block clears CONTROL[0] at the edge after it. The readies
rise in the cycle after ``clear_done``.

Waiting for the drain keeps an insert read under the old seed from writing
after the sweep has passed its bucket, and keeps a scanner write from
restoring an old word.

Clocks, resets and gating
=========================

The block has two clocks: ``clk`` and ``ring_clk``, asynchronous to each
other. The register ring node is the only ``ring_clk`` logic. Register
accesses cross into ``clk`` through a four-phase request and acknowledge
handshake whose request and acknowledge each pass a two-stage synchronizer.
Address and data are held stable while the request is up.

The handshake timing in ``ring_clk`` cycles is listed in the following table,
counted from the edge that captures the header at the pin.

======= ===================================================================
Edge    Event
======= ===================================================================
2       header recognised (cycle 2), access started
3       address, data and write loaded
4       request rises
6       acknowledge seen after its synchronizer (at 941 ps)
8       header leaves with the status chosen in cycle 8
======= ===================================================================

The ``clk`` side answers within five ``clk`` cycles (4.7 ns). It copies the
request two cycles before the access, and the register block decodes the
held address in the cycle between, so that every write select comes from a
register. The acknowledge is seen at edge 6, or at edge 7 when its
synchronizer takes a cycle more, so at least one ``ring_clk`` cycle (5 ns)
of margin remains before the status is chosen. A request still up when its header must
leave is withdrawn, and the header carries status 2. A write is performed
between 4 and 5 ``ring_clk`` cycles after its header is captured, against the
12 cycles that the interface reference allows.

The register block's read multiplexer is loaded into the response two
cycles after the copy of the request, and the copy holds through the cycle
before the access, so the SDC gives the paths from ``register_address``
and ``register_write`` to ``ring_response_data`` and ``ring_response_status``
two cycles of setup, with hold at the launch edge. The ring target's
assertion ``address_held_for_access`` checks the hold of the copy in every
testbench run.

The ``clk`` side never answers while the core is in reset. After its reset it
acts only on a rising request edge, with the previous value of the request
reset to 1, so a request that was already up is ignored and times out. No
further crossing of the reset state is used, because a synchronized reset flag
would still race the request.

Every flip-flop that has a reset uses a synchronous one. ``rst_n`` and
``ring_rst_n`` each pass a two-stage synchronizer in their own domain. The
core reset is the synchronizer output registered once more, so that
``lkp_req_ready`` and ``ins_ready``, which are registers, can close from the
synchronizer output at the edge at which the core reset is asserted. The top
drives each partition's ``rst_n`` from a register of its own, placed beside
that partition's clock gate and kept from merging with the other three in
synthesis.

The counter events from the merge stage pass one register before the adders,
which sit by the ring node, so the counters lag the core by one cycle. The lag
is not visible at the ports.

Each partition's clock passes a clock gate at the spine centre. The gate is
enabled while an operation for that bank is between stages I and B4, while
the core reset or the partition's reset register is asserted, and from the
start of a sweep's drain until ``clear_done``. ``scan_en`` opens it. The
enable passes the edges that load B1 to B5 of every operation, up to edge 7
for one issued at edge 2. The ``res_*`` registers hold their last value while
the partition clock is stopped, so the top reads them only in the cycle in
which it expects an answer. Registers with an enable inside each level are
gated by clock gates that synthesis infers. At the top, a register whose
synchronous reset acts whatever its enable (the configuration registers,
the counters and the seeds) is gated too: synthesis gives it the enable
"enable or reset", under which the reset is loaded as before, so that it
shares a gate with the registers of the same enable. Run 113 left 2,321
such registers ungated, and the idle power was 16.5% of the load at TT.

Floorplan and clocking
======================

The floorplan follows the data flow. The four partitions sit at the corners
of the die, mirrored about a north-south spine, and every partition port
faces the spine at mid-height. The probe leaves the issue register at the
spine centre for all four corners, and the hit vectors and read-back words
return to the capture registers there. Lookup request and response enter on
the north edge, and insert, ring, age tick, clocks, resets and scan on the
south edge.

The partition outline is derived as follows. The six way macros (16.72 x
84.0 um) stand along the partition's north edge in three face-to-face pairs
(MY and R0), because every macro pin is on M4 at the macro's left edge. Each
pair faces a channel of 8.9 um that holds the compare and correction logic of
its two ways, and the row of 127.3 um spans the whole core width, so the logic
lies in the rows south of the row and in the channels. At 53% utilization
with the scan flops counted, the core is 19,544 um2. The plan's aspect of
1.23 then gives a core of 127.44 x 153.36 um, and with a margin of 2.16 um the
partition is 131.76 x 157.68 um (run 010). The ports are on the west edge of
the R0 copy, gathered towards its south-west corner, next to the logic.

The top outline is derived from the partitions. Its core height is twice the
partition height plus the plain channel of 10.8 um between the north and
south partitions, 326.16 um. The spine holds 3,973 um2 of the top's cells
and three result macros of 3,387 um2 each, and at 52% it needs 83.3 um of
width, rounded up to 84.24 um. The die is 352.08 x 330.48 um, an aspect of
1.07 (run 114; 354.24 um wide in runs 109 to 113, with 4,340 um2 of cells
before the reset registers were gated). The three result macros (20.33 x
166.6 um) stand in one row across the spine, centred on mid-height, 5.78 um
apart. The west one is R180 and the
others MX, so the west and middle macros face each other across the west
half-column and the east macro faces the east half-column. Issue, capture,
merge and the lock table sit in these columns at mid-height.

The placement of the four copies is listed in the following table.

========= =========== ============= =========================
Instance  Corner      Orientation   Lower-left corner (um)
========= =========== ============= =========================
u_bank0   north-west  MY            2.16, 170.64
u_bank1   north-east  R0            218.16, 170.64
u_bank2   south-west  R180          2.16, 2.18
u_bank3   south-east  MX            218.16, 2.18
========= =========== ============= =========================

The first outline had a logic strip of 14 um beside a row of 10 um channels,
which made the partition 149.04 x 140.40 um and the die 399.60 x 295.92 um,
an aspect of 1.35. Taking the strip out and narrowing the channels to 8.9 um
brought the die near square at the same utilization.

The partition's port budgets are derived from the top's wire lengths. Each
crossing runs from register to register between the spine and the bank, so
the 913 ps left after uncertainty is shared, each side taking its own
estimated path plus half of the spare. The estimates at SS with 5% derate are
65 ps for a flip-flop's clock to output, 37 ps for its setup and about 65 ps
for a BUFx4 stage on 55 um of M5. The spine wire from the central column to a
port group is at most 100 um. The budgets, counted outside the partition's
pins from the mean clock arrival in mode ``func``, are listed in the
following table. Every input is driven by a BUFx4 and every output carries
5 fF.

====================== ============= ============= ============
Ports                  Spine path    Bank path     Budget
====================== ============= ============= ============
``cmd_*``, ``rst_n``   260 ps        90 ps         540 ps in
``cfg_seed``           385 ps        90 ps         600 ps in
``res_*``              165 ps        120 ps        480 ps out
``scan_in``            530 ps        up to 200 ps  600 ps in
``scan_out``           530 ps        up to 200 ps  530 ps out
All ports, ``shift``   --            --            4,000 ps
====================== ============= ============= ============

Partitions route on M1 to M6 and expose their M6 straps as power pins, which
the top joins from M7. The top routes signals on M1 to M7, and M8 and M9
carry only power. Static IR drop is shared as 0.4% in the partition and 1.6%
at the top. The bump plan of the integration notes feeds the top over each
bump's footprint on M9.

The clock enters on the south edge of the spine. A clock gate per partition
sits in the spine beside that partition's clock pin, so the tree to the four
corners is still when the matcher is idle. The tree builder would put the
gates and the result macros on a macro tree of their own, so their clock
pins are taken off the net before the register tree is built and hung on it
afterwards, each through a branch of buffers at the tap that best meets
its target, with a repeater every 80 um. A result macro's target is 10 ps
ahead of the mean flop, and a partition gate's target leads the mean flop
by the partition's own mean register latency, which its timing views state
(242.6 ps at SS). The clock port drives a single BUFx16f buffer beside it,
which drives the register tree's root and the branches. The branches are
built of BUFx12f buffers of the fastest threshold flavour, and the four
partition gates are ICGx5 cells of the same flavour, since the partition's
clock pin is 15.8 fF: in run 113, with the port driving the tree and seven
branches, BUFx12 stages of the low threshold and ICGx2 gates, the gates
ended 40 to 170 ps behind their target.

A branch's tap is one of the root delay chain's stages, which are 24 ps
apart, so a partition gate can still end well off its target after the ECO
rounds. The trim stage after them slows each branch that ends more than
10 ps early at SS by giving its own cells a higher threshold flavour, one
step at a time (SL, then L, then R), while each step brings the partition's
clock pin nearer its target and its slew stays within 50 ps. The flavours
share their layout, so no cell moves and no wire changes. A late branch is
left as it is, because its cells are already of the fastest flavour. In run
162 the stage moved ``u_bank3``'s clock pin from 211.5 to 233.8 ps at SS
(target 232.9 ps) with four swaps, and left the other three partitions at
230.7, 224.4 and 241.9 ps.

Before the top's tree is built, every clock gate that synthesis inferred
over more than 24 registers is cloned, one ICGx3 gate for each group of
nearby registers, the groups cut by halving along the longer side of their
box, and each gate is placed at its group's centre. A gate over hundreds of
registers otherwise carries a subtree of its own, so its clock arrives that
subtree's delay ahead of its registers', and its enable path loses the
difference (224 ps on one gate in run 119's first tree). Run 119 cloned 51
gates into 299.

Scan flops replace every flip-flop. The partition has four chains of 505
or 506 flops, stitched by location, and the top has four chains of ``clk``
registers and one of ``ring_clk`` registers, stitched by location at
placement and again after the tree. The second stitching keeps each chain's
flops and joins them leaf net by leaf net, the leaves in the order of their
place on the first chain, so that a scan path crosses between clock leaves
about once per leaf rather than at most flops. Each partition's chains are
brought to top-level ports. The scan flop has only an inverted output, so
every chain inverts.

Sizes
=====

``WAYS`` is 6, the accepted value that comes nearest to the planned bank of
20,000 cells (run 001). The design then holds 24 way macros and 3 result
macros. Each way adds about 1,240 cells to a bank (run 001), and the bank of
6 ways mapped to 11,521 cells in run 005, so its planned size is corrected to
that count.

The registers of the bank per stage are listed in the following table, as
counted from the RTL. Each way adds 161 of them.

======= ============ ============ ===========================================
Stage   4 ways       6 ways       Contents
======= ============ ============ ===========================================
B1      313          313          operation, seed, key, pattern, bucket, way,
                                  write word
B2      378          380          hash round 1, macro controls, compare
                                  target, write word
B3      121          123          compare target, bucket, read flags
B4      737          1,047        read word, raw match, syndrome groups and
                                  parity per way
B5      152          160          ``res_*``
Total   1,701        2,023        matches the 2,023 scan flops of run 005
======= ============ ============ ===========================================

The registers of the top are listed in the following table, as counted from
the RTL at 6 ways.

=================== ========= ====================================================
Unit                Registers Note
=================== ========= ====================================================
Pipeline core       4,300     approximate, with the context and queue arrays
                              counted as registers
Ring node           238       ``ring_clk`` domain
Ring target         23        ``clk`` side of the handshake
Register block      1,496     staged and active masks and seeds take 1,344,
                              registered write selects 53
Counters            635       19 counters of 32 bits and their event register
Bank resets         4         one register per partition
=================== ========= ====================================================

The plan gives the top 16,000 cells of its own. The first synthesis of the top
gave 26,542 cells of its own, with the partitions as macros, and the planned
size of the top is corrected to that count. The locked ceiling of 32,000
cells still holds.

The sizes of the closing databases correct the plan again. The partition
maps to 12,033 cells at synthesis and holds 15,111 placed (run 013, rebuilt
in run 126). The top maps to 22,148 cells of its own at synthesis and holds
28,796 placed in release 1.0 (runs 128 and 129) and 29,044 in run 133, so
the block holds 89,240 and 89,488 placed cells in all,
against about 96,000 planned, with 24 way macros and 3 result macros for
6,144 entries.

RTL freeze
==========

The RTL is frozen at commit a323897. The last change before freeze made
the partition's two assertions wait for a first reset, which the top's
gate-level runs from random starts needed (run 113); synthesis drops the
assertions, and the partition's netlist stayed the same byte for byte. The
idle power needed no RTL change: synthesis gates the top's registers whose
reset acts over their enable (section "Clocks, resets and gating"). At
freeze, 53% and 52% give a partition of 131.76 x 157.68 um (core 127.44 x
153.36 um) and a die of 352.08 x 330.48 um with a spine of 84.24 um (run
114), and these outlines become limits. After freeze, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

One change followed freeze, for the RTL match of sign-off, which left 46
registers unpaired in runs 113 and 116 (commit 0e82100). The insert word's
valid bit and bit 0 of the two ring status registers, which only ever
loaded 1, are driven as constants. The ring node's delay line takes its
first stage from the launch register. The top's synthesis keeps the
registers ahead of memory reads out of the memory ports (``-nordff``), so
that each keeps its RTL name. The partition's RTL is unchanged. Test
aging's new runs and the mutant figures of the Verification section were
taken on this RTL, where the testbench covers 1,024 of 1,024 lines and
464 of 464 branches of the top and mutant 27 (the insert word reloaded
outside its build state) survives as well.

A second change followed for two reports (commits d754d19 and 6c346ea).
Sign-off of run 116 failed setup at SS by 32.2 ps on 8 endpoints, the worst
from ``register_address[0]`` through the address decode and the read status
to the enable of a clock gate of the staged masks and seeds, whose clock
arrives ahead of its registers'. The ring target now raises the access two
cycles after it copies the request, and the register block registers every
write select, the write permission and the counter capture in the cycle
between (section "Clocks, resets and gating"). The top's gate-level runs
from random starts stopped on three assertions that judged power-up state.
Every assertion of the top now waits for a reset seen at three edges in a
row, since for the first two edges the reset synchronizer itself still
holds its power-up state. Synthesis drops the assertions and their flag.

Verification
============

The reference model and the protocol models came before the RTL of the
issue, merge and lock logic, and both testbenches were written from this
specification and the interface reference alone.

The reference model (Python) is bit-exact to the hash, the SEC-DED codes,
the word formats, the d-left insert, the lookup chain, consume, aging and the
scanner rule. It also checks the ECC functions of the shared package under
Icarus and writes the hash vectors that the RTL and the testbench are held
to. With 32,768 random keys, pairs that share a bank-0 bucket share one in
banks 1 to 3 at 1.01, 1.00 and 1.01 times the random rate of 1/256, while the
same hash without its S-boxes repeats every collision. This is the premise of
review finding R7. Sequential source ports reach all 256 buckets, and 4,096
inserts at 4 ways are first refused at 82% to 89% of capacity. The model
found the first form of the hash weak for keys that differ only in a port, which
led to the byte rotations of the fold.

Two Murphi models of the lock protocol were checked with rumur at 2 banks,
2 buckets, 1 way and 2 lock entries. The message model holds issue, banks,
merge and writers, and a message that a state does not expect is an error.
The pipeline model holds stages I to M cycle by cycle with the lock table,
the write queue, the one-slot-ahead compare and the clearing drain. Both
check ownership, data, order and progress. Their runs are listed in the
following table.

=================================== ============ ======== ==================
Run                                 States       Time     Outcome
=================================== ============ ======== ==================
Pipeline, 2 lookups, insert         200,101      4 s      no error
Pipeline, lookup, insert, scanner   1,489,829    24 s     no error
Pipeline, clearing sweep            395,234      6 s      no error
Messages, with liveness             5,443,338    162 s    no error
=================================== ============ ======== ==================

Each counterexample that a weakened variant gave became a testbench case,
as listed in the following table.

========================================== ====================================== ==============
Variant                                    Counterexample                         Bench run
========================================== ====================================== ==============
No compare with the lock one slot ahead    two probes of a one-shot key in        oneshot
                                           consecutive slots both hit
No compare, insert read then scanner read  the scanner writes back the old word   scanner_race
                                           after the insert
Lock released when the write loads B5      a probe one slot before the consume    oneshot
                                           write is a second hit
Sweep without drain                        an old-seed entry survives the sweep   staging
Bank taking commands out of order          caught by the message model            none, not
                                                                                  reachable at
                                                                                  the ports
========================================== ====================================== ==============

Several scanner locks per read broke only the invariant of one lock per
bucket at this size, not the data, because writes still go in lock order.
The models leave out more banks, buckets and ways, the age counter
advancing, ECC faults arising during a run, result word errors, the 16
contexts, the arbiter's shares, stages R, A, D and O, pattern enable changes,
core reset and the ring.

Top-level testbench
-------------------

The testbench of the top has twelve runs, each with a watchdog, which check
every response, insert status and ring frame against a scoreboard. They are
listed in the following table.

============= ==================================================================
Run           Checks
============= ==================================================================
workload      stated load, one lookup in eight through all five probes, one-shot
              entries, scanner at a tenth of the slots, counters
latency       hash vectors, exact hit and fallback hit in each bank, miss chain,
              ``ins_done`` cycles, three full sets of buckets under each of 16
              seed sets, an insert under a lookup in every cycle
idle          ring frames and aging running with no lookups
core_reset    30 core resets with ``rst_n`` falling at six phases of ``clk`` and
              both ports offered in every cycle (no transfer taken at an edge
              that samples the core reset), core reset in mid-traffic, status
              2, first access after the sweep, reset with a write in the
              partition pipeline
ring_reset    ring reset in mid-traffic, lost frames, a frame on the first edge
table_full    every way of one bucket in every bank, full, update in place,
              refused patterns, every result read back
oneshot       back-to-back lookups of one-shot keys, lookups during an insert,
              lock table full
ecc           single and double errors in way and result words, no stall,
              scanner repair, counters, ECC_WAY written as the flips clear
staging       seed, mask and enable writes in traffic, clear request with
              lookups and an insert in flight, CONTROL written as a sweep ends
registers     every register, bad addresses, hop counts, counters, writes during
              a sweep, frames that arrive while an access is in progress
aging         expiry, four banks expired at one position, refresh, the interval
scanner_race  refresh inserts while the scanner works on a bucket of expiring
              entries
============= ==================================================================

The workload run gives 0.6229 lookups per cycle, against at least 0.5. An
exact hit is answered 11 cycles after the request in every bank, and each
further pattern adds 9 cycles. The issue-to-merge latency of 7 cycles is
taken from the stage table and is not seen at the ports. The ecc run injects
single errors into every way of every bank, every bit of every way of bank
0, double errors with reuse of the freed ways, and a scanner sweep whose
repair counts are exact.

The latency run ends with an insert under a new lookup in every cycle, with
only the exact pattern enabled and the scanner stopped. A new lookup probe
(priority 5) passes the insert read (priority 6) until the read has been
pending 8 cycles unserved, when it takes priority 3, so the insert is done
in cycle 29, 8 cycles after the uncontended 21. The insert is offered at 8
phases of the lookup stream, and the bench fails a phase in which a cycle
of the insert saw no lookup accepted. On the RTL every phase was done in
cycle 29. ``make bench-fault-bad`` builds the bench the same way on a copy
of the RTL whose wait counter is cleared while the read waits and counts
while it does not (``tests/cases/bench_insert_wait.sed``), so that an insert
that enters READ after 8 cycles elsewhere has priority 3 at once; the run
then fails at every phase, each insert done in cycle 21, and the target
passes only on that outcome. The figures come from the top's function
checks on commit 2a9e920 (section "Coverage and mutants") and from ``make
bench-fault-bad`` on that commit. Its bench is built with the memory and clock
gate models of the own simulations.

In the same run, each of 16 seed sets fills three sets of buckets, each
from keys of its own random base, and every further key that the key
builder gave for a set (about 40) must find the set's four buckets full.
The ports show a bucket only as the keys that share it, and the builder
varies only the low 9 or 10 bits of each 16-bit key group, so an S-box
entry changed at a nibble that only the seed reaches moves every key of a
set alike wherever the change meets only the bits that the keys share.
Top mutant 19 of the draw (bit 3 of S-box entry 2 inverted in bank 2's
round-one substitution of ``round_b``, at its nibble 11, which only seed
bits 15:12 reach) fails the latency run from all of 48 random starts, and
the bench with no mutant passes from all of 48 (the mutants check's bench
of commit 2a9e920, with ``+signoff_mutant=19`` and with no mutant, random
starts 1 to 48). With one set of buckets and one refused key under each
seed set, the mutant passes the run from 4 of 24 random starts (the same
bench with the latency run of commit 50fdce6).

Two races of one cycle are tested by placing a ring write on a chosen
``clk`` edge. The bench holds ``ring_clk`` low so that the node samples the
header 0.3 ns after that edge, and a header at that phase reaches the
registers a fixed number of edges later, the same for every register. A
clear request with the matcher idle measures the number from the fall of the
readies, which is 27 edges after the header, and an idle sweep holds the
readies low for 268 edges. The staging run writes 1 to CONTROL against the
edge at which the sweep clears CONTROL[0], and the ecc run writes 0x8686 to
ECC_WAY against the edge at which a stored insert clears its flip bits,
with the insert timed from its port. The outcomes expected are listed in the
following table, where the offset counts the edge at which the write reaches
the register from the edge at which the design clears the bit.

======= ======= ===============================================================
Run     Offset  Outcome
======= ======= ===============================================================
staging -1      no second sweep
staging 0       readies high for 1 cycle, then a second sweep
staging +1      readies high for 2 cycles, then a second sweep
ecc     -1      ECC_WAY reads 0x0606, since the flip bits are lost
ecc     0       ECC_WAY reads 0x8686
ecc     +1      ECC_WAY reads 0x8686
======= ======= ===============================================================

In the registers run, a write and a read that arrive 4 and 5 ``ring_clk``
cycles after the header of a write in progress come back with status 2, the
write data or a read value of 0, and leave the register unchanged. Each of
these three checks failed once on a scratch copy of the RTL that breaks its
rule: the register block with the clear taking priority over the ring write,
for CONTROL and for ECC_WAY, and the ring node without the zeroed word 2 of a
refused read.

Partition testbench
-------------------

The partition has a testbench of its own, which drives ``exm_bank`` on its
own ports. It holds a model of every way word and computes buckets and check
bits with its own hash and SEC-DED code, both written from the interface
reference. It checks every ``res_*`` output in every cycle against the answer due, which is
0 for writes, clears, idle cycles and operation codes 5 to 7. Fields that an
operation does not use carry random values. The runs are listed in the
following table.

========= ====================================================================
Run       Checks
========= ====================================================================
workload  the stated load on one bank after 1,100 entries are placed: probes
          in three slots of four, scan reads and invalidations, probes with
          inserts (19,627 cycles)
ecc       a single error at every bit of every way, a double error at every
          syndrome of every way, random double errors, a raw match that the
          correction removes, the valid bit in error, one key in several ways
hash      the 338 hash vectors placed and probed, and 700 keys under each
          reset seed and two random seeds
order     a write and a probe of one bucket in consecutive cycles, ways 6 and
          7, codes 5 to 7, dense random traffic on four buckets, the whole
          table read back
reset     40 resets of one to four cycles in traffic, random commands during
          each reset, a write in the first cycle after it, the whole table
          read back
========= ====================================================================

The interface reference gives no outcome for a write issued in the three
cycles before a partition reset, so the bench does not judge those words and
writes them again after the reset. ``scan_out`` is not judged, because the
RTL ties it to 0 and the netlist's chains drive it. The power of the
partition is taken from its workload run, between the figures
``workload_from_ns`` and ``workload_to_ns``.

Reset, latency and scan simulations
-----------------------------------

Four simulations of the project's own stand beside the testbench. The reset
simulation checks that no control output is unknown after reset, the reset
traffic simulation applies each reset alone in mid-traffic, the latency
simulation measures an exact hit in each bank, and the scan simulation
shifts through every chain of both levels' netlists. They run with
``make sim-reset``, ``make sim-reset-traffic``, ``make sim-latency`` and
``make sim-scan`` (the netlist runs with ``sim-latency-netlist`` and
``sim-reset-traffic-netlist``), and ``make sim-bad`` passes only when each
of them fails on a bad input. The RTL
runs use Icarus Verilog 13.0, which skips the RTL's concurrent assertions,
and the netlist runs use Verilator 5.046. The way and result macros are
simulated with plain-write models written for these runs. Like the kit's
model, their read port is unknown after a cycle without an access.

The reset simulation holds ``rst_n`` low for five ``clk`` cycles and
``ring_rst_n`` for four ``ring_clk`` cycles, the minimum that the interface
reference allows. Every
input is idle, ``clk`` runs at 941 ps and ``ring_clk`` at 5 ns. From the
release of each reset, the outputs are sampled at every falling edge for
300 ``clk`` cycles. The judged outputs are those that qualify a transfer or
report a state, listed in the following table.

=================== =============================================================
Output              Reason
=================== =============================================================
``lkp_req_ready``   Ready of the lookup request port
``lkp_rsp_valid``   Valid of the lookup response, which has no ready
``ins_ready``       Ready of the insert port
``ins_done``        Insert status pulse, acted on without a ready
``ins_full``        Insert status, read with ``ins_done``
``ring_out_valid``  Valid of the ring word to the next node
``ring_out_data``   The ring has no ready, and the next node decodes every word
=================== =============================================================

The response fields ``lkp_rsp_tag``, ``lkp_rsp_hit``, ``lkp_rsp_pattern``
and ``lkp_rsp_result`` are read only with ``lkp_rsp_valid``, and ``scan_out``
carries no meaning in mode ``func``. They are sampled and reported but not
judged. For review finding R6 the partition side is judged as well: for each
bank its reset register, its clock gate enable, the command operation that
the top drives to it, and every partition register that has a reset (the
operation flags of B1 to B4, the macro enables, the read flags of every way
and the ``res_*`` registers). The readies must also stay low through the
clearing sweep and be first sampled high at edge 272 or 273 after ``rst_n``
rises.

The results on the RTL of commit 87a4c29 are listed in the following table.

================================== ======== ================ ===============
Group                              Signals  Samples each     Unknown samples
================================== ======== ================ ===============
Control outputs on ``clk``         5        316              0
Ring outputs                       2        57               0
Partition side, four banks         80       316              0
Response fields and ``scan_out``   5        316              0, not judged
================================== ======== ================ ===============

Both readies were first sampled high at edge 272 after ``rst_n`` rose.

The latency simulation reads only points that both levels keep, so one
bench runs on the RTL (``make sim-latency``, Icarus) and on the final
netlists of runs 013 and 122 (``make sim-latency-netlist``, Verilator), with
the partition's netlist in each of the four places. Issue is the probe on
``cmd_op``, ``cmd_key`` and ``cmd_pattern`` at the ports of ``u_bank0`` to
``u_bank3``, and the bank's answer is ``res_hit`` at the same ports five
edges later. Synthesis renames the M register, so the merged hit is taken as
the read of the result macro that the merge decision starts at the M edge.
Bits 9:8 of its address name the bank. On the RTL the bench also reads the
registers of stages I and M and requires that they load at the edges seen at
the ports. Request to response counts the edges from the one that accepts
the request to the one that loads ``lkp_rsp_valid`` with the request's tag.

To place an exact entry in every bank, the bench inserts keys from its own
generator until each bank has taken one, so both runs insert the same keys.
A new key goes to the least-loaded bank, the lowest on ties, so the later
banks fill only as the earlier buckets take entries. The first entry of
each bank is then looked up alone, with the pipeline idle. The results of
both runs are listed in the following table, in edges from the edge that
accepts the request.

====== ========== ===== ======== ===== ============== ===================
Bank   Entry      Issue Bank hit Merge Issue to merge Request to response
====== ========== ===== ======== ===== ============== ===================
0      insert 1   2     7        9     7              11
1      insert 33  2     7        9     7              11
2      insert 99  2     7        9     7              11
3      insert 329 2     7        9     7              11
====== ========== ===== ======== ===== ============== ===================

Every bank answers in 7 cycles from issue to merged hit, against the bound
of 8, and in 11 cycles from request to response, against the bound of 14,
on the RTL and on the netlists alike. Each response carried the result that
was inserted.

The reset traffic simulation (``make sim-reset-traffic`` on the RTL in four
states, ``make sim-reset-traffic-netlist`` on both final netlists in two
states) offers a lookup and an insert in every cycle and applies each reset
alone with lookups and an insert in flight. A lookup and an insert are held
on the ports from the first cycle after each core reset, and a ring frame
enters in the first ring cycle after each reset where the frame spacing
allows it. The runs and their outcomes, the same on the RTL and on the
netlists, are listed in the following table.

============ ======================================= ===========================================
Reset        Condition                               Outcome
============ ======================================= ===========================================
Core, 1      15 lookups and an insert in flight,     no response or ``ins_done`` from the fourth
             279 cycles low, ring read and a frame   edge, readies high at edge 271, held lookup
             for the next node during the reset,     misses, insert done in cycle 21 and found,
             STATUS read in the first ring cycle     status 2 and 0, hop count lowered, STATUS
             after it                                0x0001, AGE_UNIT 0x03E8, CONTROL 0
Core, 2      ring write whose request is up when     status 2, AGE_UNIT stays 0x03E8
             the reset ends
Ring, 1      6 cycles low in a stream of words,      ``ring_out_valid`` 0 from the third cycle,
             header in the first cycle after         header taken, AGE_UNIT 0x0005, lookups
                                                     answered during the reset
Ring, 2      write passed to the ``clk`` domain      performed (either outcome is allowed),
                                                     other registers unchanged
============ ======================================= ===========================================

In all, 1,192 lookups were answered and 83 inserts done, on the RTL and on
the final netlists of run 162.

The scan simulation shifts 4,096 cycles of a pseudo-random pattern into
every chain with ``scan_en`` at 1, which opens every clock gate, and with
both clocks at 10 ns. The length of a chain is the shift at which its output
repeats its input for the rest of the run, over at least 256 bits. SDFH has
only QN, so a chain of an odd number of flops inverts, and the inversion
found must match the length. The lengths must add up to the number of SDFH
cells in the netlists, so that no flop is left off a chain. Cells are
modelled from the kit's Liberty at the typical corner for all three Vt
flavours through Yosys, and the ICG cells by a latch model written for this
run. The top is simulated as its own netlist with the partition's netlist in
each of the four places.

The first run read netlists written from the placed databases of both
levels, built after commit b271ab4. Its results are listed in the following
table.

================== ================= ============== ============ ============
Level              Chains            Length         Polarity     Result
================== ================= ============== ============ ============
``exm_bank``       0                 505            inverting    pass
``exm_bank``       1 to 3            506 each       true         pass
``exm``            0, 4, 8, 12       505 each       inverting    pass
``exm``            the other 12      506 each       true         pass
``exm``            16 to 18          1,604 each     true         pass
``exm``            19                1,605          inverting    pass
``exm``            20 (``ring_clk``) 239            inverting    pass
================== ================= ============== ============ ============

The 21 chains of the top hold 14,748 flops, which is the top's own 6,656
and 2,023 in each partition. A second run, with the partition's netlist
written from its routed database and the top still placed, gave the same
table, so the partition's clock tree, repair buffers and routing leave its
chains intact. On the final netlists of runs 013 and 122 the 21 chains of
the top hold 14,791 flops, after the reordering of the chains by clock
leaf, and every chain passes.

The bad inputs of ``make sim-bad`` are listed in the following table. Each
is made from a copy in the build folder, and each check must fail for the
fault that was planted.

========= ======================================== ==========================================
Check     Bad input                                Outcome
========= ======================================== ==========================================
Reset     RTL with the reset of ``lkp_rsp_valid``  FAIL, ``lkp_rsp_valid`` unknown for three
          removed                                  samples after ``rst_n`` rises
Latency   RTL whose top delays the hit flags of    FAIL, bank 2 has no merged hit and its
          bank 2 by one cycle                      lookup is answered as a miss
Scan      partition netlist with the SI inputs of  FAIL, chains 1 and 3 follow each other's
          the 100th and 1,100th flop exchanged     inputs after 542 and 470 cycles
Latency   RTL whose result memory is read one      FAIL, the ports give issue 2 and merge 10,
          cycle after stage M                      stages I and M load at 2 and 9
Reset     RTL whose ring target takes a request    FAIL, frame B left as 0050 0003 0007
traffic   already up after reset
Reset     RTL whose ring delay line survives the   FAIL, ``ring_out_valid`` high 9 ring
traffic   ring reset                               cycles after ``ring_rst_n`` falls
========= ======================================== ==========================================

On two threads, ``make sim-reset`` took 8 s, ``make sim-latency`` 11 s,
``make sim-scan`` 2 min 17 s and ``make sim-bad`` 52 s. The scan time is
almost all Verilator building the models (33 s for the partition and 104 s
for the top), and the shifts take under a second.

The following is not covered or is known to be weak.

- Verilator has two states and no delays, so the scan run checks the order
  and length of the chains but not unknowns or shift timing.
- The reset simulation runs on the RTL only. A four-state run of the
  netlists after reset is not among these targets.
- The reset simulation keeps every input idle and applies both resets
  together. The reset traffic simulation applies each alone, at one phase
  of its clock, so only the release of the core reset three edges after
  ``rst_n`` rises is exercised (readies at edge 271, never 272), and only the
  performed outcome of a ring write in flight occurred. The partition's
  reset alone is left to the partition testbench, since no register or port
  of ``exm`` resets one bank on its own.
- The netlist runs are zero-delay and two-state, so they show no unknown
  and no timing, and outputs before the first reset acts (the first 7
  edges) are not judged. The bad inputs are copies of the RTL, so the
  netlist-only code of the benches (escaped hierarchical names) has not
  been seen to fail on a bad netlist.
- In RTL simulation an unknown case expression takes the default branch. A
  copy without the reset of the clearing sweep's state register gave no
  unknown output, because the state became IDLE at once, and was caught only
  by the readies rising at edge 4. A missing reset whose effect is hidden
  this way passes the four-state check.
- A copy whose partition gates are enabled by the pipeline alone, without
  the terms for the core reset and the partition's reset register, passes
  the reset simulation. The clearing sweep starts its drain with the core
  reset and keeps every gate open, so the two terms of review finding R6
  have no effect that this simulation can show.
- The latency is measured for one uncontended exact lookup per bank. Replays,
  other patterns and a loaded pipeline are not measured here.

Directed simulations
--------------------

Two directed simulations stand beside the testbench for cases that its run
time or its ring timing cannot reach. They run on the RTL under Icarus
Verilog 13.0 with the memory models of the reset simulation, with ``make
sim-wrap`` and ``make sim-race``, and ``make sim-directed-bad`` passes only
when each fails on a planted fault.

The wrap simulation loads every counter near 2\ :sup:`32` by a deposit into
its register in the counter unit, made by hierarchical reference in a cycle
in which the event register holds no event. The deposit is not a port
action. Every later event is driven at the ports, and every value is read
through the ring. All four seeds are set equal, so that a key has one
bucket in every bank. On the RTL every counter read back its preload and
then the preload plus its events modulo 2\ :sup:`32`. The steps are listed
in the following table.

====================== ================ ==================================================
Counters               Preload          Events
====================== ================ ==================================================
PROBES0 to PROBES4     2\ :sup:`32` - 2  three lookups of absent keys, every pattern enabled
HITS0 to HITS4         2\ :sup:`32` - 1  two lookups of an entry of each pattern
INSERTS, INS_FULL      2\ :sup:`32` - 2  three inserts of pattern 5
REPLAYS, CONSUMED      2\ :sup:`32` - 1  two back-to-back pairs of lookups of a one-shot
                                        entry, replays counted from PROBES0
EXPIRED                2\ :sup:`32` - 2  three entries of lifetime 1, two age units,
                                        SCAN_IVL 1
WAY_CORR               2\ :sup:`32` - 2  one probe of a bucket set with a single error in
                                        three ways, then a hit on one of them
WAY_UNCORR             2\ :sup:`32` - 1  two lookups of an entry with a double error
RES_CORR, RES_UNCORR   2\ :sup:`32` - 1  two lookups each of entries with a single and a
                                        double result error
====================== ================ ==================================================

The race simulation places a mask or seed write one edge before, at and
after the edge at which the sweep copies the staged values. The ring clock
is held low so that the node samples a header 0.3 ns after a chosen ``clk``
edge, as in the testbench. The copy is read from ``clear_apply`` and the
write from the register block's write strobe, only to confirm the
placement. Sixteen one-shot entries of one bucket set are looked up back to
back before the clear request reaches CONTROL. Every consume lock replays
every other probe of the set, so the entries are consumed one at a time, and
the copy follows the clear header by 172 edges. That leaves 27 ``ring_clk``
cycles between the two headers. The mask is judged by a lookup that hits
pattern 1 only under the new mask, and the seed by 25 inserts of keys that
share one bucket set under the old seed, the last of which is refused only
under the old seed. The outcomes on the RTL are listed in the following
table.

============ ======= ======================================
Write        Offset  Outcome
============ ======= ======================================
mask, seed   -1      copied in this sweep
mask, seed   0       staged, active after the next sweep
mask, seed   +1      staged, active after the next sweep
============ ======= ======================================

The bad inputs are listed in the following table.

====== ============================================ =============================================
Check  Bad input                                    Outcome
====== ============================================ =============================================
Wrap   RTL whose counters saturate at all ones      FAIL, PROBES0 reads ffffffff after 3 events
                                                    from fffffffe
Race   RTL that copies the staged masks and seeds   FAIL, the new mask and the new seed are
       one edge after ``clear_apply``               active after a write at offset 0
====== ============================================ =============================================

``make sim-wrap`` and ``make sim-race`` took 14 s together and ``make
sim-directed-bad`` 19 s, on one thread.

Coverage and mutants
--------------------

The figures of both levels are listed in the following table, from
``signoff run signoff/exm.toml --only bench,mutants,coverage`` and
``signoff run signoff/exm_bank.toml --only bench,mutants,coverage``, the
top's on commit 2a9e920 (with ``lock`` and ``design``, on 8 jobs) and the
partition's on commit e82a26a. The last column is the time of all bench
runs of the level together, the sum of the runs' own wall times; the top's
12 runs ran four at a time beside each other.

========== ============== ============ ============== ================ ========
Level      Lines          Branches     Mutants, all   Mutants, control Runs (s)
========== ============== ============ ============== ================ ========
exm        1,114 of 1,114 492 of 492   27 of 30       19 of 20         11.3
exm_bank   119 of 119     40 of 40     30 of 30       20 of 20         1.9
========== ============== ============ ============== ================ ========

The top's figures leave out the two bit-position functions of the shared
package (26 lines and 16 branches), which run only at elaboration, where they
build the constant decode tables of the bank and the response stage. With
them the top reaches 97.5% of lines and 96.7% of branches. The partition
counts none of the package, since it calls the package only from constant
functions.

The top's survivors show no effect at the ports. Two leave a partition
clock gate open (21, 25): the gate is already open whenever a bank is in
reset, since the sweep that follows every core reset holds it open, and
the partition's answers are read only in their answer cycle. One reloads
the insert word's key and pattern in every state (28), from registers that
do not change while the insert is in flight, because a sweep waits for the
insert first. One loads the ring target's copy of the request in every
cycle but the take cycle (97), which gives the same value in the two
cycles that read it, because the node's fields change only at ``ring_clk``
edges and these are more than four clk cycles apart. ``make mutant-proofs`` proves each of the four equal to
the design in a harness of the units that it changes (SymbiYosys,
k-induction): 21 and 25 wherever the core reads the bank, 97 at every
output of the ring target and register block while ring_clk edges are at
least four clk cycles apart, and 28 up to the bank commands, with one
assumption on the lock table. The run record "Proofs of the top's
surviving mutants" gives what each proof rests on. The test scanner_race
ends with five core resets, after each of which a clear request stops the
scanner at a different phase, and the scanner must then stand one or two
positions past the count of EXPIRED, since a read held due is made after
the sweep. It catches the mutant that drops that read, which survived
before.

The testbench draws every set of buckets that a test fills with planned
inserts among buckets that its model holds empty. Entries placed earlier in
the same run otherwise move the least-loaded bank, and where they land
depends on the random start. Test aging failed from random start 2 for this
reason alone (run 116), while the design placed every entry as the model
did. On the RTL of commit 17fda3c, tests aging and latency pass from random
starts 1 to 150 each with assertions on, and no assertion fires. The partition has no survivor, in this draw or in the draw
of ``--only mutants --seed 2``. Its bench catches the two mutants that survived when the
partition was tested only inside the top: the overall parity stuck at 1 in
the correction of way 4, which flips a bit of the word returned by a scan
read of a double error, and way flags raised in a write's answer cycle.

Not tested
----------

The following are not tested by either bench or by the directed
simulations.

- Counter wrap from the ports. The wrap simulation starts each counter from
  a hierarchical preload, since 2\ :sup:`32` events are far beyond the time
  that all runs share. The carry from the low to the high word is tested at
  65,536 by the testbench.
- Mode ``shift``. In the RTL, ``scan_en`` only opens the clock gates, which
  the ports cannot show, and the chains exist only in the netlist, which is
  left to the scan shift simulation.
- AGE_UNIT changed in mid-unit and SCAN_IVL changed while an interval runs.
  No test has been written for the outcome that the interface reference
  gives (section "Aging").
- The partition's ``res_*`` holding their value while its clock is stopped.
  In RTL a register without a clock edge cannot change, so the check has
  meaning only on a netlist, and the top reads ``res_*`` only in the answer
  cycle.
- A one-shot hit or an insert while all 8 locks are taken. The oneshot run's
  bursts are not shown to fill the lock table.
- An insert read passed by writes that hold locks. The bound of 16 slots is
  not measured, and no test places an insert whose first cycle in READ goes
  to such a write. There the planted fault of ``make bench-fault-bad``
  leaves the insert waiting for as long as a lookup arrives in every cycle,
  and the latency run catches that fault only by its earlier issue.
- The scanner read's wait of 8 cycles. No run offers the scanner a lookup
  in every cycle, and the fault of ``make bench-fault-bad`` made in the
  scanner's wait counter instead (``rtl/exm_core_scanner.sv``, the same
  condition on PENDING) passed all 12 runs of the bench of commit 2a9e920
  from random start 1, under Verilator with the memory models of the own
  simulations.
- Changed S-box entries at nibbles that only the seed reaches. The latency
  run shows them only where a set's keys differ in the bits that the
  change meets, which the random bases of its 48 sets of buckets decide,
  and no test places such keys on purpose.
- An insert into four full buckets while the scanner frees a way, and a
  lookup of a word that the scanner repairs.
- A transfer taken at an edge that samples the core reset, on a netlist.
  The core_reset run catches it by two assertions of ``exm_core``, which
  the netlists do not carry, since the ports show only that the transfer is
  dropped, as the interface reference allows. In its 30 resets the insert
  port was open at the last edge before the core reset in 6, and the phase
  of the fall of ``rst_n`` changes nothing in RTL simulation.

The idle run uses SCAN_IVL 1024 and an age tick every 2,000 cycles, so its
activity errs high.

Checks across levels
====================

Sign-off times each level on its own, and the top sees the partition only
through its Liberty view. The project's own scripts read both levels
together for flat timing and for the skew between them, and measure the
targets that sign-off does not: the SLVT share, the starting utilization,
the channels, the die aspect and the idle power. Each runs from a make
target of its own and prints one PASS or FAIL line per item, then a
verdict.

============== =============================== ===================================
Target         Scripts                         Items
============== =============================== ===================================
flat-timing    flat_timing.tcl, flat_open.tcl  setup, hold, boundary paths
check-levels   level_checks.tcl,               SLVT, utilization, channels,
               level_skew.tcl                  aspect, skew across levels
idle-power     idle_power.tcl,                 idle over workload power
               idle_power_main.cpp,
               idle_power_models.v,
               idle_power.vlt
checks-bad     tests/cases/checks_*            every check on bad inputs
============== =============================== ===================================

The inputs are make variables. By default they are the final netlist
(``layout/final.v``) and the parasitics (``parasitics/SS.spef``, ``FF.spef``
and ``TT.spef``) that sign-off writes for each level under
``build/signoff``, and the flow's floorplan and final databases of both
levels. A missing input fails its items.

Flat timing
-----------

One sta session is run for each mode and corner: ``func`` and ``shift``, at
SS and at FF. The top's final netlist is linked with the partition's netlist
in place of each of the four copies, so no macro of ``exm_bank`` is left.
The top's SPEF is read as it is and the partition's SPEF once per copy under
the copy's instance path, which joins each boundary net across the
partition pin. The top's SDC of the mode is read next, with the clock tree
taken as built, so the clocks, the uncertainties, the 5% derates and the
10% on the result macros are those of sign-off, and every clock is
propagated. The partition's SDC of the mode then gives the way macros
their 10%, and the run stops when any macro of the flat design lacks 10%
early and late (item ``derate/macros``).

The run stops before timing when a copy is still a macro, when an instance
has no Liberty cell (taps, fillers and decaps aside), when a SPEF that is
given leaves a driver of its level unannotated (a driver whose net reaches
no other pin, such as a dummy clock load, is not counted), or when, with
both SPEFs given, any net is annotated only in part. An empty SPEF setting
times that level's wires as ideal. Its item fails, but the run goes on so
that figures can be read before a level is routed.

Every register clock pin must see a rising clock edge, and no net may
carry more than 64 register clock pins, which would show a level read
before its clock tree was built. The items are the worst slack and the total
negative slack of setup and hold, and the worst setup and hold paths
through the partition inputs (from the top into a copy) and through its
outputs (from a copy to the top), which are all boundary paths because every
partition port is registered.

OpenSTA passes no rising edge through an ICG cell whose SE pin is held at
1, so in ``shift`` every register behind a clock gate would go untimed. In
that mode the constant of ``scan_en`` is therefore moved to the SE pins of
the scan flops after the SDC is read. The clock gates then pass the clock,
as they do in silicon with SE high. On the top's placed netlist, 12,211 of
its 14,775 register clock pins saw no rising edge without this.

Note that the port delays of the top count from the register nearest the
mean clock arrival of all registers of both levels and of the macros'
clock pins, whereas the top's own sign-off takes its own registers alone.
The two means differ by the skew between the levels.

Level checks
------------

The limits of the level checks are listed in the following table.

===================== =========================================== ================
Item                  Measure                                     Limit
===================== =========================================== ================
``slvt/exm_bank``     SLVT cells over standard cells, partition   at most 35%
``slvt/exm``          the same, the top's own cells               at most 35%
``slvt/all``          the top's cells and four copies together    at most 35%
``utilization/*``     cells and macros over the core (partition)  51% to 54%
                      or over the spine (top), floorplan stage    50% to 53%
``channel/*/width``   gap between the north and south copy        at most 12 um
``channel/*/plain``   standard cells inside that gap              none
``aspect``            longer over shorter side of the die         at most 1.10
``skew/*``            capture minus launch clock arrival on a     at most 47 ps
                      boundary path                               either way
===================== =========================================== ================

Standard cells exclude macros, taps, fillers and decaps. The utilization is
measured on the floorplan databases in the way the floorplan stages size
their outlines: the partition's standard cells and way macros over its
core, and the top's own cells and result macros over the spine, which is
the full core height between the west and east copies. The accepted band
runs from 2 points below the target to 1 above, because the outlines are
rounded up to the 2.16 um grid. The channels are measured between the boxes
of the placed copies in the top's final database.

The skew items time both levels flat in mode ``func`` at SS and FF, with
the parasitics as for flat timing. For each copy and each direction, every
endpoint that is reached through the partition pins gives one pair of
registers, from the start of its worst setup path. The clock arrival at
each register is taken midway between its early and late arrival, so that
the derates cancel, and the skew is the capture arrival less the launch
arrival. The limit of 47 ps is 5% of the period, the bar that sign-off puts
on each level's port registers against that level's own mean. Pairs from or
to a top-level port are left out, and so are the other start registers of
an endpoint. The pairs include the registers that the partition's
``rst_n`` resets, because that input is timed from the top's reset
register.

Idle power
----------

The idle case is the testbench's ``idle`` run, with ring frames, the
scanner at SCAN_IVL 1024 and an age tick every 2,000 cycles but no lookups,
and full load is its ``workload`` run. Both run on the two final netlists
under Verilator at the SDC's period, and each must end with BENCH PASS. The
cell models are made by Yosys from the typical Liberty. The clock gate,
which Yosys leaves out, and the two SRAMs are modelled in
``idle_power_models.v``, because the kit's SRAM models OR each write into
the old word and would break every invalidation. The top's netlist is
compiled as a hierarchical block of its own, because Verilator stops with
an internal error when the bench and the netlists are compiled as one.

Each case runs twice. The first run gives the window from the bench's own
figures: ``idle_from_ns`` to ``idle_to_ns`` (about 20,000 cycles) and
``workload_from_ns`` to ``workload_to_ns`` (the 500th to the 3,500th
accepted lookup, about 4,800 cycles). The second run dumps the pins of
every cell over that window alone. OpenSTA reads the dump with the
extracted parasitics at TT and at SS, and at least 95% of the pins, clock
pins included, must take their activity from it. Glitches are not counted,
because the netlist runs without delays. The power of the SRAM macros is
summed by instance and left out, so the ratio is that of the standard
cells, with internal, switching and leakage power reported apart. It must
be at most 15% at both corners.

Checks on bad inputs
--------------------

``make checks-bad`` damages the inputs and requires each check to fail
with the items that are listed in the following table.

=============== ================================================ ===============================
Check           Bad input                                        Items that must fail
=============== ================================================ ===============================
check-levels    floorplans without their standard cells          ``utilization/exm_bank``,
                                                                 ``utilization/spine``
check-levels    partition with every cell swapped to its SLVT    ``slvt/exm_bank``, ``slvt/all``
                twin
check-levels    north-west copy moved 6 um north, one cell in    ``channel/west/width``,
                the east channel, die half as wide again         ``channel/east/plain``,
                                                                 ``aspect``
flat-timing     partition SPEF missing                           run stops
flat-timing     partition SPEF without every tenth net           ``parasitics/exm_bank``
flat-timing     partition netlist with a cell that no library    ``link/unlinked``
                holds
flat-timing     shift constraints in a session that keeps the    ``clocks/edges``
                clock gates closed
flat-timing     the top's synthesized netlist, before its tree   ``clocks/tree``
check-levels    twelve buffers between the partition's ``clk``   ``skew/SS/u_bank0/into``,
                port and its tree                                ``skew/SS/u_bank3/out_of``
idle-power      activity read under the scope ``exm_tb``         ``activity/idle``
=============== ================================================ ===============================

Results
-------

Run 156, the top of commit bbc9d4f (the second ECO round clocks seven
port registers later by a buffer of their own and gives the registers
behind input ports a hold margin during its repair), gave the following
own-check figures: flat setup +12.4 ps at SS and flat hold +2.8 ps at FF
in shift mode, every path across the partition boundary met (setup into
the partitions +187.5 ps and out of them +19.2 ps at SS, hold into them
+50.6 ps and out of them +21.4 ps at FF); skew at the port registers met
on all sixteen directions, at most 37.9 ps (into ``u_bank0`` at SS), with
the top's port registers spread from 420.2 to 491.9 ps at SS; utilization
53.0% and 51.5%, SLVT 10.4%, 4.6% and 8.5%, channels 10.78 um, aspect
1.065; idle power 9.9% of load at TT and 13.0% at SS; scan shift through
4 and 21 chains (2,023 and 14,791 flops); the latency and reset traffic
simulations pass on both final netlists. The boundary paths timed with
the partition's views differ from flat timing by more than 10 ps on 17 of
45 paths, all setup at SS. Run 158, the release run of release 1.1
(commit 9b054fc), built the same databases from an empty build folder,
passed sign-off on both levels and gave the same own-check figures. Views
written with the top's clock slew at the partition's clock port (run 159)
differ on 13 of the 45 paths, every one on the pessimistic side.

Run 133, the closing commit's top (partition views whose setup
constraints are characterised at their 160 ps slew limit, tree buffers
moved to their leaf buffers), gave the following own-check figures: flat
setup +3.3 ps at SS, flat hold -16.1 ps at FF inside the top, every path
across the partition boundary met (setup into the partitions +150.5 ps and
out of them +4.3 ps at SS, hold out of them +18.0 ps at FF); skew at the
port registers missed on four of sixteen directions, all at SS, up to
71.1 ps into ``u_bank0``, with the top's port registers spread from 401.8
to 502.8 ps; SLVT 10.4%, 4.4% and 8.4%; idle power 10.3% of load at TT
and 13.3% at SS. The boundary paths timed with the views differ from flat
timing by more than 10 ps on 29 of 47 paths.

Run 128, the top of release 1.0 (whose release run, run 129, gave the same
figures; placed in run 126 from an empty build folder, partition views
with a slew limit at every input, the core reset's synchronizer clocked
early, the ECO's unchanged cells held), gave the following own-check
figures: flat setup -82.2 ps at SS into ``u_bank3``
(``cmd_key[93]`` to ``key_b1[93]``) and flat hold -8.5 ps at FF out of
``u_bank3`` (``res_rdata[21]`` to ``u_core.c_rdata[405]``), with setup out
of the partitions +6.3 ps and hold into them +47.9 ps; skew at the port
registers missed on eight of sixteen directions, up to 87.4 ps at SS out
of ``u_bank3``, with the top's port registers spread from 399.1 to 516.3
ps at SS; utilization 53.0% and 51.5%, SLVT 10.4%, 4.5% and 8.5%,
channels 10.78 um, aspect 1.065; idle power 10.4% of load at TT and 13.4%
at SS; scan shift through 4 and 21 chains (2,023 and 14,791 flops); the
latency and reset traffic simulations pass on both final netlists. The
boundary paths timed with the partition's views differ from flat timing by
more than 10 ps on 34 of the listed paths (``make abstract-error``).
Sign-off's static IR drop of the top read VDD 0.57% and VSS 1.17%.

Run 122 (RTL and SDC of commit 85604ce, clock gates at the leaves of the
tree) gave the following own-check figures: flat setup -30.0 ps at SS and flat hold -10.5 ps at FF out of
``u_bank3``, with setup across the partition boundary met (+39.5 ps into a
partition, +43.1 ps out of one); skew at the port registers met on ten of
sixteen directions and missed into and out of ``u_bank3`` (up to 76.6 ps
at SS and 68.1 ps at FF), into ``u_bank0`` at SS (47.6 ps) and into
``u_bank2`` at FF (53.6 ps) against 47 ps; utilization 53.0% and 51.5%,
SLVT 10.4%, 4.6% and 8.5%, channels 10.78 um, aspect 1.065; idle power
10.5% of load at TT and 13.4% at SS; scan shift through 4 and 21 chains
(2,023 and 14,791 flops). Sign-off's static IR drop of the top read VDD
0.52% and VSS 0.72%.

Run 120 (RTL of commit 24978c4) gave the
following own-check figures: flat setup -55.2 ps at SS and flat hold -19.4
ps at FF and -5.1 ps at SS, with setup across the partition boundary met
(+65.1 ps into a partition, +26.7 ps out of one) and hold out of
``u_bank2`` at -17.1 ps at FF; skew at the port registers up to 80.4 ps at
SS and 72.8 ps at FF against 47 ps, with the partitions' port registers
within 15 ps of each other and the top's spread over 108 ps; utilization
53.0% and 51.5%, SLVT 10.4%, 5.3% and 8.7%, channels 10.78 um, aspect
1.065; idle power 9.5% of load at TT and 12.5% at SS; scan shift through 4 and 21 chains (2,023 and
14,791 flops), the top's chains stitched again by clock leaf. Sign-off's
static IR drop of the top read VDD 0.63% and VSS 0.86%.

Run 116 (RTL of commit a323897) gave the following own-check figures: flat setup -32.2 ps at SS on the top's own
clock gate enable path and flat hold -0.2 ps at FF in both modes, with the
paths across the partition boundary met (into a partition +386.4 ps setup
and +19.2 ps hold, out of one +382.8 ps and +9.8 ps); skew at the port
registers met at FF and reached 57.5 ps at SS into three copies against
47 ps; utilization 53.0% and 51.4%, SLVT 10.4%, 4.9% and 8.4%, channels
10.78 um, aspect 1.065; idle power 7.0% of load at TT and 10.3% at SS;
scan shift through 4 and 21 chains (2,023 and 14,748 flops). Sign-off's
static IR drop of the top read VDD 0.66% and VSS 1.36% with the bump feeds
of commit df5c209.

The figures below come from run 113, on the final netlists of both levels
with the flow's extracted SPEF of each (the same RC rules that sign-off
uses), given as make variables. The level checks are listed in the
following table.

====================== ================================= =========
Item                   Figure                            Verdict
====================== ================================= =========
``utilization``        partition 53.0% of 19,544 um2     PASS
``utilization``        spine 51.5% of 28,180 um2         PASS
``slvt/exm_bank``      1,568 of 15,111 cells, 10.4%      PASS
``slvt/exm``           1,745 of 35,031 cells, 5.0%       PASS
``slvt/all``           8,017 of 95,475 cells, 8.4%       PASS
``channel``            10.78 um west and east, no cell   PASS
``aspect``             354.24 x 330.48 um, 1.072         PASS
====================== ================================= =========

Flat timing is listed in the following table, in ps. The last four columns
give the worst boundary paths into and out of the copies.

======= ======= ========== ========= ============ =========== ============ ===========
Mode    Corner  Setup WNS  Hold WNS  Into, setup  Into, hold  Out, setup   Out, hold
======= ======= ========== ========= ============ =========== ============ ===========
func    SS      -14.2      5.3       144.8        5.3         5.9          76.2
func    FF      208.4      -4.3      373.7        -4.3        334.3        6.3
shift   SS      5,435.2    5.3       5,620.9      5.3         5,435.2      76.2
shift   FF      5,679.2    -4.3      5,746.7      -4.3        5,679.2      6.3
======= ======= ========== ========= ============ =========== ============ ===========

The setup miss at SS is the top's own (``insert_key[53]`` to
``u_insert.word_check[7]``), as in the top's sign-off. The hold miss at FF
crosses into ``u_bank0``, from ``cfg_seed[19]`` to its B1 register, and is
not seen by either level alone.

The skew across the levels is listed in the following table, in ps, as the
range over each copy's pairs. A positive figure into the copies and a
negative one out of them both mean a late partition clock.

======== ============== ============== ============== ==============
Copy     Into, SS       Out of, SS     Into, FF       Out of, FF
======== ============== ============== ============== ==============
u_bank0  86.8 to 153.4  -161.8 to -94  16.0 to 74.9   -76.2 to -29.2
u_bank1  102.3 to 176.7 -184.8 to -100 25.6 to 89.3   -89.6 to -37.1
u_bank2  -12.0 to 55.2  -63.7 to 12.9  -45.9 to 13.2  -13.8 to 32.4
u_bank3  38.8 to 116.7  -125.8 to -43  -17.3 to 48.0  -49.1 to 2.6
======== ============== ============== ============== ==============

Only ``u_bank2`` at FF is within 47 ps. The partition gates' branches from
the clock port on the south edge take 230 to 360 ps to the gates at
mid-height, against a target of 190 ps, so every partition is clocked late.

The idle power is listed in the following table, in mW of standard cells.
Both runs passed on the netlists, and every one of the 329,298 pins took
its activity from the dumps.

======= ======== ========== ========= ========= ======= =======
Corner  Run      Internal   Switching Leakage   Total   Ratio
======= ======== ========== ========= ========= ======= =======
TT      idle     5.666      1.910     0.173     7.749
TT      workload 30.089     16.595    0.152     46.837  16.5%
SS      idle     4.700      1.488     1.364     7.552
SS      workload 24.979     13.006    1.188     39.173  19.3%
======= ======== ========== ========= ========= ======= =======

The ratio misses 15% at both corners. About 2,500 of the top's registers
take ``clk`` ahead of every clock gate, most of them configuration
registers (``u_regs``, ``cfg_mask``, ``cfg_seed``) and the counter values,
which hold their value through a multiplexer on D. The SRAM macros drew
12.4 mW idle and 80.7 mW in the workload, which the ratio leaves out.

Every case of ``make checks-bad`` was seen to fail with its items, on the
partition's earlier routed database (``5_route``, with its own extraction)
and the top's placed netlist.

Limitations
===========

The following weaknesses of the RTL are known and are not removed.

- If flips were armed in the BUILD cycle of an insert that is then stored,
  a new value written to ECC_WAY or ECC_RESULT before its ``ins_done`` loses
  its flip bits without being applied. A ring write in the cycle in which the
  flips clear is kept.
- A clear request raised after ``clear_apply`` of a running sweep is folded
  into that sweep, because the request is a level that ``clear_done`` clears.
  Masks and seeds staged after the apply therefore stay staged, and no second
  sweep runs for them.
- The rule that status 2 means not performed holds only while ``clk`` is much
  faster than ``ring_clk``, because the ``clk`` side must take a request, if
  at all, before the ring node withdraws it. At 941 ps the margin is one
  ``ring_clk`` cycle, or two when the acknowledge's synchronizer resolves
  at the first edge. The handshake has no formal proof.

Both levels are signed off in release 1.1, whose release run (run 158)
gave SIGNOFF PASS on the partition and on the top, and in run 162, the top
with the core reset's ready stage and the trimmed partition clock
branches, which the release run of its commit (run 163) built again from
an empty build folder and signed off. The items below remain open, each in
the pending list with its figure and cause.

- The error of the partition's abstract (``abstract_error``). Boundary paths
  timed with the partition's views differ from flat timing by more than
  10 ps on 13 of 44 paths on run 162. Twelve are pessimistic, setup at SS
  into the partitions and hold at FF into ``scan_in``, and one is
  optimistic by 10.3 ps, setup at SS out of ``u_bank3``. The integration
  notes give the causes (section "Error of the abstract").
- The top's surviving mutants 21, 25, 28 and 97 (``mutant_survivors``),
  which show no effect at the ports. ``make mutant-proofs`` proves each
  equal to the design in a harness of the units that it changes (section
  "Coverage and mutants").
- The hand-off views of release 1.0 (``release_views``), which name their
  run as ``unrecorded`` because its release run passed no run number.
