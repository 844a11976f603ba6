R05 top to GDS
==============

The top was placed and routed on the partition's routed abstract and merged
with its GDS. It took eight layout runs.

The first global route overflowed by 30,868 in the hub, and hold repair put
in 2,987 buffers, since the line SRAMs' write data needed up to 80 ps of hold.
Allowing the kit's delay cells for hold repair only, and lowering the layer
adjustment from 0.25 to 0.15, brought the buffers to 1,948 and the overflow
to 2,595, with the hot spot at P3's lower-left corner (138 %). Widening the
P2 to P3 channel from 10.24 to 11.52 um let the design route. The router
then left 4,486 violations: 3,894 M7 minimum-area faults at the power via
stacks and 592 fetch pins touching the notch's obstruction. An M7 pad at
each stack and an obstruction pulled back by 0.1 um cleared both, and the
router finished with none. Once the notch was rounded to 39.7 % of the
width on the placement grid, setup settled at -80.7 ps, and a setup repair
after routing reached -74.5 ps.

The whole sign-off of the top fails:

::

   slack       setup/func/SS: -0.073796 ns, issue_ready to u_thread3/pk_take; 5 of 5102 endpoints miss
   slack       removal/shift/FF: -0.007717 ns, rst_n to u_core_reset.first_stage
   electrical  slew/func/SS: 5 pins over; worst rebuffer3573/A 0.4131 ns (at most 0.32)
   clocks      slew/func/TT: 70.567 ps (at most 60), 3 of 1735 pins over
   ir          drop/VSS: 3.7166 % (at most 2), 26 mV at u_thread0

Structure and crossings also failed on that run, on three unread AHB-Lite
address and transfer bits and on unlisted crossings. Both now pass with the
inputs and crossings listed with their reasons (a run of those two checks
alone).

The setup path is the take from ``issue_ready`` into P3's output buffer:
about 170 ps of take logic and wire against the 90 ps left between the
610 ps budget of ``issue_ready`` and the partition's 780 ps budget for
``pk_take``. Moving the partitions' clock pins changed nothing. The fix is a
budget or placement decision, and it is open. The VSS drop is at u_thread0
alone, so the VSS via stacks down to the partition's M6 pins are the first
suspect. It has not been analysed yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup, func at SS
     - -73.8 ps, TNS -212.6 ps
   * - Hold, func at FF
     - +3.5 ps
   * - Placed cells
     - 31,990 (6,852 synthesized)
   * - Die
     - 261.12 x 226.56 um
   * - Router and DRC violations
     - 0 and 0
   * - Power on the workload
     - 52.7 mW
   * - Static drop, VSS
     - 3.72 % (limit 2 %)
   * - Scan
     - 3 chains on ``clk`` (546, 547, 547 flops) and 1 on ``hclk`` (87)
   * - Flat timing, func SS setup and FF hold, register paths
     - +28.9 ps and +10.7 ps, with parasitics extracted by OpenROAD

The rule report finds no padding or reserved-track exception at the top and
nine clock-trunk exceptions, one M2 hop as in the partition and eight pieces
of 4 to 15 um of M3 and M4 trunk in the issue strip.

The last partition change (the scan port buffers joined to the supply) came
after this top was built, so the top must be built and signed off again on
the final partition views.

Picture: ``pictures/r05_ifu_top_routed.png``.
