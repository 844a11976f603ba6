R25 release 2.1 from a fresh clone
==================================

R25 is the release run of Medaka-IFU 2.1, which keeps release 2.0's layouts
and adds the project's own crosstalk analysis to ``make signoff``. It was
built from a fresh clone of commit d143d76 with an empty ``build/`` at the
pinned thread count of 8, by one ``make signoff RELEASE=1``, which rebuilt
both levels from the sources, ran the whole sign-off of each with the
release bars, every own check with the crosstalk steps, the bad inputs, the
hand-off views, the loop state proof and the metal-only change trials. The
record that it was judged against, ``runs/signoff.csv``, is run R19's, as
in release 2.0, since no fix of runs R23 and R24 was taken.

Results
-------

The run took 52 minutes from the empty build. Both levels passed sign-off
with the release bars, and every step passed but the two crosstalk bounds,
which failed as in run R22::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record      18 of 18 (partition) and 19 of 19 (top) figures within the record's bounds
   lock        3 of 3 items passed at each level; signoff/pending empty
   check-cases 45 of 45 cases passed, 0 failed
   signoff: crosstalk-delay FAILED
   signoff: crosstalk-glitch FAILED
   signoff: rules, scan-sim, xcheck, check-floorplan, check-spares, check-budgets, flat-timing,
            handoff, crosstalk-extract, crosstalk-external, glitch-threshold, check-cases,
            prove-loop-mutant and eco-trials passed

The routed DEFs (MD5 ``be29c939`` for the partition, ``1536d657`` for the
top) are byte for byte those of runs R19 and R20, so release 2.0's frozen
base layers are kept and every figure of those runs holds for release 2.1.
The delay and glitch steps printed the figures of run R22 line for line:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ifu_thread``
     - ``ifu_top``
     - Flat
   * - Delay bound, setup at SS (``func``)
     - -118.9 ps
     - -335.5 ps
     - -329.3 ps registers, -250.9 ps ports
   * - Delay bound, hold at FF (worst mode)
     - -39.5 ps
     - -127.0 ps
     - -71.7 ps registers, -130.2 ps ports
   * - Setup skew, bound against grounded
     - 195.6 against 158.9 ps
     - 340.1 against 216.7 ps
     - 
   * - Glitch bound, nets over threshold
     - 889 of 13,220
     - 2,419 of 14,146
     - 
   * - Worst never-glitch net
     - ``_05366_``, 481.9 mV of 256 mV
     - ``net3887``, 473.8 mV of 256 mV
     - 

The crosstalk steps took 14 s (extraction), 11 s (outside coupling),
4.3 minutes (delay bound), 4.5 minutes (thresholds, three simulator jobs)
and 43 s (glitch bound), and the bad cases 6.8 minutes with the nine new
ones.

Not run or not met
------------------

The crosstalk delay and glitch bounds are not met at either level or flat
(run R22 gives the causes, and runs R23 and R24 the fixes that were tried).
The release's other figures, the views and the integration notes' timing
models are release 2.0's.
