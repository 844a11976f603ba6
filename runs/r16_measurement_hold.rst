R16 hold cells and power, measured
=================================

Run R16 is the first layout of release 2.0: release 1.2's flow, with the
per-thread cache disable in the RTL. Its partition is release 1.2's, byte for
byte, and its top was laid out again. The top of R16 added 735 hold cells on
shift paths and 1,895 on other register paths, against 562 and 1,358 in
release 1.4's top (which is release 1.2's, run R11). The partition keeps its
409 hold cells after input ports. This record measures what the floorplan
and the constraints require of each count, before anything is changed.
Nothing in the flow, the constraints or the RTL was changed.

Method
------

``make top-hold`` (``scripts/top_hold.tcl``) loads a routed top at FF with its
routed parasitics and the flow's functional constraints (``scan_en`` free,
as the flow repairs it). It sorts the hold cells as ``make added-cells``
does, times every hold endpoint, and keeps the endpoints whose worst path
passes a shift or other-path hold cell. It then removes those cells in the
same session, without saving, and times the endpoints again on placement
estimates. An unbuffered slack is the routed slack shifted by the change
that removal made on the estimate.

Skew is the capture clock less the launch clock less the common-path credit,
derates included. Tree skew is the same difference at the mean of the early
and late arrivals, so skew less tree skew is what the 0.95/1.05 derates add
below the common point. The slack already holds sign-off's 8 ps hold
uncertainty. A pair needs ``max(0, target - unbuffered slack)`` of delay at
a target of 0 ps (sign-off), +3 ps (the project's bar) or 15 ps (the top's
``HOLD_SLACK_MARGIN``, which repair aims at). Endpoints that share a chain
source share its cells, so a source is given the need of its worst endpoint.
The delay is counted in HB4xp67 cells (30.6 ps at FF on these paths), the
fewest cells that can carry it. A cell is counted with the pair of the
endpoint it delays that has the least unbuffered slack.

``make port-arrivals`` runs the top session of ``scripts/hold_paths.tcl`` in
each mode, and ``scripts/port_arrivals.py`` groups the top's earliest arrival
at each partition input by port. An equivalent input delay is that arrival
less the arrival at the partition's ``clk`` pin and less the partition's own
clock latency, 90.8 ps at FF (midway between the view's early and late clock
tree paths at a 20 ps clock slew).

``make repair-power`` splits sign-off's TT power on the workload with
``scripts/power_split.py``. Its new option ``--repair-list`` takes the cells
added after placement, written by ``scripts/repair_list.py`` from the placed
DEF and sign-off's final netlist, and reports them as repair buffers. Fill,
clock tree buffers and clock gates are left out of the list. Without the
option the output is as before, and a list that names an instance missing
from the table fails (case ``power-repair-unknown``).

The commands, with another build's folders given through ``MEASURE_TOP_RESULTS``,
``MEASURE_TOP_PLACED``, ``MEASURE_PARTITION_DIR``, ``MEASURE_THREAD_SIGNOFF``,
``MEASURE_TOP_SIGNOFF`` and ``MEASURE_THREAD_PLACED``::

  make top-hold port-arrivals repair-power THREADS=1 MEASURE_NAME=r16_top ...

Top hold cells
--------------

.. list-table:: Hold cells added after placement, by the added-cell count
   :header-rows: 1

   * - Kind
     - Release 1.4
     - R16
   * - On shift paths
     - 562
     - 735
   * - Other register paths
     - 1,358
     - 1,895
   * - After input ports
     - 175
     - 327
   * - At SRAM inputs
     - 75
     - 113

