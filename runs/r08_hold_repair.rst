R08 hold repair of the partition
================================

Release 1.0 (run R07) added 5,868 cells to each partition after placement,
5,594 of them hold buffers: 3,104 on shift paths against the specification's
estimate of 925, 1,421 on other register paths, 612 after input ports and
457 at SRAM inputs. R08 measured why on the R07 partition, changed the
clock tree's use and the hold repair where the measurement pointed, and
judged the result on two trial builds (T1 and T2) with sign-off's timing and
power checks. The RTL, the testbench and the constraints were not changed.

Measurement
-----------

``scripts/hold_paths.tcl`` (``make hold-paths``) timed the routed R07
partition at FF with its routed parasitics and the flow's constraints
(``scan_en`` free, flow margin 15 ps). It then removed the hold buffers in the
same session, without saving, and timed again on placement estimates of every
net. Unbuffered figures are therefore estimates. Skew is the capture clock
less the launch clock less the common-path credit. All figures in ps.

.. list-table:: Shift links, R07 (3,766 links from a scan flop)
   :header-rows: 1

   * - Term
     - Min
     - Median
     - Max
   * - Clock to QN, unbuffered
     - 27.0
     - 31.0
     - 53.6
   * - SI hold
     - 2.3
     - 6.7
     - 8.2
   * - Wire, unbuffered
     - 0.0
     - 0.1
     - 6.1
   * - Skew
     - -3.7
     - 8.9
     - 20.5
   * - Tree skew (mean of early and late arrivals)
     - -8.8
     - 0.0
     - 9.5
   * - Common-path credit
     - 3.2
     - 3.2
     - 16.0
   * - Hold + 8 + 15 + skew (needed)
     - 25.9
     - 38.3
     - 50.4
   * - Clock to QN + wire (offered)
     - 27.3
     - 31.0
     - 53.8

The tree itself was balanced. The skew that the hold check saw was the
0.95/1.05 derate on the clock paths below the point that the two flops share.
Stitching by place put 2,402 of the 3,766 links across clock-gate branches,
where that point is the root buffer and the credit only 3.2 ps:

.. list-table::
   :header-rows: 1

   * - Launch and capture
     - Links
     - Median skew
     - Median credit
     - Buffered
   * - Same leaf net
     - 1,098
     - 0.4
     - 14.2
     - 26
   * - Same gate branch
     - 266
     - 4.2
     - 10.2
     - 178
   * - Across branches
     - 2,402
     - 12.1
     - 3.2
     - 2,334

An unbuffered link offers 31.0 ps against 29.7 ps of fixed terms, so any
skew above about 1 ps needed a buffer. The margin is the largest term, and
the skew decides which links fall short: at 15 ps, 859 links needed no
buffer with the measured skew and 3,235 with zero skew. Hold repair also
stopped at its buffer limit in both passes, and the second ended 1.7 ps short
of its margin.

The 612 port buffers come from the partition's minimum input delay of 0.
The top's registers and ports arrive at the partition's pins at least 144.8 ps
after its clock pin, which stands for a minimum input delay of at least
66.2 ps at every buffered port, more than any of them needs. The
partition's own port budgets hold its minimum input delays at 0 (the first
figure of each input budget), and changing them would change the base
layers, so this was not used.

Of the 1,421 buffers on other paths, 1,404 lie on paths that end at SRAM
inputs. An SRAM needs 50 ps of hold, and its clock gate, hung on the leaf of
its nearest register, clocked it 34 ps (tree skew) after the registers that
feed it.

The flow's figures were compared with sign-off's (FF parasitics and
effective constraints of each mode) endpoint by endpoint. The routed flow
view agreed within 2.3 ps in every class. Placement estimates, which the
first repair pass uses, read up to 2.4 ps more than sign-off over the 200
worst shift links and up to 8.8 ps more over the 200 worst input ports. The
specification's Hold repair section derives the margins from these figures.

Changes
-------

* Chain order. Once the tree is built, each chain keeps its first and last
  flop and takes its other flops leaf by leaf, latest clock arrival first
  (``flow/scripts/scan_reorder.tcl``). 3,515 of the 3,772 links stay on one
  leaf. Chains keep their length (628 or 629 flops) and their clock.
* Margins by class. Hold repair runs at 12 ps with the shift links excluded,
  then repairs hold alone at 6 ps (``flow/scripts/hold_classes.tcl``), after
  the tree and after global routing. The kit's delay cells are free for it.
* SRAM clocks. The SRAM clock gates are hung two tree levels above the leaf
  of their nearest register (``SRAM_GATE_LEVELS``).

Trial results
-------------

T1 had the chain order and the margins, T2 also the SRAM clocks. Sign-off
ran its timing and power checks (``--only timing,power``) on each. At the top
those checks leave out the partitions' power, so the top's figure below is
its own logic and its four SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - T1
     - T2
   * - Hold buffers on shift paths
     - 3,104
     - 212
     - 208
   * - Hold cells at SRAM inputs
     - 457
     - 866
     - 292
   * - Hold cells on other register paths
     - 1,421
     - 40
     - 10
   * - Hold cells after input ports
     - 612
     - 565
     - 582
   * - All cells added after placement
     - 5,868
     - 2,269
     - 1,261
   * - Routed utilization of the partition
     - 67.7 %
     - 59.2 %
     - 57.4 %
   * - Partition setup, sign-off
     - +34.3
     - +75.9
     - +69.6
   * - Partition hold, sign-off
     - +9.1
     - +8.9
     - +8.7
   * - Partition power, sign-off
     - 8.19 mW
     - 8.04 mW
     - 8.02 mW
   * - Top setup, sign-off
     - +10.6
     - +15.9
     - +28.2
   * - Top hold, sign-off
     - +10.1
     - +13.7
     - +11.1
   * - Top's own power and SRAMs, sign-off
     - 18.25 mW
     - 18.09 mW
     - 17.99 mW

In T2 the worst shift link reads +8.7 ps at sign-off against the flow's 6 ps
margin, and the worst port and register endpoints +11.9 and +14.9 ps.
``make hold-paths`` on T2 found no shift link between two leaves that needed
a buffer at 12 ps. T2 is the configuration of release 1.1 (run R09).

Left alone
----------

* The port buffers stay, as the minimum input delays of the specification
  require (582 in T2).
* T1 added 375 other cells, mostly logic that setup repair rebuilt, and T2
  added 6. Which repair step added them was not traced.
* The measurement counts links from a scan flop through hold buffers named
  by the repair. In T2 it found 3,589 of the 3,766 links; the other 177 pass
  a buffer of another name and were not decomposed.
