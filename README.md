# Medaka-IFU

Medaka-IFU is the instruction front end of a four-thread VLIW DSP. It fetches
256-bit lines from the DSP's instruction cache, aligns them into packets of one
to four 32-bit words, decodes each packet into four 56-bit slot ops and issues
one 256-bit decoded packet a cycle to the execution slots. Each thread has a
64-entry decoded-packet cache for tight loops and two nested hardware loops.
The block is closed on ASAP7 at 900 MHz as the top `ifu_top` with four copies
of one hardened thread partition, `ifu_thread`.

![Routed top, run R05](runs/pictures/r05_ifu_top_routed.png)

The block is **not signed off**. The partition `ifu_thread` signs off
(SIGNOFF PASS, run R04). The top `ifu_top` is routed to GDS with no router or
DRC violation, but its sign-off fails on setup, slew, clock slew and static
drop, and the manufacturability rule report still shows clock-trunk
exceptions at both levels. Every open item stands in `signoff/pending` with
its figure. RTL freeze has not been declared.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns | partition +56.5 ps; top -73.8 ps (`issue_ready` to `u_thread3/pk_take`) | sign-off, runs R04 and R05 |
| Hold at FF | no negative slack | partition +6.9 ps; top +3.5 ps in func, -7.7 ps removal in shift | sign-off, runs R04 and R05 |
| Flat timing across the hierarchy | no negative slack | func +28.9 ps setup, +10.7 ps hold on register paths; port paths reported, not judged | `scripts/flat_timing.tcl` on the R05 top, with parasitics extracted by OpenROAD |
| Sustained throughput | at least 0.95 packets a cycle | 0.993 | bench `test=workload`, commit ddc5df2 |
| Redirect hit to issue | at most 5 cycles | 4 | bench, commit ddc5df2 |
| Partition utilization | 54 % | 54.7 % placed, 67.6 % routed | run R04 |
| Channels between partitions | at most 12 um | 11.52 um | run R05 |
| SLVT share of cells | at most 28 % | 0.7 % partition, 12.5 % top | runs R04 and R05 |
| Static IR drop | 1 % partition, 2 % top | 0.31 %; 3.72 % on VSS | sign-off, runs R04 and R05 |
| Manufacturability rules on routed databases | zero exceptions | padding 0 and reserved tracks 0 at both levels; clock trunk 1 (partition) and 9 (top) | `make rules`, runs R04 and R05 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | sign-off, runs R04 and R05 |
| Partition size | estimate 24,000 cells | 10,767 synthesized, 17,692 placed | run R04 |
| Top size | estimate 10,000 cells | 6,852 synthesized, 31,990 placed | run R05 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 18 of 20 at the top, 30 and 20 at the partition | `make mutants`, commit ddc5df2 |
| Coverage | 90 % of lines and branches | 99.7 % and 99.3 % | bench, commit ddc5df2 |

Figures of paths through the SRAMs rest on their typical-only views and are
estimates. The top's figures rest on the partition's abstract and timing
views.

Run records are in `runs/`. The folder `doc/` holds *Medaka-IFU
specification*, *Medaka-IFU interface*, *Design review* and *Medaka-IFU own
checks*.

## Tools

The project needs the sign-off command `signoff`, which judges every level
and is the only sign-off: a level is signed off when `signoff run` prints
SIGNOFF PASS. Synthesis, layout, simulation and equivalence run on the tools
named in the notes in `tools/`, which also give their versions. The layout flow
is OpenROAD-flow-scripts with the project's own hooks, and the bench also
runs in Verilator.

## Test command

```
make ci
```

This runs, in order:

- `signoff run --only lock,design,bench,coverage` at both levels, and the goals at the top
- `signoff run --only mutants` at both levels
- the partition's flow through placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply pin
- the equivalence check of the placed partition netlist against the RTL
- `signoff run --early` on the placed partition and on the top's netlist
- `scripts/check_floorplan.tcl`, which holds the placed partition to the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, routing layers, chains)

The sign-off checks of the sources run beside the layout checks, so CI took
about 10 minutes on 15 cores. It ends with a line that counts the two groups
that passed and failed.

## Building

| Command | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place` | both levels through placement |
| `make finish` | both levels to GDS, with the partition's abstract and views written from its routed database |
| `make signoff` | everything above, the whole `signoff run` at both levels, and the project's own checks |
| `make rules` | manufacturability rule report on both routed databases |
| `make scan-sim` | scan shift simulation through every chain of both levels, with the SRAM enables watched |
| `make xcheck` | four-state simulation in which no control output may be unknown after reset |
| `make flat-timing` | flat timing of the top with the partition's netlist, both modes, slow and fast corners |
| `make pictures` | pictures of both routed levels |

Outputs go to `build/`, which is not committed.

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
