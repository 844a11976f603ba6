R04 partition sign-off
======================

With the SRAM clocks on the register tree and the scan port buffers joined to
the supply, ``signoff run`` on ``ifu_thread`` gave SIGNOFF PASS, with every
check passed or not applicable. The recorded figures are in
``runs/signoff.csv`` (recorded by a run of the layout just before the scan port
buffers were joined to the supply; the final run lay within the record's 2 %).

::

   SIGNOFF PASS ifu_thread: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup, func at SS
     - +56.5 ps
   * - Hold, func at FF
     - +6.9 ps
   * - Placed cells
     - 17,692 (10,767 synthesized)
   * - Die, utilization (sign-off's, with macros)
     - 78.08 x 78.08 um, 76.9 %
   * - Utilization by the plan's definition, placed and routed
     - 54.7 % and 67.6 %
   * - Clock skew, latency, slew at TT
     - 16 ps, 153 ps, 30.5 ps
   * - Router and DRC violations
     - 0 and 0 (26,534 markers of classes that stock blocks also show)
   * - Power on the workload, static drop
     - 8.25 mW, 0.31 % (limit 1 %)
   * - SLVT share
     - 0.7 %

SRAM paths rest on the typical-only fakeram views, derated by 10 %, so their
figures are estimates. The drop uses the specification's SRAM power on top of
the Liberty power, and the partition's supply is fed at its M6 pins.

The manufacturability rule report on this database finds no padding or
reserved-track exception, and one clock-trunk exception: a 1.1 um M2 hop from
a clock gate to the buffer beside it. It stands in the pending file.
