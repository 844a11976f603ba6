R28 the top with release 2.3's fixes
====================================

R28 lays the top out again with two fixes of its RTL (*Design review*,
R28-1 and R28-2) and records sign-off's figures with ``make signoff
RECORD=1`` from a fresh clone of commit 43c4a43 at 8 threads. The
partition's RTL is unchanged, and its routed DEF is release 2.2's byte for
byte (MD5 d84f53f9). An ECO on release 2.2's routed top could not carry
the fixes: the scheduler's second choice and its select into the 256-bit
issue register added about 1,200 cells, where the top has 285 spares.

Each fault first got a test that failed on release 2.2's sources (commit
6a3cb7c):

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Release 2.2
     - Release 2.3
   * - Hit redirects of three threads in a rhythm starve the fourth
     - ``test=issue_rhythm``, 32 trials at spacings of 3 to 6 edges
     - all 32 fail; at a spacing of 3 the left-out thread issues 2 to 4
       packets in 510 edges and waits up to 498
     - passes; the left-out thread issues 500 packets in 510 edges at a
       spacing of 3, longest wait 1 to 2 edges while the redirects run
   * - First requests move the fetch turn
     - ``test=fetch_turns``, 288 trials
     - 100 trials serve another thread twice before a restarted thread's
       second request
     - passes, worst target latency 27 cycles
   * - Redirect miss in programs of straight code
     - ``test=straight_miss``, ten programs
     - 7 above 32 cycles (33 to 35); with the turn kept alone (commit
       e2b8e66) 3 at 33
     - 25 to 27 cycles

The fetch arbiter's fix came in two steps. Keeping the turn on first
requests passed ``test=fetch_turns`` but left programs of straight code at
33 cycles. In a trace of the worst (seed 4) the target was the last word of
its line, its first request waited for the port bound and its second behind
the other threads' next lines, while its first line waited at the
line-return port behind lines that ``line_ready`` had held back.
Sending the second request ahead as well took the worst over 186 programs
of straight code from 33 to 30 cycles (a copy of the testbench with the
straight-code option, before ``test=straight_workload`` existed).

Layout trials
-------------

The top was laid out four times in one clone at 8 threads, the partition
each time unchanged. Sign-off's timing group ran on the last two.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Flow setup at SS
     - Worst path
   * - T1
     - two choices, grant by thread number (commits ca42f3f, e2b8e66)
     - +0.2 ps
     - ``redirect_tid`` to ``pk_take`` of partition 3, five gates
   * - T2
     - grant from the decoded redirect (3c9751c)
     - -5.2 ps
     - the same, six gates
   * - T3
     - takes formed early, the port selects last (7efb716)
     - +8.1 ps; sign-off +11.6 ps, hold +12.2 ps
     - the same, four gates
   * - T4
     - and the second request ahead (7c1db1e)
     - +17.9 ps; sign-off +20.0 ps, hold +12.3 ps
     - ``redirect_tid`` to ``pk_take`` of partition 2

The redirect port arrives 610 ps into the cycle, after the top's mean clock
arrival of about 315 ps, and a partition's ``pk_take`` pin is clocked at
about 130 ps, so that path has about 230 ps, 60 of them in the wire to the
far partitions. Synthesis sees it with ideal clocks and about 420 ps, so it
leaves the path as the RTL's structure gives it. R28's top is T4's layout
(DEF MD5 b1e2589d).

Sweeps
------

``make miss-sweep`` ran on the final RTL (commit 2f349ae for the workload,
9545af9 for straight code):

.. list-table::
   :header-rows: 1

   * - Programs
     - Seeds
     - Worst miss
     - Throughput (packets a cycle)
   * - Workload
     - 1 to 4000
     - 30 cycles (5 programs), 0 above 32
     - 0.9935 to 1.0000
   * - Straight code only
     - 1 to 1000
     - 31 cycles (6 programs), 0 above 32
     - 0.9923 to 1.0000

Results
-------

Sign-off passed every check at both levels. Lines from the reports are in
``runs/r28_signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (runs R26, R27)
     - R28
   * - Setup at SS, partition and top
     - +45.6 ps, +42.7 ps
     - +45.6 ps, +20.0 ps
   * - Hold at FF, partition and top
     - +8.9 ps, +12.2 ps
     - +8.9 ps, +12.3 ps
   * - Flat ``func``, register and port paths
     - +61.4 / +8.9 ps, +46.8 / +12.9 ps
     - +61.4 / +8.9 ps, +28.4 / +14.0 ps
   * - Least partition input budget margin
     - 9.6 ps (``rd_valid``)
     - 8.0 ps (``rd_pc``)
   * - Top cells and cell area
     - 12,371, 1,597.9 um²
     - 13,584, 1,678.7 um²
   * - Top SLVT share
     - 3.1 %
     - 5.1 %
   * - Power at TT on the workload, partition and top
     - 7.874 mW, 47.7 mW
     - 7.900 mW, 47.8 mW
   * - Static IR drop, top
     - 1.65 %
     - 1.66 %
   * - Throughput on the workload
     - 0.9972
     - 0.9963
   * - Top mutants, control draw
     - 19 of 20 (survivor 93)
     - 19 of 20 (survivor 93)
   * - Top coverage, lines and branches
     - 99.7 %, 99.7 %
     - 99.7 %, 99.4 %
   * - Crosstalk delay bound, setup (partition, top)
     - -42.7 ps, -228.0 ps
     - -57.5 ps, -489.7 ps
   * - Crosstalk delay bound, flat setup (registers, ports)
     - -130.3 ps, -177.3 ps
     - -480.0 ps, -199.5 ps
   * - Crosstalk glitch bound, nets over threshold
     - 891, 2,323
     - 924, 2,691

The top's worst setup path runs from ``issue_ready`` to ``pk_take`` of
partition 2, through the scheduler's late select. Under the crosstalk delay
bound the top misses by twice as much as before: its worst paths are long
nets behind small inverters, such as the fetch arbiter's ``hold_valid[1]``
into the request registers of its thread, with 107 fF on one inverter
output. The partition's layout is unchanged, and its figures under the bound
move with the top's wires over it. The flow does not time with switching
neighbours, so no layout of it aims at the bound.

The cells added to the top after placement rose from 1,493 to 1,935
(140.9 um²): 226 setup, slew and fanout buffers against 104, 1,558 hold
cells against 1,287 and 151 clock tree buffers against 100 (``make
added-cells`` on this build). The bad inputs passed 46 of 46, and both
metal-only change trials changed M1 to M5 and V1 to V4 only, the top's with
its change list naming this netlist's net ``_05028_``.

Not run or not met
------------------

The crosstalk delay and glitch bounds are not met. The metal-only change
trials check the mask layers, the spares and sign-off's frozen check, not
the function. The miss sweeps are not part of ``make signoff``. A program
mix with ten lines due ahead of a redirect's target was not reproduced by
the testbench's generator, with or without straight code.
