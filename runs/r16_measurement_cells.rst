R16 cells added after placement
===============================

R16 is the first layout of release 2.0: release 1.2's flow at the top, with
the per-thread cache disable now in the RTL. This record counts the cells that
the top's repairs added after placement, sorts them by cause, and sets each
group of buffers against the repeaters that its routed wires need at the slow
corner. R15, the release 1.4 run, rebuilt release 1.2's top, whose counts are
those of run R11, and stands beside R16 in the tables. Nothing in the layout
or the flow was changed for it.

You can repeat the census on any routed top with ``make repair-census``. It
reads every stage database from global placement to the final one, times the
repeater reach and the routed repeaters, and prints its tables as lines that
begin with ``census:``. Point ``CENSUS_RESULTS``, ``CENSUS_LOGS`` and
``CENSUS_PARTITION_LIB`` at another build to read that one; a missing or
unreadable stage ends the census with ``census: FAIL``.

Cause
-----

The setup, slew and fanout buffers are about twenty times as many as the
routed wires need. R16 added 8,686 of them after placement, and its routed
nets need 440 repeaters at the reach of BUFx2 (232 at that of BUFx6f). The
excess lies in the repair of the design on global routes, which inserted
8,436 of the 8,686 buffers. Of the 3,931 original nets that carry these
buffers, 3,517 are short enough to meet the slew limit with no repeater at
all. The partitions' outputs ``pk_*`` hold the largest share: 1,036 nets of
59.9 mm in all, with 3,027 buffers where 116 are needed.

The repair on global routes found 2,481 slew violations and 1,164 long wires,
but it buffered 8,640 nets. It reported the other 4,995 (4,927 in its own
count) as nets into or over the hardened partitions that it gives sharper
edges, because switching neighbours could slow them. Its warnings name an edge
of 71.3 ps between the partitions and an aim of 191.8 ps at their pins, which
is 60 % of the pins' limit. No library limit or constraint of the design asks
for these edges. The routed repeaters show the same target. A BUFx2 that
drives one load over 20 to 40 um of routed wire gives a mean slew of 44.6 ps
at that load, against the 256 ps that the limit less the margin allows. The
repeaters stand at least three times closer than the slew limit requires,
and most of them far closer.

The data rule out the other causes that were considered. The nets that were
repaired lie on much the same layers as those that met the limit (47 % of
their guides on M2 and M3 against 50 %), so resistive low layers are not the
cause. A stronger repeater would save fewer than half of the 440 that are
needed. Without the margin of 20 % the reach grows by 15 to 20 % (BUFx2 on
M2 from 129 to 149 um), which is small beside the excess. Placement's
own repair, which runs on estimated wires without routes, found 86 slew
violations and 132 nets that need sharper edges, and 841 of its buffers are
still in the routed trees. The data suggest that the jump from 132 nets to
4,927 comes with the routes, which the estimate of switching neighbours
needs, and not with the wire values, because the placement estimate's reach
(152 um for BUFx2) lies between those of M2 and M3.

Repeater reach
--------------

The reach was timed in the layout tool, not estimated by hand. A repeater
drives a ladder of 50 RC segments, read as SPEF, into the input of a second
repeater of its own kind. The near input gets the target slew too, as in a
chain of equal stages. The length is bisected to 0.5 um until the far input
meets 256 ps, which is the library's max_transition of 320 ps less the flow's
margin of 20 %. The values per micron are those of the platform's layer
table, which the flow's estimates source, and the last row is the placement
estimate (``set_wire_rc -signal``). The cells are the LVT ones at SS.

======= ============ ============ ======== ======== =========
Layer   R (ohm/um)   C (fF/um)    BUFx2    BUFx4    BUFx6f
======= ============ ============ ======== ======== =========
M2      46.2         0.1845       129 um   145 um   147 um
M3      36.3         0.1540       158 um   179 um   182 um
M4      20.3         0.1894       164 um   205 um   214 um
M5      19.3         0.1716       179 um   221 um   231 um
M6      11.9         0.1761       195 um   264 um   284 um
M7      12.5         0.1470       223 um   289 um   307 um
signal  32.3         0.1733       152 um   176 um   181 um
======= ============ ============ ======== ======== =========

