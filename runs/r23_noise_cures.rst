R23 the top with the router's noise cures on
============================================

Release 2.0 turned the router's noise cures off at the top, since no limit
and no sign-off check asked for them (run R17). This run puts a figure on
that decision. The top was built as in release 2.0 with the cures on
(``ROUTER_NOISE_CURES = 1`` in the top's settings, commit fd04455 otherwise,
8 threads), on release 2.0's partition, and judged by sign-off's slack and
electrical groups and by the crosstalk delay bound of commit 337316d.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, cures off (run R22)
     - Cures on
   * - Top cells, cell area
     - 12,447, 1,641.5 um2
     - 24,899, 2,669.1 um2
   * - Top SLVT share
     - 2.9 %
     - 14.9 %
   * - Sign-off setup, hold
     - +80.2, +12.3 ps
     - +16.9, +9.4 ps
   * - Sign-off electrical
     - pass
     - fail: 50 pins over the slew limit and 20 over the capacitance limit
       at SS, such as ``u_thread2/fr_pc[2]`` (0.607 ns, 30.6 fF)
   * - Top's total capacitance, own extraction
     - 92.5 pF
     - 123.7 pF
   * - Top bound, ``func`` setup, hold
     - -841.6, -168.5 ps
     - -1,637.5, -223.9 ps
   * - Top bound, failing setup and hold endpoints
     - 1,240, 2,255
     - 1,634, 1,463
   * - Top setup skew, bound against grounded
     - 374.4 against 216.7 ps
     - 620.6 against 277.4 ps
   * - Partition bound, ``func`` setup, hold
     - -290.3, -50.1 ps
     - -253.5, -44.7 ps
   * - Flat bound, ``func`` setup (registers, ports)
     - -841.5, -495.5 ps
     - -688.6, -440.0 ps
   * - Flat bound, ``func`` hold (registers, ports)
     - -110.7, -168.5 ps
     - -188.5, -223.3 ps

The cures double the top's cells and add a third to its wire, and the
bound gets worse at the top, where the added buffers' own wires couple to
their neighbours and the clock tree's skew under the bound grows by a
further 246 ps. The partition's figure moves only through the top's wires
above it, which the bound counts as outside aggressors. The top
with the cures also fails sign-off's electrical check, which release 2.0
passes. So the analysis does not show the cures to be needed, and the top
keeps them off as a blanket setting.
