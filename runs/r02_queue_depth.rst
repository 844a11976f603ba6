R02 alignment queue depth
=========================

The specification sets ``ALIGN_QUEUE_LINES`` at the first synthesis to come
nearest the partition's estimate of 24,000 cells, within 4 to 7 lines.

.. list-table::
   :header-rows: 1

   * - Lines
     - Synthesized partition cells
     - Source
   * - 6
     - 10,275
     - R01
   * - 7
     - 10,769
     - this run

Each line adds about 500 cells, so even seven lines leave the partition at
less than half of the estimate. Seven lines was chosen. No logic was added to
reach the estimate. The testbench passes with seven lines (0.993 packets a
cycle on the workload, a worst redirect-hit latency of four cycles). The
top's own logic came to 6,860 cells against its estimate of 10,000.

The aligner's pointer loop grows with the queue. Synthesis of the front half
alone put it at +128 ps of slack with six lines and +53 ps with seven, before
placement. The placement of the seven-line partition is recorded with the
next layout run.