The routed repeaters with a single load, timed on the final extraction of
each run, bear this out with room to spare:

============= ============ ============ ============ ============
BUFx2 length  R16 nets     R16 mean     R16 worst    R15 mean
============= ============ ============ ============ ============
0 to 20 um    4,206        19.6 ps      62.8 ps      20.6 ps
20 to 40 um   2,323        44.6 ps      82.6 ps      43.7 ps
40 to 60 um   301          54.0 ps      88.2 ps      57.8 ps
60 to 100 um  5            79.5 ps      87.1 ps      75.0 ps
============= ============ ============ ============ ============

Global routes by layer at stage 5_1, as guide lengths (each guide counts its
long side):

===== ===================== ==================
Layer Nets at the repair's  Other nets
      buffers, R16          R16
===== ===================== ==================
M1    16.0 mm (3.5 %)       14.2 mm (7.6 %)
M2    98.1 mm (21.7 %)      36.4 mm (19.4 %)
M3    115.1 mm (25.4 %)     56.8 mm (30.3 %)
M4    93.7 mm (20.7 %)      30.5 mm (16.3 %)
M5    55.0 mm (12.2 %)      19.2 mm (10.2 %)
M6    49.4 mm (10.9 %)      16.8 mm (9.0 %)
M7    25.5 mm (5.6 %)       13.4 mm (7.1 %)
===== ===================== ==================

Cells added after placement
---------------------------

The kinds are those of the added-cells script. The totals leave fill and decap
cells out.

================================== ================= =================
Kind                               R16               R15
================================== ================= =================
Setup, slew and fanout buffers     8,686 (731.0)     10,598 (867.6)
Hold buffers on shift paths        735 (47.2)        562 (35.1)
Hold buffers, other paths          1,895 (155.4)     1,358 (118.2)
Hold buffers after input ports     327 (22.0)        175 (14.4)
Hold buffers at SRAM inputs        113 (8.7)         75 (5.6)
Clock tree buffers                 192 (24.1)        149 (23.6)
Other new cells                    104 (11.4)        732 (45.0)
All but fill and decap             12,052 (999.8)    13,649 (1,109.5)
================================== ================= =================

Areas are in um² in parentheses. R15's other new cells are mostly HB1xp67
cells that the tree step's setup repair inserted (698).

Buffers by step
---------------

A buffer's step is the first stage database that holds it. Within the repair
of the design, its name gives what it mended (``load_slew``, ``max_length``,
``max_cap`` and ``wire`` for a cut along a wire), and within the repair of
timing, ``rebuffer`` marks setup buffers.

============================= ====================== ======== ========
Step                          Repair                 R16      R15
============================= ====================== ======== ========
Placement repair              slew                   309      350
Placement repair              wire length            542      596
Placement repair              capacitance            7        27
Tree step                     setup                  0        2,036
Tree step                     logic and reset delay  12       1
Global route, design          slew                   7,887    7,723
Global route, design          along a wire           457      441
Global route, design          wire length            92       96
Global route, timing          setup                  156      155
Global route, timing          logic                  1        0
Routed repair                 slew and wire          81       146
============================= ====================== ======== ========

The placement repair's buffers are in the placed database and so not in the
count of added cells.

Required repeaters by net group
-------------------------------

Each buffer tree was traced back through the added buffers to its original
driver and forward to its loads, so that every original net is counted once,
in the first group that fits it: loads on the partitions' ``lb_*`` pins, a
driver on their ``pk_*`` pins, the SRAMs' data and address pins, ``rd_*`` and
``cfg_*``, reset, scan, and the rest. A net's need is its routed wire on each
layer over the reach on that layer, summed over the whole tree (the longest
path and its branches), rounded up, less one. M1 counts as M2.

