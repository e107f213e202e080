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

The partition `exm_bank` is signed off (SIGNOFF PASS, runs 010 and 011),
and run 012 rebuilt it from an empty build folder to the same figures. The
top `exm` is **not signed off**. Its last whole sign-off run is that of
run 116 (routed to GDS, SIGNOFF FAIL with 22 checks passed): detailed
routing converged to 0 violations, static IR drop and idle power now pass,
and setup (-32.2 ps), hold (-0.15 ps), one M2 spacing violation left by
the ECO's reroute, slew, clock slew, gate-level simulation and RTL match
remain open. Every miss is listed in `signoff/pending` with its figure and
in the sections below. The RTL was frozen at commit `a323897` and changed
after freeze at `0e82100` for the RTL match, so the top must be rebuilt
from synthesis. Run 118, that rebuild, reached global route with no
overflow, setup +1.6 ps and hold +9.0 ps on the route's estimate, and
stops there in this hand-off.

## Targets

Figures come from the runs named in the last column (records under `runs/`).
Runs 010, 011 and 113 were built with the flow scripts of commit `ad6f991`
and the RTL of commit `8dc919e`, except that run 011 judged the RTL of
`a323897`. Run 012 rebuilt the partition with the scripts of commit
`b97703c` and the RTL of `0e82100`, whose partition files are those of
`a323897`. Run 116 was
built with the scripts of commit `90e97ec` and the RTL of `a323897`, from
run 115's global route (scripts of `8fc8ac5`). Its static IR drop was
judged again with the bump feeds of commit `df5c209` on the same database.
Sign-off figures are those of `signoff run` (version 1.6d), with extracted
parasitics, both modes and the SS, TT and FF corners, and the own checks
of run 116 ran on both levels' final netlists and the flow's extracted
SPEF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 941 ps, setup slack at least 0 | +9.1 ps, sign-off, extracted; run 012 the same in the flow | 010, 011, 012 |
| Core clock at SS, top | 941 ps, setup slack at least 0 | -32.2 ps on 8 endpoints, sign-off (missed); run 118 +1.6 ps at global route | 116, 118 |
| Hold at FF | at least 0 in both modes | partition +6.2 ps; top -0.15 ps on 1 endpoint, sign-off (missed) | 010, 116 |
| Flat timing across both levels | setup and hold met | setup -32.2 ps at SS (the top's own path), hold -0.2 ps at FF (missed); paths across the boundary met | 116 |
| Clock skew at port registers across levels | at most 47 ps | FF met; SS up to 57.5 ps into three copies (missed), down from 177 ps (113) | 116 |
| Lookups per cycle, stated load | at least 0.5 | 0.6229 | bench workload |
| Exact hit, request to response | at most 14 cycles, equal in every bank | 11 in banks 0 to 3 | sim-latency |
| Issue to merged hit | at most 8 cycles, equal in every bank | 7 in banks 0 to 3 | sim-latency |
| Coverage, lines and branches | at least 90% each | top 100% and 100% (1,024 lines, 464 branches, RTL of `0e82100`), partition 100% and 100% | sign-off 011, make ci |
| Testbench mutants, top | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 on the RTL of `0e82100` | make ci |
| Testbench mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 011 |
| Gate-level simulation | every run from every start | partition 10 of 10; top 22 of 24, test aging fails from random start 2 on the RTL too (missed) | 011, 116 |
| Partition size | 20,000 cells planned (ceiling 40,000) | 12,033 at synthesis, 15,111 placed | 010 |
| Top size, own cells | 16,000 planned (ceiling 32,000) | 22,215 at synthesis (Yosys count) | 116 |
| Utilization at the floorplan | 53% partition, 52% spine | 53.0%, 51.4% | check-levels 116 |
| Channel between partitions | at most 12 um, plain | 10.78 um, no cell | check-levels 116 |
| Outline | near square | die 352.08 x 330.48 um, aspect 1.065 | check-levels 116 |
| SLVT share | at most 35% | partition 10.4%, top 4.9%, all 8.4% | check-levels 116 |
| Static IR drop | 0.4% partition, 1.6% top | partition 0.24%; top VDD 0.66%, VSS 1.36% | 010, 116 |
| Idle to load power, standard cells | at most 15% | 7.0% at TT, 10.3% at SS | idle-power 116 |
| Scan shift through every chain | every chain, both levels | 4 and 21 chains, 2,023 and 14,748 flops | sim-scan 116 |
| Reset, four-state | no unknown control output | 87 signals known | sim-reset |
| Routing, DRC, LVS | clean | partition clean; top LVS clean, 1 M2 spacing violation after the ECO (missed), DRC clean on the 245 windows that the deck drew of 1,224 | 010, 116 |
| Sign-off | SIGNOFF PASS on both levels | partition PASS; top SIGNOFF FAIL, 22 checks passed (missed) | 011, 116 |

## Closed and open

Closed: the specification, interface reference, design review and
integration notes; the reference model and both Murphi models; the RTL at 6
ways, frozen at `a323897` with one change after freeze (`0e82100`); the
testbenches of both levels, with coverage at 100% and the mutant bars met
on both levels, in CI; one SDC per mode and level; the partition from
synthesis through scan, floorplan, power grid, placement, clock tree,
routing, an ECO stage on the routed database, fill and GDS to SIGNOFF PASS
(runs 010 and 011), rebuilt from an empty build folder to the same figures
(run 012), with its hand-off views (abstract, Liberty at SS, TT and FF,
each written in a session of its own, netlist, SPEF, SDC and GDS); the top
from the partition's views through the same stages to a routed database,
GDS and a whole sign-off run (run 116); the near-square die; the top's
static IR drop (VDD 0.66%, VSS 1.36%) and idle power (7.0% at TT); the own
simulations (reset, issue-to-hit per bank, scan shift through every chain)
and the own checks (flat timing, level checks, idle power), each seen
failing on a bad input; the whole sign-off runs of both levels, recorded in
`runs/signoff.csv`; the outlines at freeze.

Changes after run 116, not yet built at the top:

- RTL `0e82100`: three register bits that only load a constant are
  constants, the ring node's delay line continues from its launch
  register, and synthesis keeps the registers ahead of memory reads
  (`-nordff`). Sign-off's RTL match passes on a floorplan database of
  this netlist.
- The ECO's repair times changed nets on the global route and reads the
  extraction again over it (`00df76a`), with margins of 30 ps setup and
  10 ps hold for the reroute.
- The ECO holds every unchanged cell in place during legalisation and
  routes again only the nets of new, resized or moved cells (`b97703c`),
  where run 116 routed all 29,767 nets again. The clock leaf bar at SS is
  62 ps, for the TT clock slew limit of 60 ps.
- The bump feed points stay within their M9 strap's extent (`df5c209`),
  which the IR drop of run 116 needed.

Open, each listed in `signoff/pending` with its figure:

- The top must be rebuilt from synthesis on the RTL of `0e82100` and
  signed off again (run 118). Until then run 116 stands for the top.
- Top setup at SS: -32.2 ps on 8 endpoints (run 116), on the path from
  `register_address[0]` to a clock gate enable. The ECO's repair had read
  +5.7 ps on wire load models that the kit leaves empty.
- Top hold at FF: -0.15 ps on one scan input (`cfg_mask[341]`).
- One M2 spacing violation left by the ECO's reroute at the middle result
  macro.
- Slew: 5 pins over 320 ps at SS, worst 373 ps, and 1 at TT.
- Clock slew at TT: 69.8 ps against 60 ps on 19 of 6,656 register clock
  pins.
- Skew at the port registers into three partition copies at SS, up to
  57.5 ps against 47 ps, since the top's launching registers are clocked
  early against the partitions' capture.
- Top gate-level simulation: 22 of 24; test aging fails from random start
  2 on both netlists and on the RTL, with bench planning mismatches, so
  the testbench's key planning is in question.
- Top RTL match: 46 of 6,709 registers in runs 113 and 116, addressed by
  `0e82100` (see above).
- Hold repair adds thousands of buffers, nearly one on every scan input;
  stitching the chains by leaf net after the tree would remove most of
  them.
- The top's DRC deck draws 245 of its 1,224 windows; the rest are not
  checked.
- Top mutant survivors 20, 24, 27, 29, 96 and 101 show at no port, and
  each stays listed in the specification's Verification section.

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
