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

<img src="runs/exm_floorplan.png" alt="floorplan of the routed top, run 128" width="420"> <img src="runs/exm_bank_route.png" alt="routed bank partition" width="200">

The left picture shows the routed top of run 128, drawn by `make
floorplan-image` from its final DEF: the four partitions `u_bank0` to
`u_bank3` with their way macros, the three result macros on the spine, the
spine's standard cells coloured by kind with fillers and taps left out, and
the pin groups on the north and south edges. The right one is the routed
partition of run 010 (`make route-image`).

The partition `exm_bank` is signed off: SIGNOFF PASS in runs 010, 011 and
013, and run 126 rebuilt it from an empty build folder on commit `11ecfd6`
to the same database and netlist, byte for byte (the GDS differs in its
date only), whose whole sign-off run on commit `0bc2c74` passes again (29
checks). The top `exm` is **not
signed off**. Run 128 is the closing commit's top: placed in run 126 from
the empty build folder, its tree, routing and ECO built with the flows of
commits `c01aca7` and `ac0cd9f`, finished with that of `5586727`. Its
partition views now limit the slew at every input, the core reset's
synchronizer is clocked early, and the ECO holds the cells it leaves
unchanged. Its whole sign-off run on commit `0bc2c74` leaves setup (-46.9
ps at SS on 3 endpoints) and slew (53 pins, worst 828.6 ps) open; hold at
every corner, clock slew, gate-level simulation, the RTL match, routing,
LVS, DRC on the drawn windows, static IR drop and the mutant bars pass.
Flat timing across both levels misses setup by 82.2 ps into `u_bank3`
and hold by 8.5 ps out of it, and the skew at the port registers across
the levels misses on eight of sixteen directions, up to 87.4 ps against
47 ps. Run 122 read -30.0 ps and 16 slew pins, but its views carried no
slew limit at the partition inputs, which it drove over 320 ps at 316
pins (record "Runs 125 to 128"). Each open item is listed in
`signoff/pending` with its figure and cause.

## Targets

Figures come from the runs named in the last column (records under `runs/`).
Runs 010 and 011 were built with the flow scripts of commit `ad6f991` and
the RTL of commit `8dc919e`, except that run 011 judged the RTL of
`a323897`. Run 013 rebuilt the partition with the scripts and RTL of commit
`1958ee7`, and run 126 rebuilt it from an empty build folder on commit
`11ecfd6` to the same database; its whole sign-off run on commit `0bc2c74`
passes (`runs/signoff_exm_bank.txt`). Run 128's top was placed in run 126
(RTL and SDC of `85604ce`, flow of `11ecfd6`), taken through the tree and
routing with the flow of `c01aca7`, through the ECO with that of `ac0cd9f`
and finished with that of `5586727`, and judged by the whole sign-off run
on commit `0bc2c74` (`runs/signoff_exm.txt`). Sign-off figures are those
of `signoff run` (version 1.6d), with extracted parasitics, both modes and
the SS, TT and FF corners, and the own checks of run 128 ran on both
levels' final netlists and sign-off's extracted SPEF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 941 ps, setup slack at least 0 | +9.1 ps, sign-off, extracted | 010, 011, 013 |
| Core clock at SS, top | 941 ps, setup slack at least 0 | -46.9 ps on 3 endpoints, sign-off (missed) | 128 |
| Hold at FF | at least 0 in both modes | partition +6.2 ps; top +2.9 ps, met at SS, TT and FF in both modes | 013, 128 |
| Flat timing across both levels | setup and hold met | setup -82.2 ps at SS into `u_bank3`, hold -8.5 ps at FF out of `u_bank3` (missed); setup out of the partitions +6.3 ps, hold into them +47.9 ps | 128 |
| Clock skew at port registers across levels | at most 47 ps | missed on eight of sixteen: at SS into `u_bank0` 54.5 ps, `u_bank1` 47.1 ps, `u_bank2` 47.4 ps, `u_bank3` 69.6 ps, out of `u_bank1` 63.0 ps and `u_bank3` 87.4 ps; at FF into and out of `u_bank3` 59.1 and 72.1 ps | 128 |
| Lookups per cycle, stated load | at least 0.5 | 0.6229 | bench workload, 128 |
| Exact hit, request to response | at most 14 cycles, equal in every bank | 11 in banks 0 to 3, on the RTL and both final netlists | sim-latency, 128 |
| Issue to merged hit | at most 8 cycles, equal in every bank | 7 in banks 0 to 3, on the RTL and both final netlists | sim-latency, 128 |
| Coverage, lines and branches | at least 90% each | top 100% and 100%, partition 100% and 100% | 128, 013 |
| Testbench mutants, top | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 128 |
| Testbench mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 013 |
| Gate-level simulation | every run from every start | partition 10 of 10; top every run of both netlists | 013, 128 |
| Partition size | 20,000 cells planned (ceiling 40,000) | 12,033 at synthesis, 15,111 placed | 013 |
| Top size, own cells | 16,000 planned (ceiling 32,000) | 22,148 at synthesis (Yosys count), 28,796 placed | 128 |
| Utilization at the floorplan | 53% partition, 52% spine | 53.0%, 51.5% | check-levels 128 |
| Channel between partitions | at most 12 um, plain | 10.78 um, no cell | check-levels 128 |
| Outline | near square | die 352.08 x 330.48 um, aspect 1.065 | check-levels 128 |
| SLVT share | at most 35% | partition 10.4%, top 4.5%, all 8.5% | check-levels 128 |
| Static IR drop | 0.4% partition, 1.6% top | partition 0.24%; top VDD 0.57%, VSS 1.17% | 010, 128 |
| Idle to load power, standard cells | at most 15% | 10.4% at TT, 13.4% at SS | idle-power 128 |
| Scan shift through every chain | every chain, both levels | 4 and 21 chains, 2,023 and 14,791 flops | sim-scan 128 |
| Reset, four-state | no unknown control output | 87 signals known; each reset alone in traffic on the RTL and both netlists | sim-reset, sim-reset-traffic |
| Routing, DRC, LVS | clean | partition clean (DRC on two draws of 45 of 224 windows); top 0 routing violations, LVS clean, DRC clean on the 245 of 1,224 windows that the deck drew | 013, 128 |
| Sign-off | SIGNOFF PASS on both levels | partition PASS (29 checks); top SIGNOFF OPEN, slack and electrical open (missed) | 126, 128 |

