R20 release 2.0 from a fresh clone
==================================

R20 is the release run of Medaka-IFU 2.0, which lays out both levels again
on new base layers with the per-thread cache disable in the RTL and the
fixes of runs R17 to R19. It was built from a fresh clone of commit 5e5448a
with an empty ``build/`` at the pinned thread count of 8, by one ``make
signoff RELEASE=1``, which rebuilt both levels from the sources and ran the
whole sign-off of each with the release bars, every own check, the hand-off
views, the loop state proof and the metal-only change trials. The record
that it was judged against, ``runs/signoff.csv``, was written by run R19's
third build.

A first release build, of commit a00b66d, passed both levels' sign-off with
the release bars and every own check up to flat timing, and was stopped in
the hand-off step, because CI of that commit failed sign-off's early check
of the placed partition. Before the clock tree, the functional constraints
gave the scan inputs a minimum of 0, above the -20 ps that the partition's
sign-off configuration states. Commit 5e5448a applies that minimum from the
start; a rebuild of the partition gave the same placed and routed DEFs and
the same LEF and Liberty views byte for byte.

Results
-------

Every step passed at its first pass, in 59.7 minutes from the empty build::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record      18 of 18 (partition) and 19 of 19 (top) figures within the record's bounds
   lock        3 of 3 items passed; signoff/pending empty
   check-cases 36 of 36 cases passed, 0 failed
   signoff: rules, scan-sim, xcheck, check-floorplan, check-spares, check-budgets, flat-timing,
            handoff, check-cases, prove-loop-mutant and eco-trials passed

The routed DEFs (MD5 ``be29c939`` for the partition, ``1536d657`` for the
top) are byte for byte those of run R19's third build, so every figure of
that build's record holds for the release. ``make check-budgets`` gave a
least margin of 19.9 ps and flat timing +12.5 ps of hold on port paths, as
in R19.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ifu_thread`` R15 (release 1.4)
     - ``ifu_thread`` R20
     - ``ifu_top`` R15 (release 1.4, changed top)
     - ``ifu_top`` R20
   * - Setup at SS
     - +69.7 ps
     - +42.7 ps
     - +31.8 ps
     - +80.2 ps
   * - Hold at FF, func and shift
     - +4.8 ps
     - +9.2 ps
     - +7.8 ps
     - +12.3 ps
   * - Static drop
     - 0.31 %
     - 0.31 %
     - 1.69 %
     - 1.68 %
   * - Placed cells
     - 12,820
     - 12,576
     - 26,180
     - 12,447
   * - Cell area
     - 2,334.8 um²
     - 2,321.2 um²
     - 2,698.7 um²
     - 1,641.5 um²
   * - SLVT share
     - 1.3 %
     - 1.3 %
     - 14.2 %
     - 2.9 %
   * - Power at TT, workload
     - 8.04 mW
     - 8.007 mW
     - 50.52 mW
     - 48.708 mW
   * - Coverage, lines and branches
     - 99.54 %, 99.37 %
     - 99.54 %, 99.37 %
     - 99.73 %, 99.66 %
     - 99.73 %, 99.66 %
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 93)

The whole design has 62,751 placed instances (four partitions of 12,576 and
the top's 12,447), against 77,460 in release 1.4.

Metal-only change trials
------------------------

``make eco-trials`` put each level's inverter pair onto a copy of its routed
database. Neither trial added, moved, resized or removed a cell, and the
router left no violation. ``make check-spares`` held both to their lists
(partition: 90 spares in 6 groups, worst coverage 35.77 um, 2 used as
listed; top: 285 in 19 groups, 39.00 um, 2 used as listed). The streams
differ from the routed levels' on M1 to M6 and V1 to V5 at the partition
and on M1 to M4 and V1 to V3 at the top, and on no base layer, and
sign-off's frozen check passed at both levels (6 of 6 items).

Committed pictures
------------------

``make pictures`` on the release build wrote the spare pictures of both
levels. Their pixels equal those of the committed
``runs/pictures/r19_ifu_thread_spares.png`` and
``runs/pictures/r19_ifu_top_spares.png``, and the files differ only in their
date chunks; that comparison was a one-off and is not kept. No hand-off view
is committed, and ``runs/signoff.csv`` was judged by sign-off's record
check.

What was not run
----------------

The layout flow's ``make lvs`` fails as installed and was not run; sign-off's
own LVS passed at both levels. Crosstalk noise is analysed by neither
sign-off nor the flow. Test patterns are not generated.
