R30 the top with release 2.4's fixes
====================================

R30 lays the top out again with a fix of the line buffer (*Design review*,
R30-1) and a drive rule in the top's flow (R30-2), and records sign-off's
figures with ``make signoff RECORD=1`` from a fresh clone of commit 56ab416
at 8 threads. The partition's RTL is unchanged, and its routed DEF is
release 2.2's byte for byte (MD5 d84f53f9). No ECO on release 2.3's top
could carry the line buffer's change, which takes out the return buffer's
spare entry and reorders the SRAM port, so the top was laid out again from
synthesis.

The line buffer
---------------

In programs of straight code a redirect that missed the decoded-packet
cache could take 33 cycles. A delivery read had the SRAMs before a write,
so lines waited in the return buffer with ``line_ready`` low, every line
still due was delayed, two lines in the buffer counted against the port
bound while eight were due at the port, and a target line that met a
pending read went through the SRAMs. Now a write goes first, the head
register is free at every edge, and no read starts while a line that can
bypass is taken. A second commit (a2893ef) lets a line bypass right after
its thread's last dropped line, which the first had missed.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.3 (commit a034e4a)
     - Release 2.4
   * - ``test=straight_miss`` with seeds 2601 and 7212 added
     - fails, 33 cycles at both seeds
     - passes, 23 and 22 cycles, worst 23 over its twelve programs
   * - Bench check of ``line_ready`` out of reset
     - every run fails
     - passes; a copy of the RTL that drops ``line_ready`` for one edge
       fails ``test=workload``

``make miss-sweep`` on the final RTL (commit a2893ef):

.. list-table::
   :header-rows: 1

   * - Programs
     - Seeds
     - Release 2.3 (run R28, and seeds 1001 to 8000 on a034e4a)
     - Release 2.4
   * - Workload
     - 1 to 4000
     - worst 30 cycles, throughput 0.9935 to 1.0000
     - worst 26 cycles, throughput 0.9925 to 1.0000
   * - Straight code only
     - 1 to 4000
     - worst 33 (seed 2601), throughput 0.9904 to 1.0000
     - worst 26 cycles, throughput 0.9943 to 1.0000
   * - Straight code only
     - 4001 to 8000
     - worst 33 (seed 7212), 32 at two seeds
     - not run

Crosstalk and the drive rule
----------------------------

Release 2.3's top missed the crosstalk delay bound by 489.7 ps, against
228.0 ps in release 2.2. Its worst paths were long nets behind small
inverters, such as ``rebuffer2212`` (``INVx1``) with 10.6 fF of wire, which
the bound loaded with 53.7 fF, mostly coupling to the chip's routes on the
reserved M7 tracks, for a 582 ps edge. No repair of the flow sees those
routes, and the library's limits let an ``INVx1`` drive 92 fF. The new
hook after the global route's repair gives every driver at least one unit
of drive for each 4 fF of its wire (*Medaka-IFU specification*, section
*Drive of long top nets*).

Three layouts of the mended RTL were judged with sign-off's parasitics,
slack, electrical and clocks groups and the crosstalk steps, at 8 threads.
A first trial with a wire length limit of 50 um at placement inserted 4,154
buffers in 2,242 nets and missed setup by 201 ps at placement, so it was
stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (R26)
     - Release 2.3 (R28)
     - T0, no rule
     - T2, 6 fF a unit
     - T3, 4 fF a unit (R30)
   * - Drivers resized
     - 
     - 
     - 0
     - 1,719
     - 2,544
   * - Sign-off setup, top
     - +42.7 ps
     - +20.0 ps
     - +15.6 ps
     - +12.8 ps
     - +9.4 ps
   * - Delay bound setup, top
     - -228.0 ps
     - -489.7 ps
     - -445.2 ps
     - -309.7 ps
     - -267.6 ps
   * - Delay bound setup, partition
     - -42.7 ps
     - -57.5 ps
     - -57.6 ps
     - -57.1 ps
     - -52.0 ps
   * - Flat setup, registers and ports
     - -130.3, -177.3 ps
     - -480.0, -199.5 ps
     - -445.0, -212.3 ps
     - -244.5, -247.2 ps
     - -182.4, -231.6 ps
   * - Delay bound hold, top and partition
     - -109.3, -31.6 ps
     - -119.1, -38.3 ps
     - -125.3, -29.3 ps
     - -123.8, -31.0 ps
     - -136.3, -34.3 ps
   * - Flat hold, registers and ports
     - -109.3, -91.7 ps
     - -111.8, -117.2 ps
     - -102.0, -133.4 ps
     - -107.2, -146.9 ps
     - -105.3, -151.6 ps
   * - Glitch, nets over, partition and top
     - 891, 2,323
     - 924, 2,691
     - 902, 2,727
     - 923, 2,765
     - 919, 2,825
   * - Glitch, never-glitch nets over, partition and top
     - 8, 10
     - 10, 14
     - 10, 17
     - not counted
     - 9, 21

