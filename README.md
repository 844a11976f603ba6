# Medaka-IFU

Medaka-IFU is the instruction front end of a four-thread VLIW DSP. It fetches
256-bit lines from the DSP's instruction cache, aligns them into packets of one
to four 32-bit words, decodes each packet into four 56-bit slot ops and issues
one 256-bit decoded packet a cycle to the execution slots. Each thread has a
64-entry decoded-packet cache for tight loops and two nested hardware loops.
The block is closed on ASAP7 at 900 MHz as the top `ifu_top` with four copies
of one hardened thread partition, `ifu_thread`.

![Routed top of release 1.3, its spare cells in red and those that the change uses in green, run R12](runs/pictures/r12_ifu_top_eco_spares.png)

Release 1.4 is commit e2d1aea. It changes the tests alone: `rtl/`,
`eco/rtl.patch`, the constraints, the flow and the layouts are release
1.3's. A draw of sign-off's mutant check at five more seeds at the partition
and at the changed top (run R14) left 38 survivors in release 1.3's
testbench, and at one seed the changed top fell below sign-off's bar. The
testbench now catches 21 of them, and each other survivor has an answer in
run R14's record. The testbench of the cache disable holds the `HITS` count
to a bound that the interface now states (8 cycles from the write's edge),
and it places redirects at each cycle around the edge of a `CONTROL` write.
Run R15 built release 1.4 from a fresh clone: release 1.2's and 1.3's
routed databases and the change list came out unchanged, and `signoff run
--release` gave SIGNOFF PASS at `ifu_thread`, `ifu_top` and `ifu_top_eco`
with the new testbench, which also passed gate simulation on the released
netlists.

Release 1.3 is commit dc6ba93. It adds the per-thread cache disable,
`CONTROL[15:12]`, as a metal-only change of release 1.2's routed top on its
spare cells (specification, section Per-thread cache disable). Run R13 built
it from a fresh clone: release 1.2's routed databases came out unchanged, the
change was applied, and `signoff run --release` gave SIGNOFF PASS at
`ifu_thread`, at `ifu_top` and at the changed top `ifu_top_eco`, whose
frozen check kept the base layers, pins, outline, clock tree and ports of
release 1.2. The project's own checks, their bad inputs and the hand-off views
of both tops passed on that build. The RTL and bench changes are patches in
`eco/`, so `rtl/` and `tb/` stay those of release 1.2.

Release 1.2 is commit 7fe8862. Run R11 built it from a fresh clone and
gave SIGNOFF PASS with the release bars (`signoff run --release`) at
`ifu_thread` and at `ifu_top`, with the record judged against
`runs/signoff.csv` and the testbench equal to the specification's locked
copy. The project's own checks, the bad inputs of those checks and the
hand-off views passed on that build, and `signoff/pending` is empty. The
figures below come from runs R15, R13 and R11 unless a row names another source.
Release 1.2 adds groups of spare cells to both levels, so that a later functional fix
can be made in the metal and via layers alone, and it is the base-layer
release that such a fix must use unchanged (specification, section Spare
cells).

Release 1.1 is commit 702733e (run R09), and release 1.0 is commit 0ddd2a6
(run R07); both still build from their commits.

RTL freeze is declared at commit 0fb2673, the last change to `rtl/`. From
that commit on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The outline at freeze is 261.12 um
by 226.56 um, with the top-left corner notched 39.7 % of the width by 45.2 %
of the height for the instruction-cache arrays, and the specification's
limits hold it as a die area goal at each level.

## Targets and results

| Target | Specification | Release 1.4 (run R15) | Release 1.3 (run R13) | Release 1.2 (run R11) | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns | as 1.3 | partition +69.7 ps; changed top +31.8 ps | partition +69.7 ps; top +15.0 ps | sign-off |
| Hold at FF, each mode | no negative slack; the repair aims at +3 ps | as 1.3 | partition +4.8 ps; changed top +7.8 ps | partition +4.8 ps; top +12.7 ps | sign-off |
| Flat timing across the hierarchy | no negative slack | as 1.3 | func +67.5 ps setup and +10.1 ps hold on register paths, +30.1 ps and +7.6 ps on port paths; shift passes | func +22.4 ps setup and +10.1 ps hold on register paths, +30.1 ps and +7.6 ps on port paths; shift passes | `make flat-timing` |
| Sustained throughput | at least 0.95 packets a cycle | 0.993 | 0.993 | 0.993 | bench `test=workload` |
| Redirect hit to issue | at most 5 cycles | 4 | 4 | 4 | bench |
| Spare cells | groups of 15 along the units; every point within 40 um of a group | as 1.3 | as in 1.2, with 42 of the top's spares in 8 groups used by the change as listed | partition 75 in 5 groups (0.59 %), worst point 35.8 um; top 285 in 19 groups (1.09 %), 39.0 um; none used, resized or removed | `make check-spares`, `make added-cells` |
| Hold buffers on the partition's shift paths | about 925 | as 1.3 | 168 | 168 | `make added-cells` |
| Cells added to the partition after placement | | as 1.3 | 1,069 | 1,069 | `make added-cells` |
| Power at TT on the workload | | as 1.3 | partition 8.04 mW; top 50.5 mW | partition 8.04 mW (2.60 mW without its SRAMs); top 50.5 mW | sign-off |
| Placed instances, whole design | about 106,000 | as 1.3 | 77,460 | 77,460 (4 x 12,820 and 26,180) | flow export |
| Cell area | | as 1.3 | partition 2,334.8 um²; top 2,698.7 um² | partition 2,334.8 um²; top 2,698.7 um² | sign-off |
| SRAM macros | 12 | 12 | 12 | 12 (two in each partition, four in the top) | layout |
| Outline | 78.08 um square partition; 261.12 x 226.56 um top | as 1.3 | same | die area 6,096.5 and 59,159 um² | sign-off goals |
| Partition utilization | 54 %, within 1.25 points | as 1.3 | same | 55.20 % placed with the spares, 57.3 % routed | floorplan check, flow export |
| Channels between partitions | at most 12 um | as 1.3 | same | 10.24, 10.24 and 11.52 um | floorplan check |
| SLVT share of cells | at most 28 % | as 1.3 | 1.3 %; 14.2 % | 1.3 % partition, 14.2 % top | flow export |
| Static IR drop | 1 % partition, 2 % top | as 1.3 | 0.31 %; 1.69 % | 0.31 %; 1.69 % | sign-off |
| Manufacturability rules on routed databases | zero exceptions | as 1.3 | zero for each rule, changed top included | zero for each rule at both levels | `make rules` |
| Notch and free tracks in the hand-off views | empty | as 1.3 | same, changed top included | nothing in the notch, no obstruction over a free track | `make handoff` |
| Bad inputs of the own checks | each check fails | 34 of 34 | 32 of 32 | 24 of 24 | `make check-cases` |
| DRC and LVS | no class of error beyond a stock block's | pass at all three levels | pass, changed top included | pass at both levels | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 at both tops (survivor 93), 30 and 20 at the partition | 30 of 30 and 19 of 20 at the changed top | 30 of 30 and 19 of 20 at the top, 30 and 20 at the partition | sign-off |
| Mutants at seeds 2 to 6 | the same bars at each seed | every draw passes; partition 29 or 30 of 30 and 19 or 20 of 20, changed top 26 to 30 and 18 or 19 | changed top fails at seed 5 (24 of 30); elsewhere 27 to 30 and 17 to 19 | | sign-off, run R14 |
| Coverage | 90 % of lines and branches | 99.7 % and 99.7 % at the top and the changed top | 99.7 % and 99.3 % at the changed top | 99.7 % and 99.3 % at the top | sign-off |
| Mask layers of the top changed against release 1.2 | metal and vias only | as 1.3 | M1 to M7 and V1 to V6; no cell added, removed, resized or moved; 197 nets rerouted | | `make eco-layers`, sign-off |

Figures of paths through the SRAMs rest on their typical-only views and are
estimates, as are the power figures, which add an assumed power for each
SRAM. The top's figures rest on the partition's abstract and timing views.

## Open items

- Control mutant 93 at the top survives. It delays a disabled thread's
  internal fetch stop by one cycle, which the interface specification leaves
  free, and a run with it printed the same fetch and `CONTROL` events cycle
  for cycle as the design (runs R07 and R14).
- From release 2.0 the partition leaves part of each input's hold to the
  top. Its minimum input delays stand 35 ps or more below the top's earliest
  arrivals in run R16 (specification, section Partition port budgets), and
  the limits set no partition port budget. Every later layout of the top must
  keep them, which `make check-budgets` checks. A top that breaks one needs
  a hold fix at the top or a partition rebuilt with a lower minimum.
- The partition's spare cells are 0.72 % of its placed cells in release
  2.0, below the usual 1 to 2 %, because its utilization bound, which is
  measured before hold repair, left room for six groups only
  (specification, section Spare cells).
- Release 1.3's change leaves the configuration registers' groups with no
  spare flop on `clk` within 40 um (`config`, `sched`, and `ahb`, whose flops
  are on `hclk`), so a later fix there must reach further groups
  (specification, section Per-thread cache disable).
- The changed top's hold margin is +7.8 ps, on the reset into a disable
  register that a spare buffer delays; release 1.2's top had +12.7 ps.
- In the draws at seeds 2 to 6 (run R14), 17 survivors of release 1.3's
  testbench have answers other than a test. Fifteen change only what the
  interface leaves free, or nothing that a run showed, and none of them is
  proved equivalent. `ISSUED`'s carry into its upper half needs about 16
  wraps of 65,536 packets. Partition mutant 100 of seed 4 is open: the
  equivalence checker found a difference at the packet SRAM's write data,
  which was not analysed.
- The bench's `HITS` check alone misses a disable that lands one cycle
  late, which the redirect sweep catches. Its window widens for cycles with
  `issue_ready` low but not for another thread's redirect hits, which no
  window of the run meets.
- The bound of 32 cycles on a redirect that misses the cache is checked at
  one seed, 6 cycles above the 26 measured, and the issue turn check failed
  only on faulty schedulers built outside the repository.
- Sign-off counts a spare tie cell whose output was open as a cell added once
  it is connected, so the change uses no tie-high (run R12).
- Test patterns for the eight spare flops that now hold state were not
  generated; the project has no pattern generation step.
- The change list's own comparison is exact only for points whose cones
  have at most 22 leaves; the others rest on 8,192 random states, and
  sign-off's equivalence check is the proof.
- The flow's own timing reads about 6 ps more pessimistic than sign-off's on
  the partition's setup, because the place and route tool's extraction gives
  about 10 % more wire capacitance (run R07).

Run records are in `runs/`. The folder `doc/` holds *Medaka-IFU
specification*, *Medaka-IFU interface*, *Medaka-IFU integration notes*,
*Design review* and *Medaka-IFU own checks*.

## Tools

The project needs the sign-off command `signoff`, which judges every level
and is the only sign-off: a level is signed off when `signoff run` prints
SIGNOFF PASS. Synthesis, layout, simulation and equivalence run on the tools
named in the notes in `tools/`, which also give their versions. The layout flow
is OpenROAD-flow-scripts with the project's own hooks, and the bench also
runs in Verilator. OpenROAD, OpenSTA and KLayout with its Python module write
and check the hand-off views.

## Test command

```
make ci
```

This runs, in order:

- `signoff run --only lock,design,bench,coverage` at both levels and on the
  changed top of release 1.3, whose RTL and bench are patched copies
- `signoff run --only mutants` at both levels and on the changed top
- the partition's flow through placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply pin
- the equivalence check of the placed partition netlist against the RTL
- `signoff run --early` on the placed partition and on the top's netlist
- `scripts/check_floorplan.tcl`, which holds the placed partition to the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, routing layers, chains)

