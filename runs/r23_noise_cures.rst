R23 the top with the router's noise cures on
============================================

Release 2.0 turned the router's noise cures off at the top, since no limit
and no sign-off check asked for them (run R17). This run puts a figure on
that decision. The top was built as in release 2.0 with the cures on
(``ROUTER_NOISE_CURES = 1`` in the top's settings, commit fd04455 otherwise,
8 threads), on release 2.0's partition, and judged by sign-off's slack and
electrical groups and by the crosstalk bounds of commits 4431f79 (delay)
and d143d76 (glitch).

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
     - -335.5, -127.0 ps
     - -1,126.8, -171.6 ps
   * - Top bound, failing setup and hold endpoints
     - 441, 1,483
     - 718, 1,206
   * - Top setup skew, bound against grounded
     - 340.1 against 216.7 ps
     - 493.7 against 277.4 ps
   * - Partition bound, ``func`` setup, hold
     - -118.9, -39.2 ps
     - -74.6, -33.7 ps
   * - Flat bound, ``func`` setup (registers, ports)
     - -329.3, -250.9 ps
     - -300.8, -265.1 ps
   * - Flat bound, ``func`` hold (registers, ports)
     - -71.4, -130.0 ps
     - -120.5, -182.0 ps
   * - Top glitch bound, nets over threshold
     - 2,419 of 14,146
     - 4,666 of 26,594
   * - Partition glitch bound, nets over threshold
     - 889
     - 772

The cures double the top's cells and add a third to its wire, and the
top's bounds get worse: setup by 791 ps, hold by 45 ps, the skew under the
bound by a further 153 ps, and twice as many nets over their glitch
threshold. The added buffers' own wires couple to their neighbours. The
partition's figures move only through the top's wires above it, which the
bounds count as outside aggressors, and flat setup gains 28 ps on register
paths while flat hold loses 49 ps. The top with the cures also fails
sign-off's electrical check, which release 2.0 passes. So the analysis does
not show the cures to be needed, and the top keeps them off as a blanket
setting.