=================== ====== ======== ========= ======== ===== ========== ===========
Group (R16)         Nets   Buffered Need none Route mm Added Need BUFx2 Need BUFx6f
=================== ====== ======== ========= ======== ===== ========== ===========
``lb_*``            1,040  631      485       91.2     1,716 148        69
``pk_*``            1,036  934      819       59.9     3,027 116        85
SRAM data, address  5      4        4         0.3      4     0          0
``rd_*``, ``cfg_*`` 258    220      141       31.0     594   81         28
Scan                1,852  248      238       19.0     452   29         22
Reset               5      2        2         0.0      2     0          0
Other               9,392  1,892    1,828     198.5    2,891 66         28
All                 13,588 3,931    3,517     399.8    8,686 440        232
=================== ====== ======== ========= ======== ===== ========== ===========

===================== ======== ======= ======= =======
Group (R15)           Buffered Added   Need    Need
                                       BUFx2   BUFx6f
===================== ======== ======= ======= =======
``lb_*``              610      2,613   296     162
``pk_*``              922      3,013   53      35
SRAM data, address    4        6       0       0
``rd_*``, ``cfg_*``   211      889     101     43
Scan                  254      523     32      24
Reset                 1        1       0       0
Other                 2,066    3,553   87      26
All                   4,068    10,598  569     290
===================== ======== ======= ======= =======

In R16 the repair of the design on global routes inserted 1,713 of the
``lb_*`` buffers, 2,944 of the ``pk_*`` ones and 2,734 of the rest.

Clock tree
----------

================================= ======= =======
Leaf buffers                      R16     R15
================================= ======= =======
All leaves                        152     119
Serving spare flops alone         5       8
Serving the line buffer's flops   77      57
Serving the fetch arbiter         27      25
Serving the issue scheduler       27      26
Serving the configuration flops   25      20
Serving partition clock pins      4       4
Serving SRAM clock gates          4       4
Clock tree buffers                192     149
================================= ======= =======

A leaf counts once for each kind of sink that it drives. The tree grew by 43
buffers, and its new leaves serve the top's own flops (20 more at the line
buffer), not the spare flops. Leaves that serve spare flops alone are 3.3 % of
R16's leaves and 6.7 % of R15's.

Threshold voltage
-----------------

Synthesis maps to LVT cells only. The SLVT cells are counted by the first
stage database that holds them as SLVT, as inserted when the cell is new there
and as swapped when it was LVT before.

================================== ================ ================
Step                               R16              R15
================================== ================ ================
Floorplan to global placement      289 (34.4)       272 (32.4)
Placement repair, swapped          36 (3.2)         43 (2.9)
Tree step, inserted                8 (0.9)          82 (7.6)
Tree step, swapped                 48 (5.9)         89 (9.2)
Global route, inserted             1,443 (139.1)    1,596 (151.5)
Global route, swapped              1,398 (146.7)    1,610 (170.8)
Routed repair                      4 (0.2)          28 (2.8)
All                                3,226 (330.4)    3,720 (377.3)
Share of cells                     13.1 %           14.2 %
================================== ================ ================

The repairs on global routes made 88 % of the SLVT cells, about half as new
buffers and half by swapping existing cells.

Not measured
------------

The need counts each load pin as one repeater input, so nets of many loads
need a little more than the table gives. The partitions' own input limits
(300.8 to 320 ps) were not applied to the ``lb_*``, ``rd_*`` and ``cfg_*``
nets, and the pins' capacitance was not added to the wire. Which of the
repaired nets pass over a partition, and the slew that each net had before
its repair, were not measured. The SLVT cells found before placement repair
were not traced to the step that made them.

Run R17 acts on this record (*R17 the top's repair, fixed at its causes*).
