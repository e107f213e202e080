# Villena-EXM

Villena-EXM is the expectation matcher of a carrier-grade NAT ASIC. A flow that
misses the session table is looked up among the expectations that ALGs
created: the exact 104-bit IPv4 five-tuple first, then up to four masked
variants, stopping at the first hit. The table is d-left with four sub-tables,
one per hardened bank partition (`exm_bank`, 6 ways of 256 buckets, 6,144
entries in all), around a spine (`exm`) that holds the probe issue, replay and
lock logic, inserts, consume, aging, counters, the register ring and the
translation results. It is built in ASAP7 at 1.0625 GHz (941 ps) from
SystemVerilog to placement on both levels.

<img src="runs/exm_place.png" alt="placed top level" width="360"> <img src="runs/exm_bank_place.png" alt="placed bank partition" width="200">

The design is **not signed off**. It is at the trial-netlist stage: full-size
RTL that passes its testbench and both levels placed at 941 ps. Clock tree,
routing, GDS and the whole sign-off runs are the next work.

## Targets

Figures come from commit `8dc919e` and the runs named in the last
column (records under `runs/`). Timing at placement uses ideal clocks with the
specification's uncertainty and 5% derates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed partition | 941 ps, WNS at least -47 ps | +91.6 ps WNS, 0 TNS (ideal clocks) | 007 |
| Core clock at SS, placed top | 941 ps, WNS at least -47 ps | +2.9 ps WNS, 0 TNS (ideal clocks) | 108 |
| Hold at FF, placed | met after the tree | partition -3.0 ps, top +0.3 ps (before hold repair) | 007, 108 |
| Lookups per cycle, stated load | at least 0.5 | 0.6229 | bench workload |
| Exact hit, request to response | at most 14 cycles, equal in every bank | 11 in banks 0 to 3 | bench latency |
| Issue to merged hit | at most 8 cycles, equal in every bank | 7 by the stage table, not simulated | -- |
| Testbench mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | bench at a6b3733 |
| Testbench mutants, partition | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | bench at a6b3733 |
| Partition size | 20,000 cells planned (ceiling 40,000) | 11,521 cells at 6 ways | 005 |
| Top size, own cells | 16,000 planned (ceiling 32,000) | 26,535 cells | 106 |
| Utilization | 53% partition, 52% spine | 53.4% partition, 51.1% spine | 007, 106 |
| Channel between partitions | at most 12 um | 10.8 um | 106 |
| Outline | near square | 399.60 x 295.92 um, aspect 1.35 (missed) | 106 |
| SLVT share | at most 35% | partition 11.7%, top 5.8% | 007, 106 |
| Static IR drop | 0.4% partition, 1.6% top | partition 0.26% VDD, 0.24% VSS (own estimate); top not run | 004 |
| Idle to load power | at most 15% | not run | -- |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS on both levels | not run | -- |

## Closed and open

Closed: the specification, interface reference and design review; the
Python reference model and both Murphi models of the lock protocol; the
full-size RTL at 6 ways; the self-checking testbench, whose twelve runs pass
with both levels' mutants above their bars; one SDC per mode and level;
synthesis of both levels; the designed floorplans, power grids, scan stitching and placement
of both levels at 941 ps within the placed-timing target; the floorplan check
and `signoff run --early` on both levels in CI.

Open, each listed in `signoff/pending` where it has a key:

- The die is 1.35 times as wide as it is tall, not near square, because the
  row of six way macros fixes the partition width.
- Fill, GDS and extracted timing of both levels, the top's clock tree and
  routing, the hand-off views from a routed partition, and whole `signoff
  run` results in both modes. The partition's clock tree and routing stages
  exist (runs 006 and 009, no overflow and 0 router violations) but routed a
  placement from before run 007.
- The project's own scripts for flat timing, the four-state reset
  simulation, the scan shift simulation, clock skew across the levels, the
  idle-to-load power ratio and the per-bank issue-to-hit simulation.
- Coverage in CI and the RTL freeze.
- Two partition mutants survive that show only on the partition's own
  ports (a flipped check bit of a clean read-back word, and way flags raised
  on a write's answer cycle); catching them needs a bench of `exm_bank` on its
  own ports.
- Five mutants of the top survive: two leave a clock gate open, one admits
  a one-shot hit with the lock table full, one loses a scanner read during a
  sweep, and one reloads the ring target's request copy outside its take
  cycle. No port shows them, and each stays listed as a weakness.
- Partition and top timing rest on ideal clocks and placement parasitics.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels,
synthesis and the partition flow through global placement with its flow
checks, the floorplan check and its failing case, and `signoff run --early`
on the placed partition and on the synthesized top. Other targets:

| Target | What it builds |
|---|---|
| `make model` | Python reference model self-tests, hash figures and both Murphi models (rumur); outside CI |
| `make synth`, `make place` | the partition `exm_bank` to `build/flow/exm_bank/3_place.odb` |
| `make top-place` | the top `exm` to `build/flow/exm/3_place.odb`, reading the partition's abstract |
| `make check-floorplan` | floorplan and scan targets on the placed partition |
| `make image` | the layout pictures under `runs/` |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Tools

The project needs these tools as installed on the build machine:
`signoff` (the project's sign-off command, which judges every check),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE`)
and, for `make model` only, rumur (Debian package).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `designs/` | the self-checking testbench and the design descriptions for sign-off |
| `model/` | Python reference model, hash figures, Murphi models of the lock protocol |
| `constraints/` | one SDC per mode and level |
| `flow/` | ORFS synthesis settings and the own Tcl stages after synthesis |
| `scripts/` | the floorplan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface reference, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs written by the project (hash vectors, bad cases of the checks) |
