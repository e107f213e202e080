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
`1958ee7` under the die-area goal of 20,776 um2. The top `exm` is **not
signed off**. Run 120 rebuilt it from synthesis on the RTL of commit
`24978c4` with the flow of commit `1dd9999`, through clock gate clones,
scan chains stitched again by clock leaf after the tree, routing, the ECO
stage with a full reroute, finish and GDS, and its whole sign-off run
gave SIGNOFF OPEN: 26 checks passed, and slack, clocks and electrical
failed on items of the pending list. Gate-level simulation, the RTL
match, routing, LVS, DRC on the drawn windows and static IR drop pass
there, and the own idle power check passes. Setup at SS (-55.2
ps), hold (-19.4 ps at FF), slew on 28 pins, four scan ports without a
port buffer, clock slew at TT and the skew at the port registers across
the levels remain open, each listed in `signoff/pending` with its figure.
The main cause of the timing misses is that the global route's estimate
does not hold after routing: the top's register tree spreads from 370.6
to 544.1 ps at SS, and the worst ends drift by -67 to -139 ps from the
estimate to the extraction (run 120, record "Runs 119 and 120").

## Targets

Figures come from the runs named in the last column (records under `runs/`).
Runs 010 and 011 were built with the flow scripts of commit `ad6f991` and
the RTL of commit `8dc919e`, except that run 011 judged the RTL of
`a323897`. Run 013 rebuilt the partition with the scripts and RTL of commit
`1958ee7`, whose partition files are those of `a323897`. Run 120 was built
with the scripts of commit `1dd9999` and the RTL of `24978c4`, and judged
by the whole sign-off run on commit `e126fe1` with this hand-off's pending
list. The changes after `1dd9999` (the chain reorder keeps the scan port
buffers, the top's placement repairs to a fanout of 16, and the two-cycle
path from the request copy to the ring response of `858843b`) are not yet
built at the top, apart from run 121's placement to global route, which
has the first two. Sign-off figures are
those of `signoff run` (version 1.6d), with extracted parasitics, both
modes and the SS, TT and FF corners, and the own checks of run 120 ran on
both levels' final netlists and sign-off's extracted SPEF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 941 ps, setup slack at least 0 | +9.1 ps, sign-off, extracted | 010, 011, 013 |
| Core clock at SS, top | 941 ps, setup slack at least 0 | -55.2 ps on 36 endpoints, sign-off (missed) | 120 |
| Hold at FF | at least 0 in both modes | partition +6.2 ps; top -19.4 ps on 22 endpoints, and -5.1 ps at SS, -10.3 ps at TT (missed) | 013, 120 |
| Flat timing across both levels | setup and hold met | setup -55.2 ps at SS, hold -19.4 ps at FF (missed); boundary setup met (+65.1 ps into, +26.7 ps out of the partitions), boundary hold -17.1 ps at FF out of `u_bank2` (missed) | 120 |
| Clock skew at port registers across levels | at most 47 ps | missed at SS on every copy (up to 80.4 ps) and at FF on five of eight (up to 72.8 ps); the partitions' port registers span 15 ps, the top's 108 ps | 120 |
| Lookups per cycle, stated load | at least 0.5 | 0.6229 | bench workload |
| Exact hit, request to response | at most 14 cycles, equal in every bank | 11 in banks 0 to 3 | sim-latency |
| Issue to merged hit | at most 8 cycles, equal in every bank | 7 in banks 0 to 3 | sim-latency |
| Coverage, lines and branches | at least 90% each | top 100% and 100% (1,112 lines, 492 branches), partition 100% and 100% | 120, 013 |
| Testbench mutants, top | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 120 |
| Testbench mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 013 |
| Gate-level simulation | every run from every start | partition 10 of 10; top every run of both netlists | 013, 120 |
| Partition size | 20,000 cells planned (ceiling 40,000) | 12,033 at synthesis, 15,111 placed | 013 |
| Top size, own cells | 16,000 planned (ceiling 32,000) | 22,148 at synthesis (Yosys count), 29,336 placed | 120 |
| Utilization at the floorplan | 53% partition, 52% spine | 53.0%, 51.5% | check-levels 120 |
| Channel between partitions | at most 12 um, plain | 10.78 um, no cell | check-levels 120 |
| Outline | near square | die 352.08 x 330.48 um, aspect 1.065 | check-levels 120 |
| SLVT share | at most 35% | partition 10.4%, top 5.3%, all 8.7% | check-levels 120 |
| Static IR drop | 0.4% partition, 1.6% top | partition 0.24%; top VDD 0.63%, VSS 0.86% | 010, 120 |
| Idle to load power, standard cells | at most 15% | 9.5% at TT, 12.5% at SS (7.0% and 10.3% in run 116) | idle-power 120 |
| Scan shift through every chain | every chain, both levels | 4 and 21 chains, 2,023 and 14,791 flops, the top's chains stitched again by clock leaf | sim-scan 120 |
| Reset, four-state | no unknown control output | 87 signals known | sim-reset |
| Routing, DRC, LVS | clean | partition clean (DRC on two draws of 45 of 224 windows); top 0 routing violations, LVS clean, DRC clean on the 245 of 1,224 windows that the deck drew | 013, 120 |
| Sign-off | SIGNOFF PASS on both levels | partition PASS; top SIGNOFF OPEN, 26 checks passed, slack, clocks and electrical open (missed) | 013, 120 |

