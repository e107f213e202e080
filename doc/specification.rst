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
interface reference (doc/interface.rst).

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
D       top             10     result read and correction
O       top, north      11     response register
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

Slot arbitration
================

Stage A fills one issue slot per cycle. The requesters are served in the order
of the following table.

========= ======================================================================
Priority  Requester
========= ======================================================================
1         Clearing write (only during a sweep, when nothing else is issued)
2         Write that holds a lock: insert write, consume write, scanner write
3         Insert read or scanner read that has waited 8 cycles, insert first
4         Replay of a lookup probe
5         New lookup probe
6         Insert read
7         Scanner read
========= ======================================================================

Writes that hold locks are issued in the order in which their locks were
taken. The guaranteed share of priority 3 bounds the wait of the insert and
the scanner at about 8 slots whatever the lookup load.

Locks and replay
================

A read-modify-write (insert, consume, scanner write) takes a lock on one
(bank, bucket) at the merge of the read that decided it. The lock table has 8
entries. The lock is released at the edge that loads stage C for its write,
which is when every operation issued before the write has merged.

Every operation that reads (lookup probe, insert read, scanner read) is
compared at stage C with every lock in the table, for its bucket in each of
the four banks. At stage M it is also compared with the lock taken at the
previous edge by the operation one slot ahead, which stage C could not see. If
any of its buckets is locked:

- a lookup probe is replayed with the same pattern and counted in REPLAYS;
- an insert read is issued again;
- a scanner read is issued again for the same position.

An operation takes at most one lock at its merge. A read that must take a lock
and finds the table full is handled as if its bucket were locked. A lookup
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
``lkp_req_ready`` is 0 when no context would be free for the next request,
during a core reset and from a clear request until the sweep ends.

At a probe's merge:

- a lock on any of its buckets replays it with the same pattern;
- a hit answers the lookup, with the result read in stage D;
- a miss replays it with the next enabled pattern, or answers it as a miss
  when no enabled pattern is left.

Where several banks or ways report a hit, the lowest bank and then the lowest
way is taken. A correct table never holds such a pair, since an insert updates
an entry that exists.

Insert unit
===========

The insert unit holds one insert. It masks the key with the pattern's active
mask and issues an insert read, which is a probe of the masked key and
pattern. At its merge, with no lock met:

- if a bank reports a hit, that way is overwritten in place;
- otherwise the bank with the fewest valid ways is chosen, the lowest bank on
  ties, and its lowest free way;
- if all four buckets are full, ``ins_done`` pulses with ``ins_full``.

The unit then takes the lock, and the insert write carries the new way word.
The result word is written into the result memory in the merge slot of the
insert write. ``ins_done`` pulses at the edge after that slot.

Consume unit
============

A hit on a one-shot entry takes the lock on its bank and bucket at its merge
and queues a write of the invalid word to that way. The entry is answered once
and then invalidated. A result word with a double error is answered as a miss,
and the consume write is still made.

Aging scanner
=============

The scanner issues one read of a (bucket, way) position in all four banks
every SCAN_IVL cycles. At the read's merge, each bank's word needs a write if
it is valid and expired, or if the bank reported a corrected or uncorrectable
error. The scanner writes the corrected word for a single error and the
invalid word for an expired entry or a double error, then reads the position
again. When no bank needs a write it moves to the next position. The scanner
does not run during a clearing sweep or its drain.

ECC
===

Way words carry an extended Hamming code of 8 check bits over 120 data bits,
and result words one of 7 check bits over 32. A word with a double error
counts as invalid and is reported. No operation replays because of an ECC
error, since a hard fault would then stop the matcher. The bank reports every
error, the top counts it, and the scanner repairs it when it passes.

The top encodes every word that it writes. ECC_WAY and ECC_RESULT invert
chosen bits of the next insert's words after encoding, which is how the
testbench injects errors without reaching into the design.

Clearing sweep
==============

A clear request, or the end of a core reset, starts a sweep. Both readies fall
at once and the scanner stops. The sweep waits until every lookup context is
free, the insert is done, the write queue and lock table are empty and no
operation is left in the pipeline. It then copies the staged seeds and masks
into their active copies and issues 256 clearing writes, one per bucket, each
of which writes the invalid word into every way of that bucket in all four
banks. The readies rise once the last clearing write has merged.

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

Every flip-flop that has a reset uses a synchronous one. ``rst_n`` and
``ring_rst_n`` each pass a two-stage synchronizer in their own domain. The top
drives each partition's ``rst_n`` from a register.

Each partition's clock passes a clock gate at the spine centre. The gate is
enabled while an operation for that bank is between stages I and B4, while
the partition's reset is asserted and during a clearing sweep, and
``scan_en`` opens it. Registers with an enable inside each level are gated by
clock gates that synthesis infers.
