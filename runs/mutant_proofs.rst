==============================================
Proofs of the top's surviving mutants
==============================================

``signoff run signoff/exm.toml --only mutants -j 2`` on commit 2f10203
(600 s) drew 50 mutants and passed both bars, 27 of 30 and 19 of 20.
Mutants 20, 24, 28 and 97 survived every one of the twelve bench runs, as
in the release run and run 133. Its notes:

.. code-block:: text

   survivor 20 (all): rtl/exm.sv:275: bit 1 of '~bank_rst_n' inverted, in the logic of bank_gate_enable
   survivor 24 (all): rtl/exm_clock_gate.sv:12: u_bank0.scan_en inverted at pin SE of u_bank_gate3.u_icg
   survivor 28 (all): rtl/exm_core_insert.sv:124: 'state == BUILD' stuck at 1 as the condition of
                      'if (state == BUILD) begin', in the logic of u_core.u_insert.word_data
   survivor 97 (control): rtl/exm_ring_target.sv:65: u_ring_target.take inverted as the condition of
                      'if (take) begin', in the logic of u_ring_target.access_write

1. What each mutant changes
===========================

The four changes, read back from the mutated netlist of that run
(``mutants/mutated.v``, select bits 20, 24, 28 and 97), are listed in the
following table.

====== ============================================ ==============================================
Mutant Change                                       Effect
====== ============================================ ==============================================
20     ``~bank_rst_n`` bit 1 inverted in             bank 1's gate is open whenever its reset
       ``bank_gate_enable``                          register is released, and follows
                                                     ``bank_clock_enable`` alone in the cycle
                                                     after a core reset
24     ``scan_en`` inverted at the SE pin of         bank 3's gate is open in function mode, and
       ``u_bank_gate3``                              gated by its enable in shift mode
28     ``state == BUILD`` stuck at 1 for             the insert word's key and pattern reload
       ``word_data[106:0]``                          from the port register and the active mask
                                                     in every state
97     ``take`` inverted for ``access_write``        the ring target copies ``request_write`` in
                                                     every cycle but the take cycle
====== ============================================ ==============================================

2. Tests tried again
====================

No port sees any of the four, so no test was added. Each was traced to
what could show it:

- 20 and 24 give a bank clock edges while no operation for it is in I to
  B4. Its pipeline is then empty, the way macros see no chip enable, and
  the core reads the bank's answers only in B5 of a read. Only the idle
  power would show them, and the benches measure none.
- 28 differs only while the port register or the active masks change in
  flight. The port register loads only in IDLE, and the masks only at
  ``clear_apply``, which the sweep raises after the insert unit has gone
  idle and before it may accept again.
- 97 differs only if the ring node's fields change within three clk cycles
  of the take. They are ring_clk registers, and the specified clocks put
  5.3 clk cycles between ring_clk edges.

The five own RTL simulations (reset, latency, reset in traffic, counter
wrap and the sweep copy race) were run by hand on copies of ``rtl/`` with
each mutant applied: all 20 runs passed, so none of these directed cases
kills them either.

3. Proofs
=========

``make mutant-proofs`` writes the mutated copy of each unit with
``formal/mutate.tcl``, from ``rtl/`` as it stands, and runs one
SymbiYosys proof per mutant (smtbmc with yices, k-induction). Each harness
holds the original and the mutated unit side by side on the same free
inputs, starts both from zeros as sign-off's own proofs do, and asserts
that every signal leaving the units is equal, together with
assertions on inner registers that make the equality inductive. The
target passes only when every proof ends PASS; UNKNOWN, TIMEOUT, ERROR or
no status is a failure. The four proofs are listed in the following
table, with their times in one run of the target at a load average of 2
to 5 on this machine.

====== ================================== ================================================== ====== ======
Mutant Harness                            Asserted equal                                     Depth  Time
====== ================================== ================================================== ====== ======
20     ``mutant_gate.sv``, bank 1:        bank 1's answers in B5 of every read, its macro    3 clk  38 s
       sweep, arbiter, issue register,    pins at every edge either copy's gate passes (and
       gates of ``exm.sv``, one bank      no chip enable at an edge only one passes), the
       each side, way macros cut out      other banks' clocks and every bank reset
24     the same, bank 3                   the same                                           3 clk  39 s
28     ``mutant_28.sv``: insert unit      every output of the insert unit, its key, pattern  6 clk  22 s
       each side, sweep, register block,  and word in every state but IDLE and BUILD, and
       arbiter, issue register each side  every bank command and slot record of the issue
                                          register
97     ``mutant_97.sv``: ring target and  acknowledge and response to the ring node, and     6 clk  10 s
       register block each side, the      every configuration output to the core
       node's outputs free at ring edges
====== ================================== ================================================== ====== ======

