# Medaka-IFU

Medaka-IFU is the instruction front end of a four-thread VLIW DSP. It fetches
256-bit lines from the DSP's instruction cache, aligns them into packets of one
to four 32-bit words, decodes each packet into four 56-bit slot ops and issues
one 256-bit decoded packet a cycle to the execution slots. Each thread has a
64-entry decoded-packet cache for tight loops and two nested hardware loops.
The block is closed on ASAP7 at 900 MHz as the top `ifu_top` with four copies
of one hardened thread partition, `ifu_thread`.

![Placed top, run R01](runs/pictures/r01_ifu_top_placed.png)

The block is **not signed off**. Both levels are synthesized and placed at
full size. Scan, clock trees, routing, GDS and the full sign-off runs are
still open.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns | partition +96.1 ps, top -20.0 ps after placement (estimate) | run R01 |
| Sustained throughput | at least 0.95 packets a cycle | 0.993 | bench `test=workload`, commit 13c70fc |
| Redirect hit to issue | at most 5 cycles | 4 | bench, commit 13c70fc |
| Partition utilization | 54 % | 55.4 % | run R01 |
| Channels between partitions | at most 12 um | 11.52, 11.52 and 10.24 um | run R01 |
| SLVT share of cells | at most 28 % | 0.8 % partition, 1.9 % top | run R01 |
| Partition size | estimate 24,000 cells | 10,769 synthesized | run R02 |
| Top size | estimate 10,000 cells | 6,860 synthesized | run R02 |
| Hold at FF | no negative slack | not repaired yet | |
| Static IR drop | 2 % top, 1 % partition | not run | |
| Manufacturability rules on routed databases | zero exceptions | not run | |
| DRC and LVS | no class of error beyond a stock block's | not run | |

Run records are in `runs/`. The specification is `doc/plan.rst`, the
integration view `doc/interface.rst` and the review of the plan
`doc/design_review.rst`.

## Tools

The project needs the sign-off command `signoff`, which judges every level
and is the only sign-off: a level is signed off when `signoff run` prints
SIGNOFF PASS. Synthesis, layout, simulation and equivalence run on the tools
named in `tools/README.rst`, which also gives their versions. The layout flow
is OpenROAD-flow-scripts with the project's own hooks, and the bench also
runs in Verilator.

## Test command

```
make ci
```

This runs, in order:

- `signoff run --only lock,design,bench` at both levels, and the goals at the top
- `signoff run --only mutants` at both levels
- the partition's flow through placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply pin
- the equivalence check of the placed partition netlist against the RTL
- `signoff run --early` on the placed partition and on the top
- `scripts/check_floorplan.tcl`, which holds both placed levels to the
  floorplan targets (utilization, keep-outs, pin sides, macro orientation,
  routing layers and, once scan exists, chains)

`make synth` and `make place` build both levels. Outputs go to `build/`,
which is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout settings and scripts for each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool command lines, synthesis script and tool notes |
