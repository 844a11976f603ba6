R31 release 2.4 from a fresh clone
==================================

R31 is the release run of Medaka-IFU 2.4. It was built from a fresh clone of
commit 19df844 with an empty ``build/`` at the pinned thread count of 8, by
one ``make signoff RELEASE=1``, which rebuilt both levels from the sources,
ran the whole sign-off of each with the release bars, every own check with
the crosstalk steps, the bad inputs, the hand-off views, the loop state
proof and the metal-only change trials. It was judged against run R30's
record in ``runs/signoff.csv``.

Results
-------

Both levels passed sign-off with the release bars::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record      18 of 18 (partition) and 19 of 19 (top) figures within the record's bounds
   bench       15 of 15 and 16 of 16 items; coverage 99.54 / 99.37 % and 99.74 / 99.37 %
   mutants     30 of 30 and 20 of 20 (partition), 29 of 30 and 19 of 20 (top, survivors 4 and 93)
   signoff: crosstalk-delay FAILED
   signoff: crosstalk-glitch FAILED
   signoff: rules, scan-sim, xcheck, check-floorplan, check-spares, check-budgets, flat-timing,
            handoff, crosstalk-extract, crosstalk-external, glitch-threshold, check-cases (46 of 46),
            prove-loop-mutant and eco-trials passed

The routed DEFs (MD5 ``d84f53f9`` for the partition, ``bc8403bc`` for the
top) are those of run R30, and every figure of sign-off's reports equals
R30's, as do the lines of the budget check, flat timing and the crosstalk
bounds. Lines from the reports are in ``runs/r31_signoff_excerpt.txt``. The
run took 101 minutes from the empty build while the record run's last
steps and a CI run shared the machine.

Not run or not met
------------------

The crosstalk delay and glitch bounds are not met at either level or flat.
The glitch bound does not judge the capture of data glitches. The cells
added after placement and the pictures were measured on run R30's build,
whose layouts these are. The miss sweeps are not part of the run, and ``test=delivery_turns``,
which catches top mutant 4, came after the release commit (run R30).