Every proof closed by induction at the depth given, so each holds at every
cycle after the start, not only within the depth. The whole target took
96 s, and 110 s at a load average of 11, which admits it to ``make ci``.
The two targets were run on their own; ``make ci`` as a whole was not run
for this change.
The gate proofs spend nearly all their time in the induction step, and
pass at a depth of 2 clk as well. ``make mutant-proofs-bad`` runs the
harnesses of 97 and 20 on changes that the design does see, as bounded
checks, and both fail with a counterexample, as they must (8.5 s in all).

The two failing cases are listed in the following table.

======================================================= ============================== ======
Bad input                                               Failing assertion              Time
======================================================= ============================== ======
Mutant 105 (response status never loaded), which the    ``response_status_equal`` at   1 s
bench catches, in the harness of 97 (12 clk)            cycle 6
Bank 1's gate closed for its own operations, in the     ``flags_equal`` at step 9      7 s
harness of 20 (12 clk)                                  (cycle 4)
======================================================= ============================== ======

Two faults of the harnesses were found on the way and fixed before the
runs above. The flag vector of the gate harness was declared one bit short
and dropped the top bit of ``op_b1``, which the first induction
counterexample showed as a clear operation in one copy only. The first
text of mutant 105 left the status bit without a driver, and Yosys then
removed the original's register from the comparison, so the bad case
failed at step 0 for that reason alone; each script now gives every
register its zero start before ``prep`` optimizes. With mutant 105 run as
a proof of depth 6, the target also ended UNKNOWN and failed, as an
undecided proof must.

4. What the proofs rest on
==========================

The proofs cover the units that each mutant changes and every signal that
leaves them. That the top's ports then match follows because the rest of
the design sees the same values. This step is read from the RTL and is
not itself a proof. Each harness also rests on the following.

- Mutant 97 is equal only while ring_clk edges are at least four clk
  cycles apart. The harness lets the node's request and fields take any
  value at each ring_clk edge, at most one edge every five clk cycles, as
  5.0 ns against 0.941 ns gives. Run by hand with ``RING_GAP`` at 4 the
  proof still passes (10 s), and at 3 it fails at ``access_write_read``:
  the mutant samples the asynchronous field in every cycle, and only the
  clock ratio hides it.
- Mutant 28 assumes that the lock table requests a write of the insert
  unit only while the unit is in WRITE (``insert_write_in_write``). The
  lock table and the merge are not in the harness, because the needed
  invariant spans the table's pointers and the pipeline from A to M.
- Mutants 20 and 24 take exm_core's slot records, bank clock enables and
  read stages as written again in the harness. ``formal/mutate.tcl``
  refuses to run when any RTL line that the harness follows has changed.
  The way macros are cut out: both copies read one free word per way, and
  the harness checks the macro pins instead. The clock gate is the
  simulation's latch model, not the kit cell.
- Every harness input is free in each cycle, which covers more than the
  design can drive. The RTL's own assertions are left out, since
  read_slang cannot elaborate ``$stable``. The bench checks them.
- Both copies start from zeros. In the gate harness the core reset comes
  through its synchronizer, so that start is a reset. A start in which the
  copies hold equal values other than zero is covered only where the
  induction step's assertions on inner registers admit it.

The four survivors before and after these proofs are listed in the
following table. None of them is killed, and the sign-off bars still count
them as survivors, because sign-off replaces only mutants that its own
proof settles.

====== ========================= ===============================================================
Mutant Before                    After
====== ========================= ===============================================================
20     survivor, no proof kept   proved equal where its bank is read, through the core logic
                                 that the harness writes again
24     survivor, no proof kept   as 20, for bank 3
28     survivor, harness lost    proved equal up to the bank commands, assuming the lock
                                 table's insert write
97     survivor, harness lost    proved equal at every output of the ring target and register
                                 block, for ring_clk edges at least four clk cycles apart
====== ========================= ===============================================================

Renumbered gate mutants
=======================

The core reset's ready stage (commit 87a4c29) adds lines to
``rtl/exm.sv``, and the same draw on commit 0f0254d numbers the two gate
mutants 21 and 25. The other survivors and mutant 105 keep their numbers:

.. code-block:: text

   survivor 21 (all): rtl/exm.sv:284: bit 1 of '~bank_rst_n' inverted, in the logic of bank_gate_enable
   survivor 25 (all): rtl/exm_clock_gate.sv:12: u_bank0.scan_en inverted at pin SE of u_bank_gate3.u_icg

Their harnesses are now ``mutant_21.sby`` and ``mutant_25.sby``. The gate
harness keeps the synchronizer output as the core reset, without the
ready stage, because the proof starts from zeros and the stage would
start released. ``make mutant-proofs`` gave PASS for 21, 25, 28 and 97
(59, 43, 26 and 12 s), and ``make mutant-proofs-bad`` FAIL for both bad
tasks, as it must.

