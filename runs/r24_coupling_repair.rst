R24 repairs timed with switching neighbours
===========================================

Run R22 found the crosstalk delay bound failing at both levels by far more
than any named net could account for, because coupling is about half of
most nets' load and the repairs of the layout flow never see it. The place
and route tool can time its own repairs with coupled wire counted at a
factor of 2 and window overlap, and then also sharpens slow edges and cuts
long, strongly coupled nets (``ROUTER_COUPLING = 2``, see ``tools/``). This
run tried that as the fix at the cause, first on the partition alone, then
on both levels. Each level was built from commit fd7b1e5 with release
2.0's settings and only that variable added, at 8 threads, and judged by
sign-off's slack and electrical groups (``signoff run --only
slack,electrical``) and the delay bound of commit 337316d.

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
     - -290.3, -50.1 ps
     - -166.4, -25.9 ps
     - -163.6, -29.4 ps
   * - Partition failing endpoints, setup, hold
     - 929, 2,387
     - 216, 1,580
     - 230, 1,746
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
     - -841.6, -168.5 ps
     - not run
     - -762.9, -138.1 ps
   * - Flat bound, ``func`` setup, hold (ports)
     - -495.5, -168.5 ps
     - not run
     - -530.4, -138.3 ps

The partition with coupling-aware repairs takes 16 % more cells and 6 %
more cell area, and halves the bound's failing setup endpoints, yet still
misses by 166 ps. At the top the same setting adds 38 % more cells, doubles
the SLVT share beyond release 2.0's 2.9 %, and misses sign-off's own setup
by 1.8 ps, while the bound still misses by 763 ps. The tool's own view of
the coupled top (its export) was -158.1 ps. Power was not measured.

Neither level was taken into a release. The bound's largest terms are the
coupling factor of 2 on every neighbour whose window meets the victim's,
and the outside wires counted as steps, and no repair that keeps the
layouts within the limits removes them. The partition's layout of this run
is no better at the top's hold, where the bound misses by 138 ps, and the
hold cells that the bound would ask for were not tried.
