==============================
Villena-EXM integration notes
==============================

.. sectnum::

Villena-EXM is delivered as one hardened top ``exm`` of 399.60 x 295.92 um,
which holds four copies of the hardened partition ``exm_bank`` (149.04 x
140.40 um). The chip carries two matchers, one per packet pipeline, chained on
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
82 VSS bumps over the die. Each bump feeds its own net's M9 straps inside its
footprint. The flow writes the list of feed points with the top's power grid
(``build/flow/exm/reports/bump_feeds.txt``). The sign-off drop analysis of
the top has not been run yet and is to take its sources from that list.

Hand-off views
==============

The hand-off views (GDS, LEF abstracts, Liberty at SS, TT and FF, netlist,
SPEF and SDC) are built by the Makefile from a routed database. Until the
partition is routed, its abstract LEF and its Liberty views come from the
placed partition, with ideal clocks and placement parasitics, and timing that
rests on them is an estimate. Each Liberty view is written in an OpenROAD
session with one corner loaded and with no driving cell on the clock port.
