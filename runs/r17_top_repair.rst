R17 the top's repair, fixed at its causes
=========================================

R17 takes the causes that run R16 measured (records *R16 cells added after
placement* and *R16 hold cells and power, measured*) and changes the top's
flow at each of them. Every trial below ran on R16's partition, which is
release 1.2's partition byte for byte, so that the top alone changed. Each
idea was judged at global route and kept only with its evidence; the last
settings were then routed and judged by sign-off. The settings are those of
commit e57726b, and the table's trials are the steps that led there.

Causes and fixes
----------------

The router's noise cures. The global-route repair of R16 buffered 8,640
nets, of which only 78 broke the library's slew limit less the margin. The
rest it gave sharper edges because switching neighbours could disturb them:
4,927 nets into or over the partitions, which no limit and no sign-off check
asks for. The top now turns that cure off (``ROUTER_NOISE_CURES = 0``; the
router's own switch is named in *Tools*). On R16's tree the same stage then
found 78 slew misses and inserted 78 buffers, and setup at global route
stayed where it was. A whole top built so (commit a0916ab) ended with 13,861
cells against R16's 24,705.

Slew margins by stage. ``SLEW_MARGIN = 20`` was set in release 1.0 for
detours over the partitions. On a routed top without the noise cures, nets
that the estimate put at 200 ps or more routed at most 1.14 times the
placement estimate and 1.05 times the global-route estimate, so placement
repair now keeps 13 % of each limit and global-route repair 10 %
(``GRT_SLEW_MARGIN``). At 5 % the router added an allowance of its own and
buffered 156 nets, against 103 at 10 % and 109 at 20 %, on one placement.

Setup repair before routing. After the tree, the router's setup repair
resized 3,953 cells and put in 1,575 buffers (763 taken out) to mend three
failing endpoints, most of the new cells ``HB1xp67`` on nets into the
partitions. The top's repairs before routing now change only the cells of
failing paths (the router's option is named in *Tools*).

Spare flops off the tree. R16's tree had 192 buffers, 5 of whose leaves
served spare flops alone. The spare flops are now taken off the tree
builder's sinks and hung on the nearest register leaf once the tree is
built (``SPARE_FLOPS_ON_LEAVES``), as the SRAM clock gates already were. The
builder then put an inverter pair near the root, which the flow's clock
scripts do not follow, so the top's tree takes no inverters. The spare flops
hang 0.6 to 83 um from their register, and sign-off's clock checks pass.

The partition's hold method. Shift links at the top needed 41 hold cells at
+3 ps, but the flow's single 15 ps margin made 735. The flow's hold slack
was compared with sign-off's on R16, endpoint by endpoint over the 200 worst
of each class: at global route, the last repair before routing, it read at
most 0.8 ps more on shift links and 8.6 ps more on registers, SRAM inputs
and input ports. The margins are those differences and 3 ps, rounded up: 4
ps on shift links and 12 ps on the rest, with the chains ordered along the
tree's leaves (``SCAN_REORDER``) as in the partition.

SRAM clock gates. A gate on its register's leaf clocked its SRAM 42 ps after
that leaf at FF, on top of the SRAM's 50 ps of hold, and needed about 670
hold cells at +3 ps. The two buffer levels above the leaf take 18 and 24 ps,
so the gates now hang two levels up (``SRAM_GATE_LEVELS = 2``), as in the
partition.

Trials at global route
----------------------

Cells and area are the top's standard cells at global route, without taps,
fill and partitions; slacks are the flow's own.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 10 8 10 8 10

   * - Trial
     - Change
     - Cells
     - Area (um²)
     - SLVT
     - Setup WNS (ps)
     - Hold (ps)
     - Overflow (tracks)
   * - R16
     - release 1.2's flow
     - 24,147
     - 2,573.0
     - 13.5 %
     - -2.7
     - +14.3
     - 1,184
   * - T1
     - noise cures off
     - 13,682
     - 1,680.8
     - 3.0 %
     - +38.1
     - +15.0
     - 410
   * - T2
     - T1, spare flops on leaves, no inverters in the tree, chains along
       the tree, hold margins 4 and 12 ps
     - 13,877
     - 1,682.5
     - 3.1 %
     - +46.9
     - +9.1
     - 471
   * - T3
     - T2, SRAM gates two levels up
     - 13,226
     - 1,624.7
     - 3.2 %
     - +35.6
     - +9.4
     - 378
   * - T5
     - T3, setup repair on failing paths alone before routing
     - 12,436
     - 1,590.8
     - 3.2 %
     - +19.5
     - +9.1
     - 234
   * - T7b
     - T5, slew margins of 13 % and 10 %
     - 11,934
     - 1,560.5
     - 3.4 %
     - +47.2
     - +9.7
     - 121

Cells added after placement at global route, by kind (``make added-cells``
on each trial's global-route database):

.. list-table::
   :header-rows: 1

   * - Kind
     - R16
     - T1
     - T2
     - T3
   * - Clock tree buffers
     - 192
     - 142
     - 104
     - 104
   * - Hold after input ports
     - 144
     - 66
     - 167
     - 139
   * - Hold at SRAM inputs
     - 112
     - 997
     - 1,102
     - 390
   * - Hold on shift paths
     - 707
     - 500
     - 23
     - 27
   * - Hold, other paths
     - 1,639
     - 339
     - 749
     - 777
   * - Setup, slew and fanout buffers
     - 8,606
     - 509
     - 523
     - 557
   * - All but fill and decap
     - 11,494
     - 3,416
     - 3,592
     - 2,938

R16's classes hide SRAM and shift hold cells behind its repair buffers,
because a hold chain that passes a slew buffer counts as *other paths*.

Routed top
----------

T8 is T7b's settings routed to GDS at four threads, on R16's partition.
Sign-off ran only its slack, electrical, clocks and power checks on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - T8
   * - Cells (flow export)
     - 24,705
     - 12,275
   * - Cell area (flow export)
     - 2,603.4 um²
     - 1,580.2 um²
   * - SLVT share
     - 13.1 %
     - 3.3 %
   * - Setup at SS, sign-off
     - +38.1 ps
     - +65.9 ps
   * - Hold at FF, sign-off
     - +14.2 ps
     - +12.3 ps
   * - Cells added after placement
     - 12,052 (999.8 um²)
     - 1,410 (107.0 um²)
   * - Clock tree buffers
     - 192
     - 104
   * - Hold cells (after ports, SRAM inputs, shift, other)
     - 327, 113, 735, 1,895
     - 120, 381, 53, 639
   * - Setup, slew and fanout buffers
     - 8,686
     - 111
   * - Power at TT on the workload, the top's own cells and SRAMs
     - 18.285 mW
     - 16.563 mW

The top's own power drops by 1.72 mW: combinational from 4.614 to 2.928 mW,
clock from 1.189 to 1.113 mW, leakage from 0.589 to 0.532 mW. Sign-off's
slack, electrical and clocks checks passed, ``make check-spares`` passed at
both levels (the top's worst point 39.0 um from a group), ``make rules``
found zero exceptions and ``make check-floorplan-top`` passed with channels
of 10.24, 10.24 and 11.52 um. The partition's routed DEF came out byte for
byte R16's after every change.

What stays open
---------------

* Crosstalk noise on the top's nets is analysed by neither sign-off nor the
  flow now. The router's cure was the only guard, and it is off.
* 340 hold cells still come after routing, mostly on the line buffer's
  registers behind the line-return ports. Global route reads those input
  paths up to 8.6 ps above sign-off, so they pass its 12 ps margin and miss
  the routed repair's 10 ps. A margin of their own at global route was not
  tried.
* A placement wire estimate fitted to the router's layers was not tried.
  The placement estimate already reads routed slews low because of detour
  length, not because of its per-micron values (27 to 30 ohm/um on the
  router's layer mix against the estimate's 32.3), so a fitted value would
  widen the gap. Long nets on the upper layers were not tried either, since
  only about ten buffers were left for them to save and the channels are at
  95 % of their horizontal tracks on M4 and M6.
* The trials ran at four threads, the integrated build at eight (run R19),
  so the trials' figures are not those of the release.
