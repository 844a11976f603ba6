R01 first full-size placement
=============================

Both levels were synthesized from the complete RTL with six alignment-queue
lines and placed at 1.111 ns with the manufacturability rules applied from the
floorplan on. The top was placed on a LEF abstract and slow and fast timing
views written from the placed partition, so its figures are estimates.
Scan, clock trees and hold repair were not run, so the hold figures are
before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ifu_thread``
     - ``ifu_top``
   * - Synthesized cells
     - 10,275 (3,511 registers)
     - 6,865 (1,735 registers), partitions as black boxes
   * - Placed cells
     - 11,894 (698 taps)
     - 17,553 (3,513 taps)
   * - Die
     - 72.96 x 72.96 um
     - 248.32 x 226.56 um
   * - Utilization, cells and taps over the core less macros
     - 55.4 % (target 54 %)
     - 5.5 %
   * - SLVT share of cells
     - 0.8 %
     - 1.9 %
   * - Setup WNS and TNS
     - +96.1 ps, 0
     - -20.0 ps, -33.4 ps
   * - Hold WNS, before repair
     - -15.9 ps
     - -16.9 ps

The two failing top endpoints are the take signals into the farthest
partitions:

::

   u_thread3/pk_take (ifu_thread)        867.37  887.34  -19.96 (VIOLATED)
   u_thread0/pk_take (ifu_thread)        871.88  885.28  -13.40 (VIOLATED)

The path starts at ``redirect_valid`` with its 610 ps input budget, passes
five gates of the take logic and then about 120 ps of buffered wire to
``u_thread3``. The partition's view asks for the take 210 ps before the edge,
which the 780 ps budget of the partition's ``pk_take`` input leaves. Both
sides are within the 5 % of the period that the placement target allows
(-56 ps). Timing repair runs after the clock tree, and the budget split
between the top's take logic and the partition's output buffer is the first
thing to look at if the routed top still misses.

The top roughly doubles its cell count from synthesis to placement, mostly
buffers on the 256-bit buses that cross 250 um of the outline. Global
routing was not run, so channel congestion is not known yet.

Pictures: ``pictures/r01_ifu_thread_placed.png`` and
``pictures/r01_ifu_top_placed.png`` (power grid hidden).