.. list-table:: R16, shift and other-path hold cells by launch and capture (medians in ps, need in HB4 cells)
   :header-rows: 1

   * - Class and pair
     - Endpoints
     - Cells added
     - Need at 0 ps
     - Need at +3 ps
     - Need at 15 ps
     - Skew
     - Tree skew
     - Capture hold
     - Unbuffered slack
   * - Shift, top flop to top flop
     - 610
     - 732
     - 39
     - 41
     - 567
     - 3.8
     - 0.0
     - 6.1
     - 12.5
   * - Shift, other pairs
     - 2
     - 3
     - 4
     - 4
     - 5
     -
     -
     -
     -
   * - Other, top flop to SRAM
     - 290
     - 880
     - 668
     - 681
     - 795
     - 52.3
     - 45.2
     - 50.0
     - -43.3
   * - Other, port to top flop
     - 253
     - 432
     - 78
     - 82
     - 180
     - 27.8
     - 13.4
     - 5.9
     - 9.8
   * - Other, top flop to top flop
     - 279
     - 461
     - 2
     - 11
     - 56
     - 29.1
     - 14.6
     - 6.0
     - 21.5
   * - Other, top flop to partition pin
     - 1
     - 6
     - 0
     - 0
     - 0
     - -82.8
     - -93.4
     - 36.9
     - 180.8
   * - Other, partition output to top flop
     - 1
     - 3
     - 0
     - 0
     - 0
     - 146.4
     - 135.3
     - 6.4
     - 42.8
   * - Other, port to partition pin
     - 4
     - 0
     - 0
     - 0
     - 0
     - -97.7
     - -103.6
     - 47.7
     - 201.2

Of the 1,895 other-path cells, 113 lie on no endpoint's worst routed path and
are not in the table. The same measurement of release 1.4's top:

.. list-table:: Release 1.4 and R16, in HB4 cells
   :header-rows: 1

   * - Class and pair
     - Added, 1.4
     - Need 0 / +3 / 15 ps, 1.4
     - Added, R16
     - Need 0 / +3 / 15 ps, R16
   * - Shift, top flop to top flop
     - 556
     - 12 / 20 / 463
     - 732
     - 39 / 41 / 567
   * - Other, top flop to SRAM
     - 899
     - 609 / 616 / 756
     - 880
     - 668 / 681 / 795
   * - Other, port to top flop
     - 402
     - 57 / 88 / 234
     - 432
     - 78 / 82 / 180
   * - Other, top flop to top flop
     - 47
     - 1 / 1 / 3
     - 461
     - 2 / 11 / 56
   * - Other, ``scan_en`` to top flop
     - 4
     - 0 / 0 / 0
     -
     -

The shift links hold their cells for the flow's margin. Their skew is the
derate alone (3.8 ps median, tree skew 0.0), SI needs 6.1 ps, and an
unbuffered link offers a median slack of 12.5 ps over sign-off's 8 ps
uncertainty. Sign-off at +3 ps needs about 41 cells. Repair at 15 ps needs
567 and added 732, because it mixes in smaller cells (median 13.4 ps a cell).
With a median tree skew of 0.0 ps, a new chain order would change little.

The other-path cells are mostly SRAM paths. They count as other register
paths because their chains end at logic in front of the SRAM, not at its
pin. The SRAM clock gates hang on the leaf of their nearest register with no
level climbed (the top sets no ``SRAM_GATE_LEVELS``), so each SRAM is clocked
45 ps (tree skew) after the registers that feed it, and it needs 50 ps of
hold. These 668 cells are needed at sign-off with the present tree. The
port paths need about 80 cells, because the inputs' minimum delay of 0
counts from the mean clock arrival while their flops are clocked 13.4 ps
later and derated by 14.3 ps more. The margin and the cell mix hold the rest.

The top flop to top flop paths grew from 47 cells to 461 in R16, mostly in
``u_line_buffer`` (``spare_data``, ``head_data``) and ``u_fetch_arbiter``
(``hold_pc`` to ``fetch_pc``). On the routed view they need 11 cells at
+3 ps and 56 at 15 ps. What made repair add the rest was not traced.

The partitions take almost nothing. The tree balances their ``clk`` pins at
79.5 to 89.9 ps (FF, early) against the top flops' median of 180.6 ps, and
the view's 90.8 ps of own latency puts the partitions' registers beside the
top flops. Paths into a partition see a skew of -83 to -98 ps against a pin
hold of 37 to 48 ps. The timer does not add the view's clock tree path to
the capture clock, which the view's hold figures already contain.

