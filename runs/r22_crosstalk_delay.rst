R22 crosstalk bounds on release 2.0's layouts
=============================================

This run measured the crosstalk delay and glitch bounds of the own checks
(*Medaka-IFU own checks*, sections *Crosstalk delay bound* and *Crosstalk
glitch bound*) on release 2.0's layouts, before any fix. The layouts were
rebuilt from commit fd04455, whose flow settings are release 2.0's, with
``make THREADS=8 signoff``. Every step passed there, and both levels were
SIGNOFF PASS with the slacks of run R20. The delay bound ran at commit
4431f79 (``XTALK_DELAY_JOBS=6``, 8 minutes) and the glitch thresholds and
bound at d143d76 (under 4 minutes and 50 s).

Extraction against sign-off's
-----------------------------

With the platform's via resistances, the own extraction times the same
wires as sign-off's. With every coupling grounded, each session's worst
slack is within 0.8 ps of the one that sign-off's parasitics give in the
same session, and within 2.5 ps on the top's ``shift`` setup, whose slack
is 3.5 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Total capacitance, own against sign-off's
     - Nets of 1 fF or more
     - Median error
     - 95th percentile of the error
   * - ``ifu_thread``
     - 16.73 pF against 16.54 pF (+1.1 %)
     - 4,076
     - +0.7 %
     - 3.2 %
   * - ``ifu_top``
     - 58.22 pF against 56.99 pF (+2.2 %)
     - 6,392
     - +1.6 %
     - 6.3 %

The partition's nets have 4.17 pF of coupling against 8.38 pF to ground,
and the top's 17.15 pF against 23.93 pF. The outside coupling of run R21
adds 1.45 pF to the partition (its largest copy for each net) and 8.38 pF
to the top.

Delay bound
-----------

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup WNS, bound (grounded)
     - Setup TNS, failing
     - Hold WNS, bound (grounded)
     - Hold TNS, failing
     - Setup skew, bound (grounded)
   * - ``ifu_thread`` ``func``
     - -118.9 (+42.6) ps
     - -3,889.5 ps, 121
     - -39.2 (+9.2) ps
     - -9,108.4 ps, 1,559
     - 195.6 (158.9) ps
   * - ``ifu_thread`` ``shift``
     - +6,183.5 (+6,270.4) ps
     - 0, 0
     - -39.5 (+9.2) ps
     - -9,501.6 ps, 1,555
     - 194.9 (158.9) ps
   * - ``ifu_top`` ``func``
     - -335.5 (+81.0) ps
     - -60,447.7 ps, 441
     - -127.0 (+12.3) ps
     - -70,675.8 ps, 1,483
     - 340.1 (216.7) ps
   * - ``ifu_top`` ``shift``
     - +3,289.2 (+3,490.1) ps
     - 0, 0
     - -127.0 (+12.3) ps
     - -76,914.5 ps, 1,718
     - 340.5 (216.7) ps
   * - flat ``func``
     - -329.3 ps registers, -250.9 ps ports
     - 1,607 and 148 failing
     - -71.4 ps registers, -130.0 ps ports
     - 943 and 946 failing
     - 
   * - flat ``shift``
     - +8,559.7 ps registers, +3,289.2 ps ports
     - 0
     - -71.7 ps registers, -130.2 ps ports
     - 946 and 1,203 failing
     - 

Setup and hold at ``func`` by group, final bound:

.. list-table::
   :header-rows: 1

   * - Group
     - Partition setup
     - Top setup
     - Partition hold
     - Top hold
   * - ``lb``
     - +176.8 ps (0)
     - +108.7 ps (0)
     - -15.0 ps (1,290)
     - -26.0 ps (301)
   * - ``pk``
     - -4.2 ps (2)
     - -261.5 ps (6)
     - -10.0 ps (4)
     - -25.1 ps (4)
   * - ``rd_cfg``
     - -33.8 ps (2)
     - -335.5 ps (14)
     - -2.4 ps (2)
     - -17.4 ps (6)
   * - clock
     - -69.2 ps (2)
     - +100.4 ps (0)
     - none
     - none
   * - scan
     - none
     - -249.4 ps (11)
     - -39.2 ps (161)
     - -127.0 ps (38)
   * - reset
     - none
     - -23.9 ps (2)
     - none
     - +14.0 ps (0)
   * - other
     - -118.9 ps (115)
     - -329.3 ps (408)
     - -15.8 ps (102)
     - -115.2 ps (1,134)

The windows dropped little: 263.2 fF of the partition's coupling and
268.3 fF of the top's were found quiet, and the bound with every aggressor
switching is within 5 ps of the final one. Most data nets of one region
switch in the same part of the cycle, and a window that spans a cone of
logic meets its neighbours' windows. A faster aggressor adds 0.1 fF or more
on 2,481 partition nets (1.37 pF in all) and on 4,108 top nets (5.31 pF).

The top's worst path runs from ``u_config_regs.thread_cache_enable[0]``
through two ``INVx1`` repeaters, which drive 38.0 fF and 50.1 fF under the
bound with a 585 ps edge at the second, into ``u_thread0/cfg_cache_enable``.
Its launch clock arrives at 401.1 ps under the bound. The top's victims with
the most added capacitance carry 79 % to 82 % of it as coupling and about
half of that from outside the level, such as ``net5413`` (ground
7.1 fF, coupling 11.8 fF, outside 15.3 fF). The partition's worst path runs
from ``u_front.dp_pc[8]`` to ``u_aligner.data_head[3]``. The clock trees
move too: under the bound the setup skew is 37 ps larger at the partition
and 123 ps larger at the top. Weak drivers on long wires, coupling that is
a third of the partition's load and two fifths of the top's, and outside
wires counted as steps are the causes. No single class of net holds most of
the misses.

Glitch bound
------------

The thresholds of 35 pins of 23 cells, LVT and SLVT, at FF took under 4
minutes with four simulator jobs. The lowest are
0.256 V for a high-going glitch (``NAND2x1``, SLVT, pin A) and 0.304 V for a
low-going one (``NOR2x1``, SLVT, pin A). The bound of every net took 50 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Over threshold
     - Never-glitch nets over
     - Worst never-glitch net
     - Worst data net
   * - ``ifu_thread``
     - 13,220
     - 889
     - 12: 1 clock, 5 clock gate enables, 1 reset, 4 ``scan_en``, 1 SRAM
       control
     - ``_05366_`` (clock gate enable), 481.9 mV of 256 mV
     - ``net1362``, 567.0 mV of 256 mV
   * - ``ifu_top``
     - 14,146
     - 2,419
     - 18: 2 clock, 1 clock gate enable, 4 reset, 9 ``scan_en``, 1 SRAM
       control
     - ``net3887`` (SRAM control), 473.8 mV of 256 mV
     - ``net2366``, 638.1 mV of 328 mV

The chip's assumed routes, each with a 4.6 ps edge (the fastest edge of
either level), are the largest aggressor of most failing never-glitch nets
of the top, such as ``clknet_2_0_0_clk`` (13.7 fF from a chip route,
389.5 mV of 370 mV). Where coupling is most of a net's capacitance, the
charge-sharing cap itself lies above the threshold, so no driver strength
brings such a net under it.

Not run or not judged
---------------------

No refinement by logical correlation was made, and the glitch bound does
not judge whether a data net's glitch is captured, so every data net over
threshold counts as a miss. The edge-ratio factors of the delay bound are
the project's model, not a proof, and every outside wire counts as a step,
which no chip route will be. Inductance is left out of both bounds.
