R24 repairs timed with switching neighbours
===========================================

Run R22 found the crosstalk delay bound failing at both levels on hundreds
of endpoints, more than named nets could account for. Coupling is a third
of the partition's wire load and two fifths of the top's, and the repairs
of the layout flow never see it. The place
and route tool can time its own repairs with coupled wire counted at a
factor of 2 and window overlap, and then also sharpens slow edges and cuts
long, strongly coupled nets (``ROUTER_COUPLING = 2``, see ``tools/``). This
run tried that as the fix at the cause, first on the partition alone, then
on both levels. Each level was built from commit fd7b1e5 with release
2.0's settings and only that variable added, at 8 threads, and judged by
sign-off's slack and electrical groups (``signoff run --only
slack,electrical``) and the crosstalk bounds of commits 4431f79 (delay)
and d143d76 (glitch).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run R22)
     - Partition with coupling
     - Both levels with coupling
   * - Partition cells, cell area
     - 12,576, 2,321.2 um2
     - 14,551, 2,467.0 um2
     - the same partition
   * - Partition SLVT share
     - 1.3 %
     - 1.8 %
     - 1.8 %
   * - Partition sign-off setup, hold
     - +42.7, +9.2 ps
     - +43.1, +12.4 ps
     - +43.1, +12.4 ps
   * - Partition bound, ``func`` setup, hold
     - -118.9, -39.2 ps
     - -24.4, -14.3 ps
     - -31.2, -18.2 ps
   * - Partition failing endpoints, setup, hold
     - 121, 1,559
     - 92, 99
     - 100, 503
   * - Top cells, cell area
     - 12,447, 1,641.5 um2
     - release 2.0's
     - 17,151, 1,871.5 um2
   * - Top SLVT share
     - 2.9 %
     - 2.9 %
     - 5.8 %
   * - Top sign-off setup, hold
     - +80.2, +12.3 ps
     - +80.2, +12.3 ps
     - -1.8 ps (fail), +12.5 ps
   * - Top bound, ``func`` setup, hold
     - -335.5, -127.0 ps
     - not run
     - -372.9, -94.6 ps
   * - Flat bound, ``func`` setup (registers, ports)
     - -329.3, -250.9 ps
     - not run
     - -153.4, -325.5 ps
   * - Flat bound, ``func`` hold (registers, ports)
     - -71.4, -130.0 ps
     - not run
     - -67.4, -93.3 ps
   * - Glitch bound, nets over threshold (partition, top)
     - 889, 2,419
     - not run
     - 990, 2,512

The partition with coupling-aware repairs takes 16 % more cells and 6 %
more cell area, and its bound improves from -118.9 to -24.4 ps for setup
and from -39.2 to -14.3 ps for hold, with 92 and 99 failing endpoints left.
It still misses. At the top the same setting adds 38 % more cells, doubles
the SLVT share beyond release 2.0's 2.9 %, and misses sign-off's own setup
by 1.8 ps, while its bound gets no better for setup (-372.9 ps) and gains
32 ps for hold. The tool's own view of the coupled top (its export) was
-158.1 ps. The glitch bound is no better at either level, because the
charge-sharing cap and the chip's routes, which no repair changes, set it.
Power was not measured.

A third partition, built with a factor of 3 to cover the faster edges and
the chip's routes that the bound counts above 2 (commit fd7b1e5, 4 threads),
took 19,454 cells (2,795.6 um2 of cells, 68.5 % utilization against the
54 % target, 4.8 % SLVT) and passed sign-off's slack at +42.0 ps setup and
+13.6 ps hold, but its bound was worse than at a factor of 2: -59.2 ps setup
and -22.4 ps hold. The added cells bring their own wires and neighbours.

Neither level was taken into a release: the partition alone does not meet
the bound, and the top fails sign-off with it. The hold cells that the
bound would ask for were not tried.
