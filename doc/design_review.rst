==========================
Villena-EXM design review
==========================

.. sectnum::

The findings below come from the design review of the plan, which worked
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the area, timing, clock and power budgets. A second reading of
the plan against the requirements added cases S1 to S4. Each finding was
fixed in the plan or the specification, and each names the testbench run,
model or flow run that covers it. No requirement was eased.

Findings
========

The findings of the first review are listed in the following table.

==== ======== ====================================================== ====================================================== ======================================
#    Severity Failing case                                           Fix                                                    Covered by
==== ======== ====================================================== ====================================================== ======================================
R1   high     Two probes of one one-shot key issued in consecutive   Each read is compared at its merge with every lock,    Murphi pipeline model (bypass removed
              slots both hit, because the second compared the lock   including the one taken one slot ahead; insert and     gives the counterexample); bench runs
              table before the first one's lock was written. A       scanner reads obey the same rule.                      oneshot and scanner_race
              scanner write one slot behind an insert read can
              likewise overwrite the new entry.
R2   high     A stuck bit gives a nonzero syndrome on every read. If Stage B5 corrects single errors and decides hits and   Bench run ecc
              such reads replay, the contexts fill with replays and  valid bits from corrected words; a double error is
              lookups stop.                                          invalid; no operation replays for ECC.
R3   high     At 5 or 6 ways the table holds more entries than two   Result address {way, bank, bucket} with ceil(WAYS/2)   Bench run table_full; first synthesis
              2048x39 macros, and the way word has no spare bit for  macros; WAYS set before the floorplan.                 record in runs/
              a pointer.
R4   medium   Result macros flush with the north edge reach below    Result macros at the spine's sides, centred on         Floorplan check and placed timing
              the die centre and leave the merge logic far and       mid-height, with pins facing a central column that     of the I to B1 and B5 to C paths,
              uneven from the four port groups.                      holds issue, capture, merge and the lock table.        runs/
R5   medium   With one feed point per bump the top's share of IR     0.4% in the partition and 1.6% at the top; feed points signoff ir at both levels, with the
              drop is missed and the total exceeds 2%.               over each bump's footprint on M9 at a pitch of at      bump plan of the integration notes:
                                                                     most 50 um per rail.                                   partition 0.24% (run 011); top 3.25%
                                                                                                                            in run 113 (missed), VDD 0.66% and VSS
                                                                                                                            1.36% in run 116 with feed points over
                                                                                                                            each bump's footprint, kept within
                                                                                                                            their strap, and the partition's
                                                                                                                            straps in pin pieces (passes); VDD
                                                                                                                            0.63% and VSS 0.86% in run 120; VDD
                                                                                                                            0.52% and VSS 0.72% in run 122; VDD
                                                                                                                            0.57% and VSS 1.17% in run 128
R6   high     After a core reset every partition gate closes, so the Each partition gate is enabled while the partition's   Four-state reset simulation
              registered partition reset falls when no edge reaches  reset is asserted and during a clearing sweep.         (make sim-reset); bench run
                                                                                                                            core_reset
              the bank, and the bank keeps stale state.
R7   high     A seed or mask written during traffic moves keys to    Seeds and masks are staged and take effect only in a   Bench run staging
              other buckets, so they miss and are stored twice; a    clearing sweep that software requests, with both
              104-bit mask takes seven ring writes.                  readies low.
R8   high     Three of four way macros in a row facing the spine     Way macros in face-to-face pairs (MY and R0) around    Routed and signed-off partition,
              have their pins against a neighbour's back, with no    channels of 8.9 um that hold the compare and           runs 010 and 011
              access and no room for the compare logic.              correction logic.
==== ======== ====================================================== ====================================================== ======================================

The cases of the second reading are listed in the following table.

==== ======== ====================================================== ====================================================== ======================================
#    Severity Failing case                                           Fix                                                    Covered by
==== ======== ====================================================== ====================================================== ======================================
S1   high     A clearing sweep starts while an insert read under the A clear request lowers both readies and stops the      Murphi model; bench run staging
              old seed is in flight; its write lands after the sweep scanner, and the sweep starts only when contexts,
              has passed its bucket, so an old entry survives.       the insert, pending writes and locks are finished.
S2   high     One scanner read finds expired entries in all four     The scanner writes at most one bank per read, the      Murphi pipeline model; bench run aging
              banks and would need four locks at one merge, but M    lowest first, and reads the position again.
              compares only the one lock taken one slot ahead.
S3   medium   The response to a lookup whose result word has a       An uncorrectable result word is answered as a final    Reference model; bench run ecc
              double error is undefined, so a wrong translation      miss, counted, with a one-shot entry still consumed.
              could be installed.
S4   medium   The ring has no ready, yet no port may accept a        The node always forwards frames, performs accesses     Bench runs registers and core_reset
              transfer during reset or clearing, so accesses would   during a clearing sweep, and returns accesses during a
              be lost silently.                                      core reset with status 2 (not performed).
==== ======== ====================================================== ====================================================== ======================================
