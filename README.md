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

<img src="runs/exm_floorplan.png" alt="floorplan of the routed top, run 162" width="420"> <img src="runs/exm_bank_route.png" alt="routed bank partition" width="200">

The left picture shows the routed top of run 162, drawn by `make
floorplan-image` from its final DEF: the four partitions `u_bank0` to
`u_bank3` with their way macros, the three result macros on the spine, the
spine's standard cells coloured by kind with fillers and taps left out, and
the pin groups on the north and south edges. The right one is the routed
partition of run 010 (`make route-image`).

**Release 1.0** is commit `2361101`. Its release run (run 129, `make
signoff` from a clean checkout and an empty build folder, 2 h 29 min) built
both levels and judged them: the partition `exm_bank` is signed off
(SIGNOFF PASS, 29 checks), and the top `exm` is **not signed off**
(SIGNOFF OPEN, setup -46.9 ps at SS on 3 endpoints and 53 slew pins open).
Its databases are those of runs 126 and 128, byte for byte in every figure.

**Release 1.1** is commit `9b054fc`, and both levels are **signed
off**. Its release run (run 158, record "Run 158: release run of commit
9b054fc", `make signoff` from a clean checkout and an empty build folder,
3 h 24 min) built both levels and gave SIGNOFF PASS on the partition (29
classes) and on the top (30 classes, setup +14.8 ps at SS, hold +8.6 ps,
its figures equal to the record in `runs/signoff.csv`). Its databases are
those of run 144's partition and run 156's top (record "Run 156: later
clocks at the port registers, hold margin at the input ports"), byte for
byte but for the GDS's write dates. The own checks across the levels pass
on it (flat timing in both modes at SS and FF, skew at the port registers
on all 16 directions, idle power, scan shift through every chain, latency
and reset benches) except the abstract's error, which reads 17 of 45
boundary paths over 10 ps, so the release run's own summary ends in
RELEASE FAIL on that check alone.

The head commit mends the readies in the first cycle of a core reset: the
core reset is the synchronizer output registered once more, and the
readies close from the synchronizer output, so no transfer is taken while
the core is in reset. It also times the way macros at their 10% derate in
every flat session, and a trim stage after the top's ECO rounds slows a
partition clock branch that ends far ahead of its target. Its top is run
162 (record "Run 162: partition clock branches trimmed"): run 161's
database (record "Run 161: top with the core reset's ready stage", built
from synthesis on an empty build folder with the partition of release 1.1
byte for byte) through the trim stage of commit `66dfd84`, which gave
`u_bank3`'s clock branch slower threshold flavours on four cells and moved
no cell or wire. Both levels pass sign-off (SIGNOFF PASS; the top's setup
+21.5 ps at SS and hold +5.1 ps, 29 classes), and the own checks pass
but one: the abstract's error reads 13 of 44 paths over 10 ps, 12 of them
pessimistic. The skew at the port registers, which run 161 missed by 0.3
ps out of `u_bank3`, is met on all 16 directions (at most 41.7 ps).

The release run of commit `66dfd84` (run 163, record "Run 163: release
run of commit 66dfd84", `make signoff RELEASE_JOBS=2` from a clean
checkout and an empty build folder, 2 h 47 min) built both levels equal
to run 162 (the top's final netlist and DEF byte for byte, its GDS but
for the write dates) and gave SIGNOFF PASS on both, the top's figures
within its record. Its summary ends in RELEASE FAIL on two checks. The
abstract's error is the listed miss above. Flat timing failed because,
with two jobs, it started beside the top's sign-off run and found no
netlist or SPEF yet; the step runner now holds every check that reads
the sign-off runs until both have ended, and `make flat-timing` on the
release build after them passed with run 162's figures.

The release run of commit `2a9e920` (run 164, record "Run 164: release
run of commit 2a9e920", `make signoff RELEASE_JOBS=2` from a clean
checkout and an empty build folder, 3 h 08 min) is the first with the
mended step runner and with the top bench of that commit, which adds an
insert under a lookup in every cycle. It built both levels equal to runs
162 and 163 and gave SIGNOFF PASS on both, the top's figures within its
record and its gate-level simulation of the new bench passing on both
netlists; flat timing, the level checks, idle power, the simulations and
the views passed, and its summary ends in RELEASE FAIL on the abstract's
error alone (13 of 44 paths). The head differs from `2a9e920` in
documents only.

The hand-off views take the top's clock slew at the partition's clock port
(`VIEW_CLOCK_SLEW_PS`, record "Run 159: clock slew in the partition
views"), which takes the abstract's error on run 156 to 13 of 45 paths over
10 ps, every one of them pessimistic. The top's flow keeps the ideal clock
edge. Each open item is listed in `signoff/pending` with its figure and
cause.

## Targets

The column of release 1.1 comes from run 158, the release run of commit
`9b054fc` (record "Run 158: release run of commit 9b054fc"): its sign-off
runs of both levels, and the own checks (`make flat-timing`,
`check-levels`, `abstract-error`, `idle-power` and the netlist
simulations) on their netlists and SPEF. Its databases are those of run
156's top and run 144's partition.

The head's column comes from run 162 (record "Run 162: partition clock
branches trimmed"), the top of run 161 through the trim stage of commit
`66dfd84`: the sign-off runs of both levels and the same own checks on
their netlists and SPEF, with the flat sessions timing the way macros at
their 10% derate. The release runs of that commit (run 163) and of
`2a9e920` (run 164) gave the same figures. The figures of release 1.0 (run 129), of the closing
commit (run 144) and of run 161 are in their records and in this file's
history.
Sign-off figures are those of `signoff run` (version 1.6d), with extracted
parasitics, both modes and the SS, TT and FF corners, and the own checks
ran on both levels' final netlists and sign-off's extracted SPEF. The
partition is the same in both columns (runs 013, 126, 140, 158, 161, 162 and
163, byte for byte but for the GDS's date, and 164, whose GDS was not
compared).

| Target | Specification | Release 1.1, run 158 | Head, runs 162 to 164 |
|---|---|---|---|
| Core clock at SS, partition | 941 ps, setup slack at least 0 | +9.1 ps | as release 1.1 |
| Core clock at SS, top | 941 ps, setup slack at least 0 | +14.8 ps | +21.5 ps |
| Hold, both modes | at least 0 at every corner | top +8.6 ps | top +5.1 ps |
| Flat timing across both levels | setup and hold met | met: setup +12.4 ps at SS, hold +2.8 ps at FF in shift mode | met: setup +12.3 ps at SS, with the way macros at 10%; hold +5.1 ps at FF |
| Clock skew at port registers across levels | at most 47 ps | met on 16 of 16, at most 37.9 ps | met on 16 of 16, at most 41.7 ps (into `u_bank2` at SS) |
| Data slew | at most the Liberty limits | met | met |
| Clock slew at TT | at most 60 ps | met | met |
| Lookups per cycle, stated load | at least 0.5 | 0.6229 | 0.6229 |
| Exact hit, request to response | at most 14 cycles, equal in every bank | 11 in every bank, RTL and both netlists | 11 in every bank, RTL and both netlists |
| Issue to merged hit | at most 8 cycles, equal in every bank | 7 in every bank, RTL and both netlists | 7 in every bank, RTL and both netlists |
| Coverage, lines and branches | at least 90% each | 100% and 100% on both levels | 100% and 100% on both levels (top 1,114 of 1,114 lines and 492 of 492 branches, bench of `2a9e920`) |
| Testbench mutants, top | 26 of 30, 14 of 20 in control | sign-off mutants PASS | 27 of 30, 19 of 20 (bench of `2a9e920`) |
| Testbench mutants, partition | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | as release 1.1 |
| Gate-level simulation | every run from every start | sign-off gatesim PASS, 24 items | sign-off gatesim PASS, 24 items |
| Partition size | 20,000 cells planned (ceiling 40,000) | 12,033 at synthesis, 15,111 placed | as release 1.1 |
| Top size, own cells | 16,000 planned (ceiling 32,000) | 22,148 at synthesis, 29,113 placed | 22,207 at synthesis, 29,492 placed |
| Utilization at the floorplan | 53% partition, 52% spine | 53.0%, 51.5% | as release 1.1 |
| Channel between partitions | at most 12 um, plain | 10.78 um, no cell | as release 1.1 |
| SLVT share | at most 35% | top 4.6%, all 8.5% | top 4.8%, all 8.5% |
| Static IR drop | 0.4% partition, 1.6% top | sign-off ir PASS | sign-off ir PASS (top 0.78%) |
| Idle to load power, standard cells | at most 15% | 9.9% at TT, 13.0% at SS | 10.0% at TT, 13.1% at SS |
| Scan shift through every chain | every chain, both levels | 4 and 21 chains, 2,023 and 14,791 flops | 4 and 21 chains, 2,023 and 14,792 flops |
| Reset, four-state | no unknown control output | 87 signals known on the RTL; each reset alone in traffic on both netlists | 87 signals known on the RTL; each reset alone in traffic on the RTL and both netlists; no transfer taken in a core reset |
| Routing, DRC, LVS | clean | clean; DRC clean on the run's draw | clean; DRC clean on the run's draw |
| Sign-off | SIGNOFF PASS on both levels | partition PASS (29 passed); top SIGNOFF PASS (30 passed) | partition PASS (29 passed); top SIGNOFF PASS (29 passed, figures recorded) |

## Closed and open

After the closing commit (record "Runs 151 to 155"): the second ECO round
now reads the route's own extraction in the session that routed it and
repairs what still misses, with only the changed nets routed again by
the router that holds its routes (`ECO_ROUTED_PASSES=2`); a router started
in a new session on a routed top routes every net again (run 152:
1,925,598 violations). The first round moves new cells off the blocks and
frees only the cells near a failed legalisation (331 cells instead of
26,321), and the run 150 line (pin-access strips, gates at their
registers, `VIEW_OCV=1` views, density 0.70) is the default. Run 155 on
it: setup +15.9 ps and hold +7.2 ps on the ECO's extraction, no slew
miss; its whole sign-off run passed every class but electrical, which
failed only because the pending row for it had nothing left to cover.
That row is removed, and the whole run repeated without it (with
`--record`) gave SIGNOFF PASS, 29 classes. `make` on `dc42b55` rebuilt run
155's stages from placement to the second ECO round byte for byte. On run
155 flat timing missed hold by 2.8 ps at FF in shift mode at input ports,
and the skew at the port registers missed 1 of 16 directions (54.2 ps
into `u_bank0` from `bank_rst_n[0]`, with `cmd_op[1]` and `cmd_op[2]`
close behind).

The head commit's second ECO round (record "Run 156: later clocks at the
port registers, hold margin at the input ports", commit `bbc9d4f`) moves
the seven top registers with the most skew into the partitions onto a
clock buffer of their own, about 25 ps later at SS
(`flow/exm/late_clock_registers.txt`), and gives every register behind an
input port 24 ps of hold uncertainty during the hold repair, since flat
timing counts the ports from a mean clock arrival about 16 ps earlier than
the top's constraints do. Run 156: SIGNOFF PASS (setup +14.8 ps, hold
+8.6 ps), flat timing met (hold +2.8 ps at FF in shift mode, setup +12.4
ps at SS), skew met on all 16 directions (37.9 ps at most), for 229 more
hold buffers than run 155's round.

Closed: the specification, interface reference, design review and
integration notes; the reference model and both Murphi models; the RTL at 6
ways, frozen at `a323897` with changes after freeze, each with its reason;
the testbenches of both levels, with coverage at 100% and the mutant bars
met on both levels, in CI; one SDC per mode and level; the partition from
synthesis to SIGNOFF PASS, rebuilt from an empty build folder; the top from
the partition's views through every stage to SIGNOFF PASS (runs 156 and 158, with
data slew, flat timing and skew at the port registers met, run 161 with the
core reset's ready stage, and runs 162 to 164 with the trimmed partition
clock branches); the near-square die; the own simulations and checks,
each seen failing on a bad input; the hand-off views of both levels (`make
views`); the release run (`make signoff`), release 1.0 (run 129) and
release 1.1 (run 158), whose release run built and signed off both levels.

