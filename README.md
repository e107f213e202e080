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

The partition `exm_bank` is signed off: SIGNOFF PASS in runs 010 and 011,
and again in run 013, rebuilt from an empty build folder on commit
`1958ee7` under the die-area goal of 20,776 um2, and its whole sign-off run
passes again on commit `1c8c334`. The top `exm` is **not
signed off**. Run 122 rebuilt it from synthesis on the RTL and SDC of
commit `85604ce` with the top's clock gates at the leaves of its tree
(flow of commit `3e61b32`), through routing, the ECO stage, finish and
GDS. Its whole sign-off run on commit `1c8c334` leaves setup (-30.0 ps
at SS on 11 endpoints), slew on 16 pins and clock slew at TT on 5 pins
open; hold now passes at every corner in both modes, and gate-level
simulation, the RTL match, routing, LVS, DRC on the drawn windows, static
IR drop and the mutant bars pass. Flat timing across both levels misses
setup by 30.0 ps and hold by 10.5 ps at FF out of `u_bank3`, and the skew
at the port registers across the levels reaches 76.6 ps against 47 ps
beside `u_bank3`. Runs 123 and 124 tried two further sets of fixes from
run 122's misses on the same placement and read worse, on the core
reset's buffer tree (record "Runs 122 to 124"). Each open item is listed
in `signoff/pending` with its figure and cause.

## Targets

Figures come from the runs named in the last column (records under `runs/`).
Runs 010 and 011 were built with the flow scripts of commit `ad6f991` and
the RTL of commit `8dc919e`, except that run 011 judged the RTL of
`a323897`. Run 013 rebuilt the partition with the scripts and RTL of commit
`1958ee7`, whose partition files are those of `a323897`, and its database
was judged again by the whole sign-off run on commit `1c8c334`. Run 122
was built with the RTL and SDC of commit `85604ce`, placed with the flow
of that commit and taken from the clock tree on with the flow of commit
`3e61b32`, and judged by the whole sign-off run on commit `1c8c334` with
this hand-off's pending list (`runs/signoff_exm.txt`). Sign-off figures
are those of `signoff run` (version 1.6d), with extracted parasitics, both
modes and the SS, TT and FF corners, and the own checks of run 122 ran on
both levels' final netlists and sign-off's extracted SPEF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 941 ps, setup slack at least 0 | +9.1 ps, sign-off, extracted | 010, 011, 013 |
| Core clock at SS, top | 941 ps, setup slack at least 0 | -30.0 ps on 11 endpoints, sign-off (missed) | 122 |
| Hold at FF | at least 0 in both modes | partition +6.2 ps; top +0.5 ps, met at SS, TT and FF in both modes | 013, 122 |
| Flat timing across both levels | setup and hold met | setup -30.0 ps at SS, hold -10.5 ps at FF out of `u_bank3` (missed); boundary setup met (+39.5 ps into, +43.1 ps out of the partitions) | 122 |
| Clock skew at port registers across levels | at most 47 ps | missed into and out of `u_bank3` (76.6 ps at SS, 68.1 ps at FF), into `u_bank0` at SS (47.6 ps) and into `u_bank2` at FF (53.6 ps); met on the other ten of sixteen | 122 |
| Lookups per cycle, stated load | at least 0.5 | 0.6229 | bench workload |
| Exact hit, request to response | at most 14 cycles, equal in every bank | 11 in banks 0 to 3 | sim-latency |
| Issue to merged hit | at most 8 cycles, equal in every bank | 7 in banks 0 to 3 | sim-latency |
| Coverage, lines and branches | at least 90% each | top 100% and 100%, partition 100% and 100% | 122, 013 |
| Testbench mutants, top | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 122 |
| Testbench mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 013 |
| Gate-level simulation | every run from every start | partition 10 of 10; top every run of both netlists | 013, 122 |
| Partition size | 20,000 cells planned (ceiling 40,000) | 12,033 at synthesis, 15,111 placed | 013 |
| Top size, own cells | 16,000 planned (ceiling 32,000) | 22,148 at synthesis (Yosys count), 28,240 placed | 122 |
| Utilization at the floorplan | 53% partition, 52% spine | 53.0%, 51.5% | check-levels 122 |
| Channel between partitions | at most 12 um, plain | 10.78 um, no cell | check-levels 122 |
| Outline | near square | die 352.08 x 330.48 um, aspect 1.065 | check-levels 122 |
| SLVT share | at most 35% | partition 10.4%, top 4.6%, all 8.5% | check-levels 122 |
| Static IR drop | 0.4% partition, 1.6% top | partition 0.24%; top VDD 0.52%, VSS 0.72% | 010, 122 |
| Idle to load power, standard cells | at most 15% | 10.5% at TT, 13.4% at SS | idle-power 122 |
| Scan shift through every chain | every chain, both levels | 4 and 21 chains, 2,023 and 14,791 flops | sim-scan 122 |
| Reset, four-state | no unknown control output | 87 signals known | sim-reset |
| Routing, DRC, LVS | clean | partition clean (DRC on two draws of 45 of 224 windows); top 0 routing violations, LVS clean, DRC clean on the 245 of 1,224 windows that the deck drew | 013, 122 |
| Sign-off | SIGNOFF PASS on both levels | partition PASS (29 checks); top SIGNOFF OPEN, 26 checks passed, slack, clocks and electrical open (missed) | 013, 122 |

