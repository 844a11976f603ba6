R18 partition input budgets and spares
======================================

Every partition input had a minimum input delay of 0, the partition's own
budget, so its hold repair put 409 hold cells after its input ports (408 on
``lb_data``, one on ``scan_in``), although run R16's top held every input at
least 40 ps after that. R18 derives minimum input budgets from the top's
earliest arrivals, holds them at the top with an own check, drops the port
hold cells that they cover, and uses the room that the partition's bound
leaves for one more spare group. The trials ran at four threads against R16's
routed top; the settings are those of commit 69357f6.

Budgets
-------

The arrivals were read on R16's routed top at the fast corner in both modes,
in the partition's frame: the top's arrival at the pin, less the top's early
clock at that copy's ``clk`` pin, less the partition's early latency from
``clk`` to its reference register (80.4 ps), less the modelled input
driver's delay (0.3 to 7.5 ps). The margin is 35 ps, and each budget is
rounded down to 5 ps. The least such arrival fell by 25 ps from release 1.0's
top (run R08) to R16, and 35 ps leaves 10 ps beyond a change of that size.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins (four copies)
     - Earliest, func and shift (ps)
     - Minimum input delay (ps)
   * - ``rst_n``, ``cfg_*``, ``fr_take``, ``lb_*``
     - 1,180
     - 70.1
     - 35
   * - ``scan_in``
     - 24
     - 40.2
     - 5
   * - ``rd_valid``, ``rd_pc``
     - 132
     - 88.1
     - 50
   * - ``pk_take``, ``iss_acc``
     - 8
     - 78.5
     - 40
   * - ``scan_en``
     - 4
     - held
     - 0

The minimums stand in both modes' constraints and in the partition's
sign-off configuration. In ``func`` they apply once the clock tree is built.
Applied from the start, the placement's setup repair took them as room for
hold and rebuffered, which raised the placed utilization to 55.36 % and
failed the floorplan check. A 40 ps margin gave ``scan_in`` a minimum of 0,
and sign-off then missed hold by 0.17 ps at ``scan_in[0]``.

``make check-budgets`` compares the routed top's earliest arrival at every
partition input with its group's minimum (*Medaka-IFU own checks*, section
Partition input budgets). On R16's top it passed with at least 39.2 ps to
spare. Its bad case ``budgets-raised`` (the issue group at 200 ps) fails with
``below its budget of 200.0 ps``.

Hold cells and spares
---------------------

The placed utilization bound (54 % within 1.25 points) is measured before
the clock tree, and the hold cells come after it, so the recovered cells free
no room in that figure. Five groups left 2.26 um² under the bound, which fits
one more group of 1.91 um²; 1 % would need nine groups. The sixth group,
``queue_n`` at (33, 72) um in the middle of the alignment queue, was the
cheapest of three places tried: 763 cells added after placement, against 844
at (12, 12) by the loop state and 1,179 at (32, 30) beside the packet SRAM's
pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (release 1.2's partition)
     - Budgets, five groups
     - Budgets, six groups
   * - Hold cells after input ports
     - 409
     - 0
     - 0
   * - Hold cells at SRAM inputs
     - 300
     - 319
     - 281
   * - Hold cells on shift paths
     - 168
     - 168
     - 241
   * - Hold cells, other paths
     - 11
     - 8
     - 80
   * - Cells added after placement
     - 1,069
     - 659
     - 763
   * - Placed and routed utilization
     - 55.20 %, 57.3 %
     - 55.20 %, 56.9 %
     - 55.25 %, 57.0 %
   * - Spare cells
     - 75 in 5 groups (0.59 %)
     - 75 in 5 groups
     - 90 in 6 groups (0.72 %)
   * - Setup at SS, sign-off
     - +69.7 ps
     - +72.2 ps
     - +72.6 ps
   * - Hold at FF, both modes, sign-off
     - +4.8 ps
     - +8.4 ps
     - +5.8 ps

The new group's flops reshape the clock tree and the scan order, which adds
shift-path hold cells. The worst coverage distance stays 35.77 um, and the
placed utilization of 55.25 % leaves 0.32 um² under the bound. Sign-off's
slack and electrical checks passed on the six-group partition, and its power
check gave 8.007 mW at TT on the workload against release 1.4's 8.044 mW.
HOLD_SLACK_MARGIN (12 ps) and the shift links' 6 ps are unchanged.

What was not run in R18: the top on the new partition views, its sign-off
and flat timing (run R19 does these), the whole of ``make check-cases`` (12
of its cases were run and passed), and sign-off's checks other than slack,
electrical and power.