## Closed and open

Closed: the specification, interface reference, design review and
integration notes; the reference model and both Murphi models; the RTL at 6
ways, frozen at `a323897` with two changes after freeze, each with its
reason (`0e82100`; `d754d19`, `6c346ea`, `24978c4`); the testbenches of both
levels, with coverage at 100% and the mutant bars met on both levels, in
CI; one SDC per mode and level; the partition from synthesis through scan,
floorplan, power grid, placement, clock tree, routing, an ECO stage on the
routed database, fill and GDS to SIGNOFF PASS (runs 010, 011 and 013, the
last rebuilt from an empty build folder under the die-area goal), with its
hand-off views (abstract, Liberty at SS, TT and FF, each written in a
session of its own, netlist, SPEF, SDC and GDS); the top from the
partition's views through the same stages, with clock gate clones and
scan chains stitched again by clock leaf, to a routed database, GDS and a
whole sign-off run (run 120); the near-square die; the top's gate-level
simulation from every start on both netlists, RTL match, routing, LVS,
static IR drop (VDD 0.63%, VSS 0.86%) and idle power; the own simulations
(reset, issue-to-hit per bank, scan shift through every chain) and the own
checks (flat timing, level checks, idle power), each seen failing on a bad
input; the whole sign-off runs of both levels; the outlines at freeze.

Changes made in this hand-off, with what they gave (runs 119 and 120):

- The register block takes every write select from a register, so a clock
  gate's enable is a register and one AND; run 116's worst path, into a
  gate enable from `register_address`, is gone.
- Clock gates over 24 registers are cloned at their registers (51 gates
  into 299), since a large gate's clock arrived 224 ps ahead of its
  registers'.
- The chains are stitched again by clock leaf after the tree: ends short
  of hold before repair fell from 4,265 to 1,273 and hold buffers from
  7,252 to 2,251 on the same placement flow.
- The testbench draws planned buckets among empty ones, so test aging
  passes from every random start; every top assertion waits for a reset
  seen at three edges. Mutant 101 is caught by a new check in
  scanner_race.
- The ECO's repair times changed nets on the placement's estimate under
  the extraction, and the top's ECO routes every net again on a global
  route built from the empty design.

Open, each listed in `signoff/pending` with its figure:

- Top setup at SS: -55.2 ps on 36 endpoints (run 120), the worst from
  `u_core.c_hit[12]` to an address pin of the east result macro, whose
  clock arrives 144 ps before the launching flop's. The ECO's repair
  reached +30.5 ps on its estimate, and the full reroute lost it.
- Run 121 rebuilt the top from placement with the flow of `e126fe1` and
  reached global route at -60.0 ps setup and +5.5 ps hold, with 1,291 hold
  buffers after the tree instead of 2,906. Its detailed route converged
  to 0 violations and its extraction read -92.8 ps setup and -2.3 ps hold
  (with the SDC of `858843b`, which its ECO stage read); the ECO stage was
  stopped at the close of this hand-off. Its worst path, and run 120's at global route, is
  the read multiplexer from `register_address` to `ring_response_data`,
  which has two cycles since the access follows the copy of the request
  by two (`d754d19`). Commit `858843b` states it as a two-cycle path in
  the SDC, with the ring target's assertion `address_held_for_access`,
  seen failing on a bad RTL copy; it is not yet built at the top.
- Top hold: -19.4 ps at FF on 22 endpoints, -5.1 ps at SS and -10.3 ps at
  TT (run 120), after the ECO's full reroute.
- Estimate against extraction: the register tree spreads 370.6 to 544.1
  ps at SS on the extraction (347.5 to 511.0 ps on the estimate), and the
  worst 20 ends drift by -67 to -139 ps. On the partition the drift comes
  from nets of high fanout whose detailed route chains their pins; a
  fanout limit of 16 for repair is the next step, not yet in the flow.
- Skew at the port registers across the levels: up to 80.4 ps at SS and
  72.8 ps at FF against 47 ps; the partitions' port registers span 15 ps
  and the top's 108 ps, so the top's tree is the cause.
- Slew: 28 pins over 320 ps at SS, worst 388.9 ps.
- Clock slew at TT: 97.9 ps against 60 ps on 25 of 6,699 register clock
  pins.
- Four scan ports (`scan_out[16]`, `[17]`, `[18]`, `[20]`) without a port
  buffer in run 120, since the chain reorder joined them to their last
  flop; commit `575afc9` keeps the buffers and is not yet built at the top.
- The DRC decks draw part of the windows: the top's deck drew 245 of
  1,224 in run 120's sign-off run, and a further draw (`--seed 2`) was
  started and stopped unfinished at the close of this hand-off; the partition's deck drew
  45 of 224 windows in each of two draws, both clean. The rest are not
  checked.
- The ECO's partial reroute of changed nets (`ECO_REROUTE=changed`) met
  over a million violations on run 119 and is not used.
- Top mutant survivors 20, 24, 28 and 97 show at no port; no proof was
  run. They are listed in the specification's Verification section.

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
