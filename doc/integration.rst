==============================
Villena-EXM integration notes
==============================

.. sectnum::

Villena-EXM is delivered as one hardened top ``exm`` of 354.24 x 330.48 um,
which holds four copies of the hardened partition ``exm_bank`` (131.76 x
157.68 um). The chip carries two matchers, one per packet pipeline, chained on
one register ring. This note states what the chip integration needs at the
block's boundary. Ports and registers are specified in the interface
reference.

Placement at chip level
=======================

The session pipeline must abut the north edge, which carries the lookup
request and response ports on M5. Insert, ring, age tick, clocks, resets and
scan enter on the south edge, also on M5. The block routes signals on M1 to
M7 and leaves M8 and M9 to power.

Clocks and resets
=================

The clock and reset ports are listed in the following table.

=============== ============================== ==================================
Port            Requirement                    Note
=============== ============================== ==================================
``clk``         941 ps, 10 ns in scan shift    enters the spine on the south edge
``ring_clk``    5 ns, asynchronous to ``clk``  the ring node's own clock
``rst_n``       low for at least 4 ``clk``     asynchronous at the pin, taken
                cycles                         through a two-stage synchronizer
``ring_rst_n``  low for at least 4             the same, in ``ring_clk``
                ``ring_clk`` cycles
``scan_en``     0 in mode ``func``             opens every clock gate when 1
=============== ============================== ==================================

The port budgets of the specification hold against the mean clock arrival at
the block's registers: 376 ps on the lookup ports, 470 ps on insert and age
tick, and 2.5 ns on the ring at ``ring_clk``. The scan ports are given 300 ps
in mode ``func`` and 4 ns in mode ``shift``. Every input is assumed driven by
a BUFx4 and every output to carry 4 fF.

Register ring
=============

The two matchers of the chip sit on one daisy chain, and a frame addresses a
node by its hop count, so no identity strap is needed. A node forwards every
word 10 ``ring_clk`` cycles later. Frame headers must enter a node at least
16 ``ring_clk`` cycles apart.

Power
=====

The top's grid runs up to M9, and M8 and M9 carry only power. The partitions
expose their M6 straps as power pins, which the top joins from M7. Static IR
drop is shared as 0.4% in the partition and 1.6% at the top, against 2% per
rail in all. For the drop analysis each 256x128 macro is taken at 5 mW and
each 2048x39 macro at 4 mW.

The block is fed from the bump array in the following plan. Bumps of 16 um
stand on a 25 um checkerboard centred on the die, alternating between VDD
and VSS, so each rail has a bump every 50 um in both directions: 83 VDD and
82 VSS bumps on the first die, and 85 VDD and 84 VSS on the dies of
354.24 x 330.48 um and 352.08 x 330.48 um. Each bump feeds its own net's M9
straps over its whole footprint: on each strap of its net that passes under
it, ten points one strap width (1.6 um) apart cover the strap's 16 um under
the bump. The flow writes the list of feed points with the top's power grid
(``build/flow/exm/reports/bump_feeds.txt``), and ``make bump-sources`` turns
it into ``signoff/exm_bumps.toml``, from which the sign-off drop analysis of
the top takes its sources. Run 113 took one point per strap at the bump's
centre line, so that each bump's current left through a single strap
width.

The drop analysis draws a hardened block's current at the centre of each
rectangle of its supply pins. With each M6 strap of the partition given as
one rectangle, the partition's 60 mW was drawn at 29 points on its vertical
centre line: in run 113's sign-off files (``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv``) the worst drop, 3.25%, stood at the four partitions'
pin nodes, the top's own cells read at most 1.1%, and the current ran along
each M6 strap to its middle. The partition's abstract therefore gives each
M6 supply strap as abutting pieces of 5.4 um, two of the partition's M5
pitches, where its own grid takes the current down. The pieces cover the
same metal as the straps, and the top's grid makes the same V6 vias on
them, all of full size (1,904 on VDD, as before).

Hand-off views
==============

The hand-off views of the partition are built by ``make views`` from its
final database, into ``build/flow/exm/bank_views``, and are the ones that the
top is built from and judged with. They are listed in the following table.

=========================== ==================================================
File                        Contents
=========================== ==================================================
``exm_bank.lef``            abstract, signal pins on M4, supply straps on M6 in
                            pieces of 5.4 um, occupied layers bloated
``exm_bank_slow.lib``       timing model at SS, from the extracted SPEF
``exm_bank_typical.lib``    timing model at TT
``exm_bank_fast.lib``       timing model at FF
``exm_bank_CORNER.latency`` mean register clock latency at that corner
``exm_bank.v``              final netlist
``exm_bank.spef``           extracted parasitics
``exm_bank.sdc``            the partition's constraints in mode ``func``
``exm_bank.gds``            layout, way macros as empty cells
=========================== ==================================================

Each Liberty view is written in an OpenROAD session with one corner loaded
and with no driving cell on the clock port, because with several corners
loaded the fast view takes the slow clock-to-output, and a driving cell
adds its delay to every arc. The top's tree uses the latency files to lead
each partition's clock pin by the partition's own latency.
