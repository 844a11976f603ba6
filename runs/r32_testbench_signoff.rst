R32 sign-off of the stricter fetch tests on a new machine
=========================================================

R32 ran the whole sign-off on commit 0d924dc, which adds to release 2.4
stricter checks of the fetch port in the testbench and changes no RTL,
constraint or layout setting. It was built from a fresh clone with an empty
``build/`` on a machine that had been replaced, at the pinned thread count of
8, by one ``make signoff RELEASE=1``, and judged against run R30's record in
``runs/signoff.csv``. The run took 62 minutes with the machine to itself.

Testbench
---------

The release's testbench passed a one-line change of the fetch arbiter that
clears a restarted thread's mark at every request moved to the fetch port,
and one that clears it at a grant that waits on a stalled port. Under either
change a restarted thread's first two requests lose their place ahead of the
turn, and its first request loses its leave to pass the port bound. Two
commits add the checks that catch them (specification, section *Testbench*,
paragraphs on ``test=fetch_turns`` and ``test=drop_bound``):

* Commit 0d924dc bounds the requests taken in turn between a restarted
  thread's first request and its next line, and times the first requests
  of two or three threads redirected one or two edges apart behind another
  thread's held lines (20 trials, within seven edges of the redirect).
* Commit 104a691 allows in that window only the request presented one cycle
  after the first, and runs both sets of trials again with ``fetch_ready``
  low for one to three edges (576 fetch turn trials and 40 trials behind
  held lines in all).

The simulator's runs of the bench's run 9 (``test=drop_bound,miss_bound,
fetch_turns,straight_miss``) at commit 104a691 gave these results:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fetch arbiter
     - Result
     - First failure
   * - Release 2.4's RTL
     - BENCH PASS
     - none, 0 of 576 fetch turn trials break a rule
   * - Mark cleared at any move to the port
     - 61 mismatches
     - thread 2's first request not taken within 7 edges behind thread 0's
       held lines
   * - Mark cleared at a grant alone
     - 61 mismatches
     - thread 2's first request not taken within 8 edges, 1 of them stalled

On release 2.4's RTL all twelve runs of the top pass. ``make ci`` at commit
104a691 passed (2 passed, 0 failed) with bench, coverage and mutants at both
levels.

Results
-------

Both levels passed sign-off with the release bars::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record      18 of 18 (partition) and 19 of 19 (top) figures within the record's bounds
   mutants     30 of 30 and 20 of 20 (partition), 30 of 30 and 19 of 20 (top, survivor 93)
   signoff: crosstalk-delay FAILED
   signoff: crosstalk-glitch FAILED
   signoff: rules, scan-sim, xcheck, check-floorplan, check-spares, check-budgets, flat-timing,
            handoff, crosstalk-extract, crosstalk-external, glitch-threshold, check-cases (46 of 46),
            prove-loop-mutant and eco-trials passed

The routed DEFs (MD5 ``d84f53f9`` for the partition, ``bc8403bc`` for the
top) are those of runs R30 and R31, so the new machine rebuilt release 2.4's
layouts exactly. Apart from the run times, every line of the excerpt equals
R31's, including the budget check, flat timing and both crosstalk bounds.
The top's mutants are 30 of 30, since ``test=delivery_turns`` now runs in
sign-off's bench. Lines from the reports are in
``runs/r32_signoff_excerpt.txt``.

Not run or not met
------------------

The crosstalk delay and glitch bounds are not met, as in release 2.4 (see
the README's open items). Commit 104a691 came after this run, so its checks
ran in the simulator's runs above and in ``make ci`` only, not in a whole
sign-off run. The miss sweeps were not run. The checks of a stalled port
stall it only for one to three edges at set places after a redirect, and
the order among the first requests of threads restarted together is bounded
from above only.