## Closed and open

Closed: the specification, interface reference, design review and
integration notes; the reference model and both Murphi models; the RTL at 6
ways, frozen at `a323897` with changes after freeze, each with its reason
(`0e82100`; `d754d19`, `6c346ea`, `24978c4`; `858843b`); the testbenches of
both levels, with coverage at 100% and the mutant bars met on both levels,
in CI; one SDC per mode and level, with the two-cycle path from the
request copy to the ring response and its assertion; the partition from
synthesis through scan, floorplan, power grid, placement, clock tree,
routing, an ECO stage on the routed database, fill and GDS to SIGNOFF PASS
(runs 010, 011 and 013, the last rebuilt from an empty build folder under
the die-area goal, and judged again on commit `1c8c334`), with its
hand-off views (abstract, Liberty at SS, TT and FF, each written in a
session of its own, netlist, SPEF, SDC and GDS); the top from the
partition's views through the same stages to a routed database, GDS and a
whole sign-off run (run 122); the near-square die; at the top, hold at
every corner in both modes, gate-level simulation from every start on
both netlists, RTL match, routing, LVS, static IR drop (VDD 0.52%, VSS
0.72%), DRC on the drawn windows and idle power; the own simulations
(reset, issue-to-hit per bank, scan shift through every chain) and the own
checks (flat timing, level checks, idle power), each seen failing on a bad
input; the outlines at freeze.

Changes made in this hand-off, with what they gave (runs 122 to 124,
record "Runs 122 to 124: clock gates at the leaves of the top"):

- The top's tree stage puts every clock gate at a leaf: gates are cloned
  to at most 24 registers within 30 um, each drives its registers without
  a subtree, and is sized to bring its registers to the mean arrival; the
  tree builder gets only the clock ports' nets, and a chain of root delay
  stages lets the far partition gates meet their target. The registers'
  spread fell from 95 ps to 59 ps (1st to 99th percentile, estimate at
  SS), the extracted setup before the ECO from -108.9 ps (run 120) to
  -51.9 ps, and after the ECO from -55.2 ps to -30.0 ps; hold passes at
  every corner, and the hold buffers after the tree fell from 2,906 to
  2,252.
- The two-cycle path from the request copy to the ring response
  (`858843b`), the scan port buffers kept by the chain reorder (`575afc9`)
  and the placement's fanout limit of 16 (`e126fe1`) are built: the four
  scan ports have their buffers again.