The rule takes the top's setup under the bound from -445.2 to -267.6 ps and
the flat register paths from -445.0 to -182.4 ps. It does not reach
release 2.2's figures, and it costs elsewhere: stronger drivers are
stronger aggressors, so the glitch bound puts 98 more top nets over their
thresholds, and hold under the bound loses 11 ps at the top and 5 ps at the
partition. The flat port paths lose most: their worst, from ``line_data``
to the line buffer's head register, now passes only its input buffer and
one gate, and misses by 133.4 ps without the rule. Under the bound the
capture clock of that register arrives 274 ps late for hold, against the
118 ps from which the port's input delay counts. The worst
remaining setup path runs from ``cfg_invalidate`` to the partitions'
inputs, through a chain of slew buffers whose first, a ``BUFx3``, carries
74.9 fF under the bound.

Results
-------

Sign-off passed every check at both levels, with ``record`` written rather
than compared. The top's routed DEF is trial T3's byte for byte (MD5
bc8403bc). Lines from the reports are in ``runs/r30_signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (runs R28, R29)
     - R30
   * - Setup at SS, partition and top
     - +45.6 ps, +20.0 ps
     - +45.6 ps, +9.4 ps
   * - Hold at FF, partition and top
     - +8.9 ps, +12.3 ps
     - +8.9 ps, +12.2 ps
   * - Flat ``func``, register and port paths
     - +61.4 / +8.9 ps, +28.4 / +14.0 ps
     - +61.4 / +8.9 ps, +14.8 / +16.8 ps
   * - Least partition input budget margin
     - 8.0 ps (``rd_pc``)
     - 19.5 ps (``rd_pc``)
   * - Top cells and cell area
     - 13,584, 1,678.7 um²
     - 11,769, 1,575.6 um²
   * - Top SLVT share
     - 5.1 %
     - 7.9 %
   * - Power at TT on the workload, partition and top
     - 7.900 mW, 47.8 mW
     - 7.941 mW, 47.4 mW
   * - Static IR drop, top
     - 1.66 %
     - 1.67 %
   * - Throughput on the workload
     - 0.9963
     - 0.9986
   * - Top mutants, whole and control draw
     - 30 of 30, 19 of 20 (survivor 93)
     - 29 of 30 (survivor 4), 19 of 20 (survivor 93)
   * - Top coverage, lines and branches
     - 99.7 %, 99.4 %
     - 99.7 %, 99.4 %
   * - Cells added to the top after placement
     - 1,935: 226 setup, 1,558 hold, 151 clock tree
     - 1,753: 260 setup, 1,344 hold, 149 clock tree

The top is smaller because the line buffer lost its spare entry (256 bits
and its multiplexers). Its worst setup path runs from ``redirect_tid`` to
``pk_take`` of partition 3, and the line buffer's held-back read adds paths
from ``line_tid`` to the buffered counts at +23.1 ps. The bad inputs passed
46 of 46. Both metal-only change trials passed, the top's with its list
naming this netlist's net ``_04865_``, and changed M1 to M5 and V1 to V4 at
the partition and M1 to M4 and V1 to V3 at the top. ``make added-cells``
and the pictures were made on this build.

The whole draw's new survivor, mutant 4, holds ``request[candidate]`` at 0
in the third search step of the line buffer's read round robin, so no read
starts while the only thread with buffered lines is the one before the last
thread read. In the bench's four-thread runs another thread soon asks for a
read, or a flush empties the queue, so the mutant only delayed reads. The
release's testbench has no run with one thread alone behind buffered lines.
``test=delivery_turns`` (commit 13092fe, after the release) runs each thread
alone after each other thread with its lines through the SRAMs: it passes on
the release's RTL, fails on a copy of the RTL with the mutation in that
round robin (four phases stall for 475 cycles), and ``signoff run
signoff/ifu_top.toml --only lock,design,bench,coverage,mutants`` on that
commit catches 30 of 30 of the whole draw and 19 of 20 of the control
draw.

Not run or not met
------------------

The crosstalk delay and glitch bounds are not met. Of release 2.2's
figures only the flat hold of register paths is reached. The
never-glitch count of T2 was not taken. The miss sweeps are not part of
``make signoff``. The bound's hold misses at the line-return port were not
given hold margin of their own.