Changes after the release, with what they gave (record "Runs 129 to 135"):

- The release summary counted the partition's `SIGNOFF PASS exm_bank: 29
  passed; ...` as a failed step; it now reads the verdict by its first two
  words, and `make signoff-summary` re-reads a finished run.
- Each partition view characterises its setup constraints with every data
  input at the view's slew limit, now 160 ps, and takes its hold
  constraints from a session with the budgets' driver (`make
  view-merge-check` shows the merge failing on bad models). The setup
  error into the partitions of up to +100.6 ps (views better than flat)
  gave way to flat setup of +3.3 ps across the boundary.
- The tree stage moves a buffer that drives only leaf buffers to their
  centroid when it is over 30 um away. On the release top, a level-4
  buffer 66 um from its leaves clocked the registers beside `u_bank1` and
  `u_bank3` up to 60 ps late; run 133's flat hold out of `u_bank3` is +18.0
  ps (release -8.5 ps) and the skew out of it 32.3 ps (release 87.4 ps).
- The ECO's legalisation wrapper holds the cells that `eco.tcl` locks for
  a partial reroute, so that a failed legalisation frees only the cells
  near the repair (run 136: 12,398 instead of all 35,421). A reroute of the
  changed nets only (runs 130, 136 to 138, stopped with 287,778 to
  1,689,092 router violations in the first iteration), a second ECO round
  on run 133 (run 134: -20.3 ps setup, -3.9 ps hold) and slow clock leaves
  moved to a clone of their driver (run 139: -67.3 ps setup after the
  reroute) were tried and are not used.
- The top's four surviving mutants are proved equal to the design in
  harnesses (`make mutant-proofs`, in CI).

Changes of the closing commit, with what they gave (record "Runs 140 to
147"):

- The ECO reroutes every net on the guides of the repair's incremental
  global route instead of a new global route. From the same first repair
  (+30.7 ps of setup and +10.1 ps of hold on its estimate) the extraction
  after the reroute read -4.5 ps, -9.1 ps and 3 slew misses (run 141)
  instead of +0.8 ps, -16.1 ps and 60 (run 136).
- A second ECO round on the kept guides, with margins of 10 ps, is on by
  default: it closed setup and hold (+13.2 ps and +6.5 ps on its
  extraction) and left 17 slew misses (run 144). A third round moved
  setup to -128.3 ps (run 147) and is not in the flow.
- Two ECO steps stay off by default: `ECO_FREE_FAILED=1` frees only the
  held cells near the cells that a failed legalisation names (2,605
  instead of 24,996 cells; run 146 read -15.3 ps and -14.9 ps after its
  reroute, worse than run 141), and `ECO_OFF_BLOCK_ROUNDS` moves repair
  buffers that land on a macro or off the rows to free row spots (178 in
  run 143, whose reroute was not measured).
- `VIEW_OCV=1` writes the partition's OCV derates into its views, checked
  by `make view-ocv-check`; it stays off until the top is rebuilt on such
  views (record "OCV derates in the partition views").

Trials after the closing commit, off by default so that the flow still
builds run 144's top (record "Runs 148 to 150"; the top was not signed
off in either):

- Pin-access strips (`PIN_STRIP_WIDTH`): a placement blockage over 1.62 um
  of the rows beside each partition's port group. Run 148's detailed
  route had no net routed beyond twice its pins' span plus 15 um (59 in
  run 140), and the column north of the east port groups used a half of
  its vertical tracks or less. The cells went to the half columns, and
  both ECO rounds read about 150 ps of setup short after their reroutes
  (-151.3 ps; run 149, the second round on a new global route, -149.2 ps,
  +5.4 ps of hold and 21 slew misses): the legalisation, failing with the
  unchanged cells held, moved cells of the longest path by up to 24 um
  after the repair had timed them. The second round on the kept guides
  stalled at 6,021 router violations and was stopped.
- Gates to their registers (`CLOCK_GATE_TO_REGISTERS=1`): a clock gate
  that the cloning leaves whole moves to its registers when its leaf
  spans over 30 um. In run 140's tree five gates stood 48 to 84 um from
  their registers, and their leaves were the ones that the ECO split onto
  buffers; in run 148 no gate stood more than 21.3 um away and the first
  round split one leaf of 3 pins instead of 8 leaves of 85.
- Run 148 was built on `VIEW_OCV=1` views.
- Run 150 repeated run 148 from placement at a target density of 0.70:
  setup -40.7 ps and hold +2.3 ps after the detailed route (run 148:
  -84.6 ps and +2.6 ps; run 140: -170.1 ps and -1.6 ps), and 8 cells that
  the first ECO round's legalisation could not place (35), which still
  freed 26,321 cells; it was stopped in that round's reroute.
- `make signoff RELEASE_JOBS=N` runs the release steps side by side; the
  views step and the checks across the levels wait for both sign-off
  runs, whose netlists and extraction they read.

Closed since run 144 (records "Runs 148 to 150", "Runs 151 to 155" and
"Run 156: later clocks at the port registers, hold margin at the input
ports"): the 17 slew misses, on nets through the narrow rows beside the
result macros, went with the pin-access strips, the gates at their
registers and the passes on the route's own extraction (run 155:
electrical passes); flat timing and the skew at the port registers, with
the later port clocks and the input-port hold margin (run 156).

Closed since release 1.1 (record "Run 161: top with the core reset's
ready stage"): no port takes a transfer while the core is in reset, shown
by the testbench's core resets at six phases of `clk` with both ports
offered in every cycle, which failed on release 1.1's RTL; flat timing
with the way macros at their 10% derate in every session (setup +12.3 ps
at SS, hold +5.1 ps at FF); the top rebuilt from synthesis and signed off
(SIGNOFF PASS, setup +21.5 ps, hold +5.1 ps), with idle power, scan, the
netlist simulations and gate-level simulation passing on it. The second
ECO round's late clock list of release 1.1's top (runs 156 and 158) stays
beside the flow as `flow/exm/late_clock_registers_run156.txt`, which the
flow no longer reads; it runs at commit `9b054fc`. The skew at the port
registers (record "Run 162: partition clock branches trimmed"): run 161
read 47.3 ps out of `u_bank3` at SS against 47, because that partition's
clock pin was 21.4 ps ahead of its target, on the nearest tap of the root
delay chain. The trim stage (`flow/scripts/top_trim.tcl`, `TOP_TRIM=1`)
swaps the cells of such a branch to slower threshold flavours, which share
their layout, and run 162 reads at most 41.7 ps on all 16 directions.

Closed with commit `2a9e920`: an insert under a new lookup in every cycle
is done in cycle 29 at each of 8 phases of the lookup stream, 8 cycles
after the uncontended 21, since the insert read takes priority 3 only
after 8 cycles unserved (bench run latency). A copy of the RTL whose
insert wait counter is cleared while the read waits, a one-line fault in
`rtl/exm_core_insert.sv` that had passed every test, fails that run at
every phase (`make bench-fault-bad`, in CI). The latency run's seed sets
fill three sets of buckets each and refuse every further key, and top
mutant 19 (an S-box bit at a nibble that only the seed reaches) fails the
run from all of 48 random starts.

Open (each miss is listed in `signoff/pending` with its figure):

- The abstract's error: 13 of 44 boundary paths over 10 ps on run 162.
  Twelve are pessimistic, setup at SS into the partitions (`cmd_key`,
  `scan_in`, -36.0 to -17.2 ps) and hold at FF into `scan_in` (-15.7 and
  -11.1 ps). One is optimistic by 10.3 ps, setup at SS out of `u_bank3`
  (`res_rdata[110]` to `c_expired[3]`), whose clock pin the trim stage
  took from 41.6 to 47.9 ps of slew while the top flow's views take an
  ideal edge there (run 161: 11 of 44, all pessimistic; release 1.1, run
  158: 17 of 45, with 5 `scan_out` paths optimistic by up to 12.5 ps). Three changes have aimed at it. `VIEW_OCV=1` writes the
  partition's OCV derates into the views, which `write_timing_model` sets
  aside (record "OCV derates in the partition views"). The setup
  constraints are characterised at the 160 ps slew limit (run 131), and
  being scalars they are pessimistic at pins driven faster:
  `u_bank3/cmd_key[2]`, driven at 45.3 ps, takes 35.2 ps of setup in the
  slow view, 9.6 ps in a view written at 45 ps, and 2.3 ps flat (run
  158). The optimism out of the partitions came from the ideal clock edge
  at the partition's clock port, which made every clock-to-output arc
  about 11.5 ps short at SS. Views written with the top's clock slew (run
  159) brought run 156's count to 13 of 45, all pessimistic. The hand-off
  views take that setting, and the top's flow does not, since no top has
  been built and signed off on such views. Run 160 built a top on them
  (record "Run 160: top built on views with clock slew"): its second ECO
  round reached setup -1.2 ps and hold +4.1 ps with 7 slew misses on its
  own extraction, and it was stopped unfinished.
- Weaknesses of the top bench, not misses (specification, "Not
  tested"): no test places an insert whose first cycle in READ goes to a
  write that holds a lock, where the fault of `make bench-fault-bad`
  leaves the insert waiting while lookups arrive in every cycle, and the
  bound of 16 slots is not measured; the scanner read's wait of 8 cycles
  is not tested, and the same fault in the scanner's wait counter passes
  all 12 runs; S-box changes at nibbles that only the seed reaches show
  only where the random bases of the latency run's sets of buckets vary
  the bits that the change meets.
- A weakness, not a miss: the top's hold margin is +5.1 ps at FF
  (`u_regs.mask_staged[72]` to `[78]`), in sign-off and in flat timing
  alike, against +8.6 ps in release 1.1.
- The hand-off views of release 1.0 name their run as `unrecorded`, since
  the release run passed no run number; the views of runs 144, 156, 158,
  161, 162, 163 and 164 name their runs.
- The DRC decks draw part of the windows (the top's 245 of 1,224 in each
  draw: run 156's own draw and two further draws on it, `--seed 2` and
  `--seed 3`, all clean, and the own draws of runs 161 to 164, clean;
  how far they overlap is not reported).
- Top mutants 21, 25, 28 and 97 still survive the bench, and no test can
  kill them, because none shows at a port (record "Proofs of the top's
  surviving mutants"). `make mutant-proofs`, in CI, proves each equal to
  the design by k-induction (SymbiYosys) in a harness that holds the
  original and the mutated unit side by side: 21 and 25 (bank 1's and
  bank 3's clock gate left open) wherever the core reads the bank, through
  core logic that the harness writes again; 97 at every output of the ring
  target and register block while ring_clk edges are at least four clk
  cycles apart (the specified clocks give 5.3); and 28 up to the bank
  commands, assuming that the lock table requests the insert unit's write
  only while the unit is in WRITE. The step from each harness's outputs to
  the ports is read from the RTL and not proved, and sign-off still counts
  the four as survivors.
- An 8-line assertion-reset block repeats in 11 RTL files, and the
  PASS/FAIL report procedure in three check scripts. The mutant harnesses
  under `formal/` write again the port lists and the core logic around
  the units that they hold (54 repeated runs of six lines or more against
  `rtl/`); `formal/mutate.tcl` stops when one of a few key lines of that
  logic no longer stands in `rtl/`, and a change elsewhere in it would not
  be seen.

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

A third change followed for a test that showed a lookup or an insert
taken at the edge at which the core reset is first sampled, and then
dropped (commits `87a4c29` and `754fc84`). Both readies were registers
that the reset cleared only at that edge. The core reset is now the
synchronizer output registered once more, and the readies close from the
synchronizer output, so they are 0 in every cycle of the core reset. The
core reset acts and ends one edge later than before, and `rst_n` must be
low for five `clk` cycles. The ring reset and the partition's RTL are
unchanged.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, synthesis and the partition flow through global placement with its
flow checks, the floorplan check and its failing case, the reset, reset
traffic, latency, wrap and race simulations and every own simulation on its
bad input, the top bench's latency run on a planted fault (`make
bench-fault-bad`), the release run's summary on stubbed steps, the views' hold
merge on bad models, the proofs of the top's surviving mutants and their
failing cases, and `signoff run --early` on the placed partition and on
the synthesized top.

The release run is `make signoff`. From an empty `build/flow` it builds the
partition to GDS, its views and the top to GDS through its ECO, then
runs `signoff run` on `signoff/exm_bank.toml` and on `signoff/exm.toml`, and
then the own checks listed in `SIGNOFF_CHECKS`. Every step runs even when an
earlier check fails, and a failed build step stops only the steps that read
its output. Each step writes its log to `build/release/STEP.log`, and
`build/release/summary.txt` lists every step with its verdict line, exit
code and elapsed time, beside the thread counts and the commit. The run
fails when a step fails or a sign-off verdict is not SIGNOFF PASS, and it
refuses to start on a `build/flow` that holds stage outputs unless
`SIGNOFF_REUSE=1` is given. It runs outside CI, on 6 threads for the
partition (`NUM_CORES`), 8 for the top to placement, 12 for its tree and
route and 6 for its two ECO rounds and the trim stage (`TOP_PLACE_CORES`,
`TOP_ROUTE_CORES`, `TOP_ECO_CORES`). The release run of 1.0 (run 129)
took 2 h 29 min: 29 min for the partition, 47 min for the top, 8 and 40
min for the two sign-off runs and 33 min for the own checks. Run 144,
the closing flow's release run, took 1 h 36 min on stage outputs built
before it (`SIGNOFF_REUSE=1`); its partition took about 32 min from an
empty build folder, its top 35 min to the detailed route and 50 and 52
min for the two ECO rounds on 6 threads. Run 163, the release run of
commit `66dfd84` with two jobs, took 2 h 47 min: 33 min for the
partition, 84 min for the top and 43 min for the top's sign-off run; run
164, of commit `2a9e920`, took 3 h 08 min with CI beside it for 13 min and
48 min for the top's sign-off run.
`make signoff-summary` writes the summary again from a finished run's logs, and
`RELEASE_RUN` gives the run number that the hand-off views carry. `make
signoff-bad` runs it with every step replaced by a stub (`SIGNOFF_DRY=1`),
once with every stub passing, once with one failing check and once with an
open sign-off, and fails unless the first passes and the others fail. Other
targets:

| Target | What it builds |
|---|---|
| `make` | both levels to GDS, with the partition views that the top reads |
| `make gds`, `make top-views` | the partition `exm_bank` to GDS, and the views of it that the top reads under `build/flow/exm/bank_views` |
| `make views` | the hand-off views of both levels under `build/views` (after both sign-off runs), checked by `views-check`; `views-bad` shows the check failing |
| `make signoff`, `signoff-bad`, `signoff-summary` | the release run of both levels from an empty build folder (logs and summary under `build/release`), its summary on stubbed steps, and its summary again from a finished run |
| `make top-gds` | the top `exm` to `build/flow/exm/6_final.gds`; with `TOP_ECO=0` the finish stage takes the routed database and the ECO stage is left out, and with `TOP_TRIM=0` it takes the last ECO round's database without the clock branch trim |
| `make sim-reset`, `sim-reset-traffic`, `sim-latency`, `sim-wrap`, `sim-race`, `sim-bad`, `sim-directed-bad` | the own simulations on the RTL, and each on its bad input |
| `make bench-fault-bad` | the top bench (Verilator, with the own simulations' memory models) on a copy of the RTL whose insert wait counter is cleared while the read waits (`tests/cases/bench_insert_wait.sed`); passes only when the latency run fails at every phase of the insert under a lookup in every cycle |
| `make sim-scan`, `sim-latency-netlist`, `sim-reset-traffic-netlist` | the own simulations on the final netlists of both levels |
| `make abstract-error`, `abstract-error-bad` | the boundary paths timed with the partition's views against flat timing |
| `make view-merge-check` | the hold merge of the partition's views on a good model and two bad ones |
| `make view-ocv-check`, `view-ocv-check-bad` | the slow and fast partition views against the partition's own derated timing on about 20 pins of each kind (passes only on views written with `VIEW_OCV=1`), and the check failing on a view without the derates |
| `make flat-timing`, `check-levels`, `idle-power`, `checks-bad` | the own checks across both levels, after the sign-off runs |
| `make check-floorplan` | floorplan and scan targets on the placed partition |
| `make model` | reference model self-tests and both Murphi models (rumur), outside CI |
| `make mutant-proofs`, `mutant-proofs-bad` | the equivalence proofs of top mutants 21, 25, 28 and 97 (logs under `build/formal`), and two of the harnesses on changes that they must catch |
| `make image`, `route-image`, `top-route-image`, `floorplan-image` | the layout pictures under `runs/` |
| `make top-correlation` | the worst 20 ends of the top's extracted detailed route with their slack on the global route's estimate |

`signoff run signoff/exm_bank.toml` and then `signoff run signoff/exm.toml`
judge the two levels. A stage is redone when the content of its inputs
changes. `build/` may be a link to a cache folder.

## Tools

The project needs these tools as installed on the build machine:
`signoff` (the project's sign-off command, which judges every check),
OpenROAD with OpenSTA and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7
platform), Yosys with `read_slang`, SymbiYosys (`sby`, `yosys-smtbmc`) with
the Yices 2 solver, Verilator, Icarus Verilog, KLayout (with
`$PYTHON_EXE`), tclsh and, for `make model` only, rumur (Debian package).
`.ci/run` installs the tools that have a Debian package when they are
missing (Tcl, make, coreutils, diffutils, gawk, Python 3 and time) with
apt-get, as root or through sudo. It stops with a message naming any of
`signoff`, OpenROAD, Yosys, Verilator, `sby`, `yosys-smtbmc` and
`yices-smt2` that is missing, because these come from the build machine's
own installs. Icarus Verilog is installed from
Debian when missing, but the run then stops, because the Debian package
(version 12.0) cannot elaborate the RTL's constant functions and version 13
is needed, which the build machine has as its own install.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `designs/` | the self-checking testbenches of both levels and the design descriptions for sign-off |
| `sim/` | the own reset, latency and scan simulations and their memory models |
| `formal/` | proof harnesses of the top's surviving mutants and the script that writes the mutated copies |
| `model/` | Python reference model, hash figures, Murphi models of the lock protocol |
| `constraints/` | one SDC per mode and level |
| `flow/` | ORFS synthesis settings and the own Tcl stages after synthesis |
| `scripts/` | the floorplan check, the own checks across both levels, and probes of a database (`scripts/probes`: routes against their pins' span, cells and track use in the spine, clock gates against their registers, leaf slews) |
| `signoff/` | sign-off configurations, locked limits, bump feed points and the pending list |
| `doc/` | specification, interface reference, design review, integration notes |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `tests/cases/` | inputs written by the project (hash vectors, bad cases of the checks) |
