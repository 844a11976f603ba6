R19 both levels with release 2.0's fixes
========================================

R19 builds both levels with the fixes of runs R17 and R18 at eight threads,
the release's thread count, and judges each build by the whole sign-off and
every own check. It took three builds, and each of the first two failed an
own check that then changed the partition's budgets. The third build is
release 2.0's layout; its whole sign-off run wrote ``runs/signoff.csv``
(``make signoff RECORD=1``) at commit 71a5dc3.

Builds
------

The first build (commit e57726b) failed ``make check-budgets``. The issue
group's earliest arrival was 34.9 ps, from the top's ``issue_ready`` port
through the scheduler's gates alone, below its minimum of 40 ps. Run R18 had
read 78.5 ps on run R16's top, where the router's noise cures still buffered
those nets. A path from a port through gates leaves no room for a margin,
so the group's minimum went back to 0 (commit 6a3b26e). The partition then
puts two hold cells on these inputs, one of them on its worst setup path.

The second build (commit 6a3b26e) passed sign-off at both levels but failed
flat timing, by 7.1 ps of hold on two port paths from the top's ``scan_in``
ports into the first scan flops of partitions 2 and 3:

::

   flat: func fast hold: ports WNS -7.1 ps, TNS -10.1 ps, 2 failing endpoints
   flat: FAIL func fast: negative hold slack on 2 port paths, such as
         u_thread3/u_front.u_align_queue.g_line[2].stored[224]$_DFF_P_/SI

The top's scan ports have a minimum input delay of 0 at the top's reference
and reach the partitions through one buffer, while the flop that captures
was clocked 19.5 ps after that reference with the top's clock path derated.
The partition alone and the top on the partition's views met hold there.
The scan inputs' minimum became -20 ps (commit ca60b21), so that the
partition holds them 20 ps longer. The same build's hand-off step failed
because the hand-off writer left the partition's test of its reference
unresolved; the writer was mended (commit 71a5dc3).

The third build passed flat timing with +12.5 ps of hold on port paths, and
``make check-budgets`` with 19.9 ps of least margin:

::

   budgets:   group                            pins  earliest  budget  margin
   budgets:   rst_n, cfg_*, fr_take, lb_*      1180      57.0    35.0    22.0
   budgets:   pk_take, iss_acc                    8      38.8     0.0    38.8
   budgets:   rd_valid, rd_pc*                  132      69.9    50.0    19.9
   budgets:   scan_in*                           24      17.4   -20.0    37.4
   flat: func fast hold: ports WNS 12.5 ps, TNS 0.0 ps, 0 failing endpoints

Results of the release layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ifu_thread`` R16
     - ``ifu_thread`` R19
     - ``ifu_top`` R16
     - ``ifu_top`` R19
   * - Setup at SS, sign-off
     - +69.7 ps
     - +42.7 ps
     - +38.1 ps
     - +80.2 ps
   * - Hold at FF, both modes, sign-off
     - +4.8 ps
     - +9.2 ps
     - +14.2 ps
     - +12.3 ps
   * - Placed cells
     - 12,820
     - 12,576
     - 24,705
     - 12,447
   * - Cell area
     - 2,334.8 um²
     - 2,321.2 um²
     - 2,603.4 um²
     - 1,641.5 um²
   * - Cells added after placement
     - 1,069 (96.0 um²)
     - 755 (74.5 um²)
     - 12,052 (999.8 um²)
     - 1,606 (117.7 um²)
   * - SLVT share
     - 1.3 %
     - 1.3 %
     - 13.1 %
     - 2.9 %
   * - Power at TT on the workload
     - 8.044 mW
     - 8.007 mW
     - 50.461 mW
     - 48.708 mW
   * - Spare cells
     - 75 in 5 groups
     - 90 in 6 groups
     - 285 in 19 groups
     - 285 in 19 groups

The top's power includes its four partitions and the SRAMs' assumed power.

Power by component
------------------

Sign-off's power at TT on the workload in mW, split by ``make repair-power``
(``scripts/power_split.py``), with the cells added after placement apart as
repair cells. Each row holds its own leakage, and the SRAM rows hold the
assumed power that the limits add. Release 1.4's split is from run R16's
record of the same build.

.. list-table::
   :header-rows: 1

   * - Component
     - ``ifu_thread`` 1.4
     - ``ifu_thread`` R19
     - ``ifu_top`` 1.4
     - ``ifu_top`` R19
   * - Clock network
     - 0.613
     - 0.605
     - 1.209
     - 1.069
   * - Registers
     - 1.450
     - 1.435
     - 2.406
     - 2.457
   * - Combinational logic
     - 0.480
     - 0.502
     - 2.065
     - 2.787
   * - Repair cells
     - 0.053 (905)
     - 0.018 (594)
     - 2.598 (13,500)
     - 0.302 (1,488)
   * - SRAMs with assumed power
     - 5.447
     - 5.447
     - 10.066
     - 10.065
   * - Partitions
     -
     -
     - 32.176
     - 32.028
   * - Total
     - 8.044
     - 8.007
     - 50.520
     - 48.708

The top's own logic draws 1.7 mW less than in release 1.4. The repair cells
fall by 2.3 mW and the combinational row rises by 0.7 mW; the buffers that
placement repair puts in before the placed database (323 in R19) count in
that row, and the rise was not split further. The partition saves 0.037 mW,
mostly its port hold cells.

Added cells against what the causes require
-------------------------------------------

Run R16 derived, for each class of the top's added cells, the count that
the floorplan and the constraints require. The release layout against it:

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 14 38

   * - Class
     - R16
     - R19
     - Required (R16's derivation)
     - What holds the rest
   * - Setup, slew and fanout buffers
     - 8,686
     - 99
     - 440 (BUFx2 reach)
     - Below the count. On R19's routes the nets need 161 repeaters at
       BUFx2's reach, and placement repair had put in 323 before the tree.
   * - Hold cells on shift paths
     - 735
     - 58
     - 41 at +3 ps
     - The 4 ps margin: at it the links need 15 cells of the median size.
   * - Hold cells at SRAM inputs
     - 113 (with the leaf gates, most counted as other paths)
     - 401
     - 681 at +3 ps with the leaf gates
     - The SRAM's own 50 ps of hold, now that its gate hangs two levels up.
   * - Hold cells, other paths
     - 1,895
     - 806
     - 82 at +3 ps from ports, 11 between registers
     - 748 of them lie on paths from input ports into the line buffer. At
       the 12 ps margin those need 304 cells of the median size (210
       ``HB4``); the rest come from the routed repair, which aims at 10 ps
       on paths that global route read up to 8.6 ps too early, and from
       repair's choice of the smallest delay cell.
   * - Hold cells after input ports
     - 327
     - 122
     -
     - Input ports into top registers, as above.
   * - Clock tree buffers
     - 192
     - 118
     - 91 in release 1.1, before the spare flops
     - No leaf serves spare flops alone now; the growth against release 1.1
       serves the top's own flops and the eight cache-disable registers.
   * - Partition: hold cells after input ports
     - 409
     - 3
     - 0 at the budgets
     - The issue inputs' minimum of 0 and the scan inputs' of -20 ps.

The hold cells on port paths into the line buffer stay the largest class.
A margin of their own at global route, which would move them before
routing, was not tried.

What was not run
----------------

The second build's sign-off and own checks ran in full only up to the
failing steps. The first build was judged by its sign-off partition run and
``make check-budgets`` alone.