The die area goals need a layout, so CI leaves them to the whole run. The
sign-off checks of the sources run beside the layout checks, and CI took
about 18 minutes on 15 cores with release 1.4's testbench, from a clean
clone with an empty home folder (11 minutes with release 1.3's, while a
sign-off run shared the machine). It ends with a line that counts the two
groups that passed and failed.

## Building

| Command | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place` | both levels through placement |
| `make finish` | both levels to GDS, with the partition's abstract and views written from its routed database |
| `make signoff` | everything above, the whole `signoff run` at both levels, the project's own checks and the hand-off views, then the same for the changed top of release 1.3; `RELEASE=1` applies the release bars and `RECORD=1` writes `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the rule report of both levels in `build/handoff/`, and their checks |
| `make rules` | manufacturability rule report on both routed databases |
| `make scan-sim` | scan shift simulation through every chain of both levels, with the SRAM enables watched |
| `make xcheck` | four-state simulation in which no control output may be unknown after reset |
| `make flat-timing` | flat timing of the top with the partition's netlist, both modes, slow and fast corners, register and port paths |
| `make pictures`, `make drop-maps`, `make added-cells` | pictures of both routed levels and of their spare cells, the top's static drop maps, and the cells added after placement at both levels, spares apart |
| `make check-spares` | the spare cells of both routed levels against the specification's plan: count by group and kind, place, tie inputs, open outputs, and the distance from every row point to a group. After a metal-only change, `THREAD_SPARE_CHANGES` or `TOP_SPARE_CHANGES` names a level's change list and `THREAD_SPARE_ODB` or `TOP_SPARE_ODB` its changed database, and the used spares and listed pins are held to the list |
| `make eco-trial` | the metal-only change stage on a copy of the routed partition, with the change list in `ECO_CHANGES` (by default an inverter pair that keeps the function) |
| `make hold-paths` | the partition's hold paths by class, against sign-off's view, and the earliest arrivals at the partitions' pins |
| `make check-budgets` | the routed top's earliest arrival at every partition input, at the fast corner in both modes, against the minimum input delay of its group in the partition's sign-off configuration; `BUDGET_TOP_RESULTS` names another routed top |
| `make check-cases` | every own check on its kept bad inputs, each of which must fail it, the testbench's among them on the simulator with late cache enables |
| `make eco-sources`, `make eco-synth` | copies of `rtl/` and `tb/` patched with `eco/*.patch`, and the patched top's synthesis |
| `make eco-changes`, `make eco-top` | the top's change list from the two syntheses and `eco/cache_disable.plan`, and the change applied to a copy of the routed top |
| `make signoff-ifu_top_eco` and `make eco-rules`, `eco-check-spares`, `eco-scan-sim`, `eco-xcheck`, `eco-flat-timing`, `eco-handoff`, `eco-layers`, `eco-picture` | sign-off and every own check of the changed top, its hand-off views in `build/eco/handoff/`, the mask layers that differ from release 1.2's top, and its picture with the used spares |

Outputs go to `build/`, which is not committed. From an empty `build/` on 15
cores, the build to GDS took about 14 minutes, release 1.2's sign-off steps
66 minutes and the change with its sign-off steps 45 minutes (run R15); in
run R09, alone on the machine and without spares, the first two took 8.0 and
46.5 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | reference model and self-checking testbench |
| `eco/` | release 1.3's RTL and testbench patches, its spare plan and the make include of the metal-only change |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout settings and scripts for each level |
| `scripts/` | the project's own checks, the hand-off writers and the record tools |
| `tests/` | the own checks' bad inputs and their make include |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, integration notes, own checks and design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool command lines, synthesis script and tool notes |