- Runs 123 and 124 tried the next fixes from run 122's misses (gates at
  their registers' centre within 20 um and a 40 ps balance slew; the
  partition gates 14 ps later; ECO margins of 50 ps and 20 ps). Both read
  worse on the extraction before their ECO (-91.2 and -107.3 ps) on the
  core reset's buffer tree; run 123's ECO ended at -130.4 ps and run 124's
  stopped on global route congestion. Their settings stay in commits
  `7a88fe1` and `1c8c334` and were taken back out: the closing commit's
  top flow is run 122's (that of `3e61b32`), and run 122 is the top's
  best database.

Open, each listed in `signoff/pending` with its figure:

- Top setup at SS: -30.0 ps on 11 endpoints (run 122), from
  `u_core.a_pattern_select[2]` to `cmd_key[58]`, whose clock comes 40 ps
  before the launching flop's. The ECO's repair reached +30.2 ps on its
  estimate and the full reroute lost 60 ps. In runs 123 and 124 the core
  reset's buffer tree (one synchronous reset register for the whole core,
  11 buffers deep) decides the setup and drifts by up to 160 ps from the
  repair's estimate to the extraction; a reset register for each unit is
  the next fix, an RTL change after freeze.
- Run 122 placed the top on 8 threads and ran the later stages on 12;
  runs repeat exactly only at the same thread count, so a rebuild by
  `make top-gds` gives run 122's database only with those counts
  (`make top-place NUM_CORES=8`, then `make top-gds NUM_CORES=12`). No
  rebuild of the top from an empty build folder on the closing commit was
  run.
- Slew: 16 pins over 320 ps at SS, worst 415.9 ps on a placement buffer
  driving 155 um of wire (run 122).
- Clock slew at TT: 79.5 ps against 60 ps on 5 register clock pins, all
  behind one gate of four registers 24 um apart (run 122).
- Flat timing across both levels: setup -30.0 ps at SS and hold -10.5 ps
  at FF out of `u_bank3`, where the top timed with the partition's views
  reads +0.5 ps (run 122).
- Skew at the port registers across the levels: into and out of
  `u_bank3` up to 76.6 ps at SS and 68.1 ps at FF, into `u_bank0` 47.6 ps
  at SS and into `u_bank2` 53.6 ps at FF, against 47 ps; `u_bank3` is
  clocked about 15 ps before the other partitions and the top's port
  registers beside the east partitions come latest.
- The DRC decks draw part of the windows: the top's deck drew 245 of
  1,224 in run 122's sign-off run and 245 in each of two further draws on
  run 122 (`--seed 2`, `--seed 3`), all clean, at most 735 windows in
  all; the partition's deck drew 45 of 224 windows in each of two draws,
  both clean. The rest are not checked.
- The ECO's partial reroute of changed nets (`ECO_REROUTE=changed`) met
  over a million violations on run 119 and is not used; the full reroute
  moves the repaired setup by 60 ps or more.
- Top mutant survivors 20, 24, 28 and 97 show at no port; no proof was
  run. They are listed in the specification's Verification section.
- An 8-line assertion-reset block repeats in 11 RTL files; a shared
  module could replace it at the next RTL change.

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

One change followed freeze, for sign-off's RTL match of run 113, which run
116 repeated with 46 registers unmatched (commit `0e82100`): the insert
word's valid bit and bit 0 of two ring status registers, which only ever
loaded 1, are driven as constants; the ring node's delay line takes its
first stage from the launch register rather than a merged copy; and the
top's synthesis keeps the registers ahead of memory reads out of the
memory ports. The partition's RTL is unchanged.

A second change followed for run 116's setup miss at a clock gate enable
and for the gate-level runs from random starts (commits `d754d19`,
`6c346ea`, `24978c4`). The ring target raises the access two cycles after
it copies the request, and the register block registers every write
select in the cycle between, so each gate enable is a register and one
AND; the `clk` side now answers the ring node in five cycles instead of
four, within the node's margin. Every top assertion waits for a reset
seen at three edges, since the reset synchronizers hold power-up values
for two. Synthesis drops the assertions.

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
| `make top-correlation` | the worst 20 ends of the top's extracted detailed route with their slack on the global route's estimate |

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
