R26 both levels with release 2.2's fixes
========================================

R26 lays both levels out again from commit b078e4a, which mends three
faults of the RTL and the clock layer rule (*Design review*, R26-1 to
R26-4), and records sign-off's figures with ``make signoff RECORD=1`` from a
fresh clone at 8 threads. The partition's RTL is unchanged, and its layout
changes only where the trunk hook now holds the clock nets that also drive
clock gates.

Each fault first got a test that failed on release 2.1's sources:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test or check
     - Release 2.1
     - Release 2.2
   * - Issue turn under two threads' hit redirects
     - ``test=redirect_turns``, 12 ordered pairs
     - 16 mismatches in the 8 pairs of the rhythm, threads 2 and 3 issued
       1 and 2 packets in a trial
     - passes, longest wait beside the hit targets 3 cycles
   * - AHB-Lite access cut by the core reset
     - ``test=reset_in_wait``, 42 accesses
     - 30 waiting accesses answered with OKAY
     - every waiting access answered with ERROR
   * - Redirect miss under the workload
     - ``test=miss_bound``, eight workload programs
     - 33 to 36 cycles in all eight
     - 24 to 27 cycles
   * - Clock trunk nets with clock gates
     - ``make rules`` on the routed levels
     - 0 exceptions as the report read; 8 wires off M5/M6 (partition) and
       10 off M6/M7 (top) under the corrected report
     - 0 exceptions, 45 and 27 nets checked

A sweep of ``test=workload`` over seeds 1 to 200 on the fixed fetch arbiter,
outside the bench's runs, gave a worst redirect miss of 23 to 29 cycles a
program (24 to 36 before, 8 programs over 32) and 0.9901 to 0.9985 packets a
cycle.

Results
-------

Sign-off passed every check at both levels except the bench steps (bench,
coverage, mutants, gatesim), because ``test=drop_bound`` still waited for a
thread at 32 lines due, which the fetch port's bound no longer allows. The
test now checks the port bound (commit fadac4e). Lines from the reports are
in ``runs/r26_signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run R20)
     - R26
   * - Setup at SS, partition and top
     - +42.7 ps, +80.2 ps
     - +45.6 ps, +42.7 ps
   * - Hold at FF, partition and top
     - +9.2 ps, +12.3 ps
     - +8.9 ps, +12.2 ps
   * - Flat ``func``, register and port paths
     - +55.7 / +9.2 ps, +89.4 / +12.5 ps
     - +61.4 / +8.9 ps, +46.8 / +12.9 ps
   * - Least partition input budget margin
     - 19.9 ps
     - 9.6 ps (``rd_valid``, ``rd_pc``)
   * - Cell area, partition and top
     - 2,321.2 um², 1,641.5 um²
     - 2,318.0 um², 1,597.9 um²
   * - Power at TT on the workload
     - 8.007 mW, 48.7 mW
     - 7.874 mW, 47.7 mW
   * - Static IR drop
     - 0.31 %, 1.68 %
     - 0.31 %, 1.65 %
   * - Crosstalk delay bound, setup (partition, top)
     - -118.9 ps, -335.5 ps
     - -42.7 ps, -228.0 ps
   * - Crosstalk glitch bound, nets over threshold
     - 889, 2,419
     - 891, 2,323

The top's setup fell from +80.2 to +42.7 ps. Its worst path now runs from
``issue_ready`` into the issue scheduler, which the fetch arbiter's change
does not touch. The partition's worst path is still the issue inputs'
(``iss_acc`` to a loop state clock gate). The bad inputs passed 46 of 46 with
the new ``rules-clock-gate-trunk``. The case ``delay-truncated`` had failed
its expected message on the first build of these sources, because the cut
now falls where the parasitics reader gives its other truncation message,
and it expects either since commit 1d73ab0.

Not run or not met
------------------

The crosstalk delay and glitch bounds are not met. The metal-only change
trial of the top ran with its change list still naming release 2.1's net,
which is another net in this netlist, and passed, since the trial does not
check the function; the list names the new net since commit 7615a02. The
cells added after placement and the pictures were not measured on this
build.
