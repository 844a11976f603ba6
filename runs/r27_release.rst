R27 release 2.2 from a fresh clone
==================================

R27 is the release run of Medaka-IFU 2.2. It was built from a fresh clone of
commit 1a925fc with an empty ``build/`` at the pinned thread count of 8, by
one ``make signoff RELEASE=1``, which rebuilt both levels from the sources,
ran the whole sign-off of each with the release bars, every own check with
the crosstalk steps, the bad inputs, the hand-off views, the loop state
proof and the metal-only change trials. It was judged against run R26's
record in ``runs/signoff.csv``.

Results
-------

Both levels passed sign-off with the release bars::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record      18 of 18 (partition) and 19 of 19 (top) figures within the record's bounds
   bench       15 of 15 and 16 of 16 items; coverage 99.54 / 99.37 % and 99.74 / 99.68 %
   mutants     30 of 30 and 20 of 20 (partition), 30 of 30 and 19 of 20 (top, survivor 93)
   signoff: crosstalk-delay FAILED
   signoff: crosstalk-glitch FAILED
   signoff: rules, scan-sim, xcheck, check-floorplan, check-spares, check-budgets, flat-timing,
            handoff, crosstalk-extract, crosstalk-external, glitch-threshold, check-cases (46 of 46),
            prove-loop-mutant and eco-trials passed

The routed DEFs (MD5 ``d84f53f9`` for the partition, ``e6232598`` for the
top) are those of run R26, so every layout figure of that run holds. The
crosstalk bounds printed run R26's figures line for line. The cells added
after placement, measured on this build, are 695 (71.0 um²) at the
partition and 1,493 (114.6 um²) at the top, of which 1,287 are hold cells;
``make top-hold`` counts 713 hold cells on 423 port-to-register endpoints,
where 394 of the median size would meet the 12 ps margin.

The metal-only change trials, with the top's change list on release 2.2's
netlist, added, moved or resized no cell, changed mask layers M1 to M5 and
V1 to V4 at each level, and passed sign-off's frozen check. The run took
104 minutes from the empty build while a CI run and other analyses shared
the machine.

Not run or not met
------------------

The crosstalk delay and glitch bounds are not met at either level or flat.
The glitch bound does not judge the capture of data glitches.
