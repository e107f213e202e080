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

Figures come from commit `FIGURE_COMMIT` and the runs named in the last
column (records under `runs/`). Timing at placement uses ideal clocks with the
specification's uncertainty and 5% derates.

TARGETS_TABLE

## Closed and open

CLOSED_OPEN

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