## Closed and open

Closed: the specification, interface reference, design review and
integration notes; the reference model and both Murphi models; the RTL at 6
ways, frozen at `a323897` with changes after freeze, each with its reason
(`0e82100`; `d754d19`, `6c346ea`, `24978c4`; `858843b`); the testbenches of
both levels, with coverage at 100% and the mutant bars met on both levels,
in CI; one SDC per mode and level, with the two-cycle path from the
request copy to the ring response and its assertion; the partition from
synthesis through scan, floorplan, power grid, placement, clock tree,
routing, an ECO stage on the routed database, fill and GDS to SIGNOFF PASS,
rebuilt from an empty build folder (run 126) and judged on commit
`0bc2c74`; the top from the partition's views through the same stages to a
routed database, GDS and a whole sign-off run (run 128), with hold, clock
slew, gate-level simulation, RTL match, routing, LVS, static IR drop, DRC on
the drawn windows and the mutant bars met; the near-square die; the own
simulations (reset, each reset alone in traffic, issue-to-hit per bank on
the RTL and both final netlists, scan shift through every chain, counter
wrap and the mask or seed write against the sweep copy) and the own checks
(flat timing, level checks, idle power, the abstract's error), each seen
failing on a bad input; the hand-off views of both levels (`make views`);
the release run (`make signoff`), written and tried on stubbed steps only;
the outlines at freeze.

Changes made in this hand-off, with what they gave (runs 125 to 128,
record "Runs 125 to 128: partition input slew, early reset clock, ECO
rounds"):

- The partition's timing views limit the slew at every input to 320 ps.
  `write_timing_model` writes no limit there, so run 122 drove 316
  partition inputs over the limit (836.3 ps at worst) and no check at the
  top saw it. Placement now buffers those nets (1,263 buffers in 318 nets).
- The tree stage clocks the core reset's synchronizer 140 ps ahead of the
  registers' mean. The reset reached the enables of the partition gates
  and of the register gates, whose clocks lead the registers', and missed
  setup by 75.0 ps at the rebuild's global route (and by up to 107 ps in
  runs 123 and 124); the path then read +134.4 ps on the tree stage's
  estimate.
- The ECO holds every cell that its repair leaves unchanged while it
  legalizes: the legalizer had moved cells by 3,953 um in all in run 122
  and by 10,001 um in run 127, and run 128's extracted figures after the
  reroute were -46.9 ps and +2.9 ps, against run 127's -63.6 ps and -36.5
  ps.
- A second ECO round (`TOP_ECO_ROUNDS=2`) gives the registers that capture
  partition outputs 20 ps of hold uncertainty. It stopped on run 122's
  database in the router (reroute of changed nets) or converged too slowly
  (old guides), and on run 128's in the repair's global route (GRT-0703),
  so the finish takes the first round's database.
- The partition's rebuild from an empty build folder gives run 013's
  database and netlist byte for byte; only the GDS differs, in its date.

Open, each listed in `signoff/pending` with its figure:

- Top setup at SS: -46.9 ps on 3 endpoints (run 128), from `cmd_key[93]`
  to `u_bank3/cmd_key[93]`, whose last buffer drives the long net down the
  spine's east side to the partition pin. The ECO repaired to +30.8 ps on
  its estimate and the reroute lost 77.7 ps; the long clock and command
  nets on the spine's east side, between the result macros and the east
  partitions, are the likeliest cause and were not measured.
- Slew: 53 pins over 320 ps at SS, worst 828.6 ps at `place4024/A` on
  `cmd_wdata[38]`, an INVx3 at a command register driving about 83 um of
  wire (run 128).
- Flat timing: setup -82.2 ps into `u_bank3` at SS, where the views read
  -46.9 ps, and hold -8.5 ps at FF out of `u_bank3`, where they read +8.1
  ps or better; the abstract's error exceeds 10 ps on 34 of the boundary
  paths (`make abstract-error`). The second ECO round's hold margin for
  these registers is not in the built database.
- Skew at the port registers across the levels, missed on eight of
  sixteen directions, up to 87.4 ps against 47 ps (run 128): the top's
  port registers spread from 399.1 to 516.3 ps at SS, against 15 ps in
  each partition, and `u_bank3` is clocked about 20 ps before the others.
- Run 128 is worse than run 122 on setup (-46.9 against -30.0 ps) and on
  the own checks, and better only where run 122's views hid the partition
  inputs' slew. No further ECO or tree change was tried on run 128.
- The release run (`make signoff` from a clean checkout) was not run; its
  parts ran one by one on runs 126 to 128 as recorded.
- The DRC decks draw part of the windows: the top's deck drew 245 of 1,224
  windows in run 128's sign-off run, all clean; earlier draws on run 122
  (`--seed 2`, `--seed 3`) are not repeated on run 128. The partition's
  deck drew 45 of 224 windows in each of two draws, both clean.
- Top mutant survivors 20, 24, 28 and 97 show at no port; no proof was
  run. They are listed in the specification's Verification section.
- An 8-line assertion-reset block repeats in 11 RTL files; a shared
  module could replace it at the next RTL change. The PASS/FAIL report
  procedure repeats in three check scripts.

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
flow checks, the floorplan check and its failing case, the reset, reset
traffic, latency, wrap and race simulations and every own simulation on its
bad input, the release run's summary on stubbed steps, and `signoff run
--early` on the placed partition and on the synthesized top.

The release run is `make signoff`. From an empty `build/flow` it builds the
partition to GDS, its views and the top to GDS with both ECO rounds, then
runs `signoff run` on `signoff/exm_bank.toml` and on `signoff/exm.toml`, and
then the own checks listed in `SIGNOFF_CHECKS`. Every step runs even when an
earlier check fails, and a failed build step stops only the steps that read
its output. Each step writes its log to `build/release/STEP.log`, and
`build/release/summary.txt` lists every step with its verdict line, exit
code and elapsed time, beside the thread counts and the commit. The run
fails when a step fails or a sign-off verdict is not SIGNOFF PASS, and it
refuses to start on a `build/flow` that holds stage outputs unless
`SIGNOFF_REUSE=1` is given. It runs outside CI, on 6 threads for the
partition (`NUM_CORES`), 8 for the top to placement and 12 after it
(`TOP_PLACE_CORES`, `TOP_ROUTE_CORES`). The stages that built run 128's
databases from an empty build folder (runs 126 to 128) took about 1 h 40
min in all, the partition's sign-off run 14 min, the top's 19 min and the
own checks about 15 min more; the release run itself was not run. `make signoff-bad` runs it with every
step replaced by a stub (`SIGNOFF_DRY=1`), once with every stub passing and
once with one failing check, and fails unless the first passes and the
second fails. Other targets:

| Target | What it builds |
|---|---|
| `make` | both levels to GDS, with the partition views that the top reads |
| `make gds`, `make top-views` | the partition `exm_bank` to GDS, and the views of it that the top reads under `build/flow/exm/bank_views` |
| `make views` | the hand-off views of both levels under `build/views` (after both sign-off runs), checked by `views-check`; `views-bad` shows the check failing |
| `make signoff`, `signoff-bad` | the release run of both levels from an empty build folder (logs and summary under `build/release`), and its summary on stubbed steps |
| `make top-gds` | the top `exm` to `build/flow/exm/6_final.gds`; with `TOP_ECO=0` the finish stage takes the routed database and the ECO stage is left out |
| `make sim-reset`, `sim-reset-traffic`, `sim-latency`, `sim-wrap`, `sim-race`, `sim-bad`, `sim-directed-bad` | the own simulations on the RTL, and each on its bad input |
| `make sim-scan`, `sim-latency-netlist`, `sim-reset-traffic-netlist` | the own simulations on the final netlists of both levels |
| `make abstract-error`, `abstract-error-bad` | the boundary paths timed with the partition's views against flat timing |
| `make flat-timing`, `check-levels`, `idle-power`, `checks-bad` | the own checks across both levels, after the sign-off runs |
| `make check-floorplan` | floorplan and scan targets on the placed partition |
| `make model` | reference model self-tests and both Murphi models (rumur), outside CI |
| `make image`, `route-image`, `top-route-image`, `floorplan-image` | the layout pictures under `runs/` |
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
`.ci/run` installs the tools that have a Debian package when they are
missing (Tcl, make, coreutils, diffutils, gawk, Python 3 and time) with
apt-get, as root or through sudo. It stops with a message naming any of
`signoff`, OpenROAD, Yosys and Verilator that is missing, because these
come from the build machine's own installs. Icarus Verilog is installed from
Debian when missing, but the run then stops, because the Debian package
(version 12.0) cannot elaborate the RTL's constant functions and version 13
is needed, which the build machine has as its own install.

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
