# Villena-EXM

Villena-EXM is the expectation matcher of a carrier-grade NAT ASIC. A flow that
misses the session table is looked up among the expectations that ALGs
created: the exact 104-bit IPv4 five-tuple first, then up to four masked
variants, stopping at the first hit. The table is d-left with four sub-tables,
one per hardened bank partition (`exm_bank`, 6 ways of 256 buckets, 6,144
entries in all), around a spine (`exm`) that holds the probe issue, replay and
lock logic, inserts, consume, aging, counters, the register ring and the
translation results. It is built in ASAP7 at 1.0625 GHz (941 ps) from
SystemVerilog to GDS on both levels.

<img src="runs/exm_route.png" alt="routed top level" width="360"> <img src="runs/exm_bank_route.png" alt="routed bank partition" width="200">

The partition `exm_bank` is signed off (SIGNOFF PASS, runs 010 and 011).
The top `exm` is **not signed off**. Its last whole sign-off run is that of
run 113 (routed to GDS, SIGNOFF FAIL with 23 checks passed). Run 114
rebuilt the top with the fixes that run 113's reports called for (gated
reset registers, partition gates balanced against the partitions' latency,
bump feeds over their footprints, the partition's supply pins in pieces)
and reached detailed routing, which stopped at 23 violations by a result
macro gap, where placement at a density of 0.90 had packed the cells. Run
115 placed the same netlist again at 0.80, where global placement now
converges, and reached global route with no overflow, setup +10.5 ps and
hold +13.9 ps on the route's estimate; `runs/exm_place.png`
shows its placement. Every miss is listed in `signoff/pending` with its
figure and in the sections below. The RTL is frozen at commit `a323897`.

## Targets

Figures come from the runs named in the last column (records under `runs/`).
Runs 010, 011 and 113 were built with the flow scripts of commit `ad6f991`
and the RTL of commit `8dc919e`, except that run 011 judged the RTL of
`a323897`. Run 114 was built with the scripts of commit `8a9443a` and the
RTL of `a323897`, and run 115 with the scripts of `8fc8ac5` from run 114's
floorplan. Sign-off figures are those of `signoff run` (version
1.6d), with extracted parasitics, both modes and the SS, TT and FF corners,
and the own checks of run 113 ran on both levels' final netlists and the
flow's extracted SPEF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 941 ps, setup slack at least 0 | +9.1 ps, sign-off, extracted | 010, 011 |
| Core clock at SS, top | 941 ps, setup slack at least 0 | -14.2 ps, 2 endpoints, sign-off (missed); run 115 +10.5 ps at global route | 113, 115 |
| Hold at FF | at least 0 in both modes | partition +6.2 ps, top +3.8 ps, sign-off; run 115 +13.9 ps at global route | 010, 113, 115 |
| Flat timing across both levels | setup and hold met | setup -14.2 ps at SS, hold -4.3 ps at FF (missed) | 113 |
| Clock skew at port registers across levels | at most 47 ps | up to 177 ps at SS, 89 ps at FF (missed); the partition gates end 4 to 15 ps (run 114) and 2 to 14 ps (run 115) behind their target after the tree (flow estimate, not the check) | 113, 114, 115 |
| Lookups per cycle, stated load | at least 0.5 | 0.6229 | bench workload |
| Exact hit, request to response | at most 14 cycles, equal in every bank | 11 in banks 0 to 3 | sim-latency |
| Issue to merged hit | at most 8 cycles, equal in every bank | 7 in banks 0 to 3 | sim-latency |
| Coverage, lines and branches | at least 90% each | top 100% and 100%, partition 100% and 100% | sign-off 011, 113 |
| Testbench mutants, top | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | 113 |
| Testbench mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 011 |
| Gate-level simulation | every run from every start | partition 10 of 10; top 0 of 24 in run 113 (missed), fix in the partition's assertions, not yet judged at the top | 011, 113 |
| Partition size | 20,000 cells planned (ceiling 40,000) | 12,033 at synthesis, 15,111 placed | 010 |
| Top size, own cells | 16,000 planned (ceiling 32,000) | 26,572 at synthesis, 35,031 placed with 5,695 hold buffers; run 114: 22,222 at synthesis (Yosys count), 7,357 hold buffers after the tree | 113, 114 |
| Utilization at the floorplan | 53% partition, 52% spine | 53.0%, 51.5%; run 114 spine 51.4% (floorplan stage) | check-levels 113, 114 |
| Channel between partitions | at most 12 um, plain | 10.78 um, no cell | check-levels, 113 |
| Outline | near square | die 354.24 x 330.48 um, aspect 1.07; run 114 352.08 x 330.48 um, aspect 1.065 | check-levels 113, 114 |
| SLVT share | at most 35% | partition 10.4%, top 5.0%, all 8.4% | check-levels, 113 |
| Static IR drop | 0.4% partition, 1.6% top | partition 0.24%, top VDD 3.25%, VSS 2.50% (missed) | 010, 113 |
| Idle to load power, standard cells | at most 15% | 16.5% at TT, 19.3% at SS (missed) | idle-power, 113 |
| Scan shift through every chain | every chain, both levels | 4 and 21 chains, 14,748 flops | sim-scan, 113 |
| Reset, four-state | no unknown control output | 87 signals known | sim-reset |
| Routing, DRC, LVS | clean | partition clean; top routing and LVS clean, DRC clean on the 245 windows that the deck drew of 1,224 (113); run 114's detailed route stopped at 23 violations (see Open) | 010, 113, 114 |
| Sign-off | SIGNOFF PASS on both levels | partition PASS; top SIGNOFF FAIL, 23 checks passed, gatesim, rtl, slack, electrical, clocks and ir failed (missed) | 011, 113 |