Partition input ports
---------------------

The top's earliest arrival at each partition input, at FF, as an
equivalent input delay against the partition's minimum of 0 ps. Functional
and shift modes give the same figures except for ``rst_n`` and ``scan_en``,
which shift holds at a constant.

.. list-table::
   :header-rows: 1

   * - Port group
     - Pins
     - Hold cells in the partition
     - Least equivalent delay, 1.4 (ps)
     - Least equivalent delay, R16 func (ps)
     - R16 shift (ps)
   * - ``lb_data``
     - 1,024
     - 408
     - 45.1
     - 79.9
     - 79.9
   * - ``scan_in``
     - 24
     - 1
     - 23.1
     - 34.1
     - 34.1
   * - ``cfg_cache_enable``
     - 4
     - 0
     -
     - 63.1
     - 63.1
   * - ``pk_take``
     - 4
     - 0
     -
     - 70.2
     - 70.2
   * - ``rd_pc``
     - 128
     - 0
     -
     - 86.9
     - 86.9
   * - ``rst_n``
     - 4
     - 0
     -
     - 138.7
     - 120.9
   * - ``scan_en``
     - 4
     - 0
     -
     - 122.7
     - untimed

Every group arrives at least 34.1 ps later than the partition's budget
allows, in both modes. The 408 cells on ``lb_data`` are required by the
budget of 0 alone, and the top gives those pins 79.9 ps in R16.

Power
-----

Sign-off's TT power on the workload, in mW. Each row includes its own
leakage. The SRAM rows add sign-off's assumed powers (3.0 and 0.8 mW in each
partition, 1.5 mW for each line SRAM), and the top adds four partitions.
The partition is the same in both releases.

.. list-table::
   :header-rows: 1

   * - Component
     - ``ifu_thread``
     - ``ifu_top`` 1.4
     - ``ifu_top`` R16
   * - Clock network
     - 0.613
     - 1.209
     - 1.189
   * - Sequential
     - 1.450
     - 2.406
     - 2.417
   * - Combinational
     - 0.480
     - 2.065
     - 2.076
   * - Repair buffers
     - 0.053 (905 cells)
     - 2.598 (13,500 cells)
     - 2.537 (11,860 cells)
   * - of which hold cells
     - 0.049 (888 cells)
     - 0.303 (2,170 cells)
     - 0.463 (3,070 cells)
   * - SRAMs, with assumed power
     - 5.447
     - 10.066
     - 10.066
   * - Partitions
     -
     - 32.176
     - 32.176
   * - Total
     - 8.044
     - 50.520
     - 50.461

At the top, most repair cells are setup, slew and fanout buffers and rebuilt
logic (8,790 of 11,860 in R16). The hold cells draw 0.46 mW of 50.46 mW in
R16, against 0.30 mW in release 1.4, so removing every cell that the margin
holds would save well under 1% of the total.

Not measured
------------

* R16's top power is read from sign-off's instance table, written while its
  whole run was still going. The finished run's report gives 18.285 mW for
  the top's own cells and SRAMs, which is the table's total less the
  partitions.
* The equivalent input delays above take the partition's latency as 90.8 ps,
  the midpoint of its view's clock paths. ``make check-budgets`` (run R18)
  takes the early latency to the partition's reference register instead
  (80.4 ps), so its figures read about 10 ps lower, and it is the one that
  the budgets rest on.
* The top's figures are the flow's view (routed parasitics, flow
  constraints). Sign-off's view of the top was not compared endpoint by
  endpoint, so the shift links' figures in sign-off's shift mode are not
  checked.
* Unbuffered figures are placement estimates anchored to the routed slack.
* The partition's own need at each port (the input delay that would spare
  its buffers) was not measured again.
* ``make top-hold`` reads 6_final.odb and 6_final.spef, so it needs a
  finished top.