## Closed and open

Closed: the specification, interface reference, design review and
integration notes; the reference model and both Murphi models; the RTL at 6
ways, frozen at `a323897`; the testbenches of both levels, with coverage at
100% and the mutant bars met on both levels, in CI; one SDC per mode and
level; the partition from synthesis through scan, floorplan, power grid,
placement, clock tree, routing, an ECO stage on the routed database, fill
and GDS to SIGNOFF PASS (runs 010 and 011), with its hand-off views
(abstract, Liberty at SS, TT and FF, each written in a session of its own,
netlist, SPEF, SDC and GDS); the top from the partition's views through the
same stages to GDS and a whole sign-off run (run 113); the near-square die;
the own simulations (reset, issue-to-hit per bank, scan shift through every
chain) and the own checks (flat timing, level checks, idle power), each seen
failing on a bad input; the whole sign-off runs of both levels, recorded in
`runs/signoff.csv`; the outlines at freeze.

Changes of runs 114 and 115, built and seen to act up to global routing:

- The partition's assertions wait for a first reset (`a323897`), the fix
  for the top's gate-level runs of run 113, which all stopped at the first
  edge from random and all-ones starts. The partition's whole sign-off run
  passes again with it (run 011); the top's gate-level runs are not yet
  judged with it.
- Synthesis gates the top's registers whose synchronous reset acts over
  their enable, on "enable or reset": 197 clock gates in place of 102, and
  2,318 more registers behind a gate, for the idle power.
- The partition gates end 239.7 to 251.1 ps after the port against a
  target of 235.9 ps after the tree (run 113: 231 to 361 against 190.4), by
  a port buffer, SLVT branch buffers every 80 um, ICGx5 SLVT gates and a
  third tap round.
- The bump feed points cover each bump's 16 um footprint, and the
  partition's abstract gives its M6 supply straps in pieces of 5.4 um, so
  that the top's drop analysis draws the partition's current along the
  straps and not at their middles.
- The top's ECO stage (`top_eco.tcl`) upsizes and splits the clock leaves
  over 75 ps at SS and repairs slew with a 20% margin. It has not run yet.
- Global placement of the top converges at a density of 0.80 with a
  maximum step coefficient of 1.02 (run 115), where it had diverged at
  every density on run 114's netlist.

Open, each listed in `signoff/pending` with its figure:

- Run 114's detailed routing was stopped after 26 iterations with 23
  violations left, the same count for the last five, all on M2, M3 and M5
  within 2 um of the edges of the middle and east result macros at the
  north end of the 5.78 um gap between them (86% of the free rows there
  held cells after placement at a density of 0.90; the gap was 6.32 um on
  run 113's wider spine). Global placement had diverged at 0.80 on run
  114's netlist; with a maximum step coefficient of 1.02 it converges at
  0.80 (run 115), and the window holds 67% cells. Run 115 stops at global
  route in this hand-off: its detailed route, the ECO stage, the finish,
  the whole sign-off run and the own checks are the next steps, and until
  then run 113 stands for the top.
- Top gate-level simulation: 0 of 24 in run 113; the fix is built into
  run 114 but not yet judged at the top.
- Top RTL match: 46 of 6,709 registers unmatched or different in run 113.
  Three RTL registers that only ever load a constant bit
  (`u_insert.word_data[107]`, the valid bit, and bit 0 of
  `ring_response_status` and of `u_ring_node.result_status`) have no
  partner in the netlist, since synthesis replaced them by the constant,
  and 11 netlist registers kept no RTL name. The unmatched stage A
  registers and `u_ring_node.delay_access` are read as following from
  these, which is not yet shown. Equivalence with the synthesized netlist
  passes, and the gate-level runs from a start of zeros pass.
- Top setup at SS, -14.2 ps on two endpoints, and 62 pins over the 320 ps
  slew limit after run 113's ECO stage. Run 114 stood at -56.6 ps at global
  route, on the reset tree into eight `cfg_mask` registers, and run 115 at
  +10.5 ps; extraction read run 113 75 ps worse than its global route.
- Top clock slew at TT: 96 ps against 60 ps on 33 register clock pins
  (run 113).
- Top static IR drop: VDD 3.25% and VSS 2.50% against 1.6% (run 113), with
  the worst drop at the partitions' pin nodes and at most 1.1% at the top's
  own cells; the changes of run 114 address it and are not yet judged.
- Partition clocks late against the top in run 113 (skew up to 177 ps at
  SS, flat hold -4.3 ps at FF); balanced in run 114's tree, not yet judged.
- Idle power 16.5% at TT and 19.3% at SS in run 113; run 114's gating not
  yet judged.
- Hold repair added 5,695 buffers in run 113, and 7,357 and 7,775 after
  the trees of runs 114 and 115, nearly one on every scan input;
  stitching the chains by leaf net after the tree would remove most of
  them.
- Five top mutant survivors show at no port, and each stays listed in the
  specification's Verification section.
- The own checks and the top's sign-off run need a final database of the
  new top; those of run 113 stand.

## RTL freeze

The RTL is frozen at commit `a323897`. The reports of the first full pass
called for two changes. The partition's two assertions now wait for a
first reset (`a323897`), which the top's gate-level runs from random
starts needed; synthesis drops them, and the partition's netlist is the
same byte for byte. The idle power called for clock gating of the top's
registers whose synchronous reset acts over their enable; that needed no
RTL change, since synthesis now gates them on "enable or reset" (commit
`46b8962`). At freeze, the outlines that 53% and 52% give are 131.76 x
157.68 um for the partition (core 127.44 x 153.36 um) and 352.08 x 330.48
um for the die (spine 84.24 um, run 114), and they become limits. After
freeze, an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, synthesis and the partition flow through global placement with its
flow checks, the floorplan check and its failing case, the reset and latency
simulations and every own simulation on its bad input, and `signoff run
--early` on the placed partition and on the synthesized top. Other targets:

| Target | What it builds |
|---|---|
| `make` | both levels to GDS and the partition's hand-off views |
| `make gds`, `make views` | the partition `exm_bank` to GDS, and its views under `build/flow/exm/bank_views` |
| `make top-gds` | the top `exm` to `build/flow/exm/6_final.gds`; with `TOP_ECO=0` the finish stage takes the routed database and the ECO stage is left out |
| `make sim-reset`, `sim-latency`, `sim-scan`, `sim-bad` | the own simulations (`sim-scan` on the final netlists) |
| `make flat-timing`, `check-levels`, `idle-power`, `checks-bad` | the own checks across both levels, after the sign-off runs |
| `make check-floorplan` | floorplan and scan targets on the placed partition |
| `make model` | reference model self-tests and both Murphi models (rumur), outside CI |
| `make image`, `route-image`, `top-route-image` | the layout pictures under `runs/` |

`signoff run signoff/exm_bank.toml` and then `signoff run signoff/exm.toml`
judge the two levels. A stage is redone when the content of its inputs
changes. `build/` may be a link to a cache folder.

## Tools

The project needs these tools as installed on the build machine:
`signoff` (the project's sign-off command, which judges every check),
OpenROAD with OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7
platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with
`$PYTHON_EXE`), tclsh and, for `make model` only, rumur (Debian package).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `designs/` | the self-checking testbenches of both levels and the design descriptions for sign-off |
| `sim/` | the own reset, latency and scan simulations and their memory models |
| `model/` | Python reference model, hash figures, Murphi models of the lock protocol |
| `constraints/` | one SDC per mode and level |
| `flow/` | ORFS synthesis settings and the own Tcl stages after synthesis |
| `scripts/` | the floorplan check and the own checks across both levels |
| `signoff/` | sign-off configurations, locked limits, bump feed points and the pending list |
| `doc/` | specification, interface reference, design review, integration notes |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tests/cases/` | inputs written by the project (hash vectors, bad cases of the checks) |
