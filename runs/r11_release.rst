R11 release 1.2 from a fresh clone
==================================

R11 is the release run of Medaka-IFU 1.2, the build with spare cells that run
R10 recorded. It was built from a fresh clone with an empty ``build/`` at the
pinned thread count of 8. ``make finish`` built both levels from commit
0246f7b's sources in 14.7 minutes, while the CI run of the same sources
shared the machine. The record (6f49b77 and 7fe8862), written by a whole
sign-off run with ``--record`` on the trial build of R10, was pulled into the
same clone, and ``make signoff RELEASE=1`` then ran ``signoff run --release``
at both levels, every own check, ``make handoff`` and ``make check-cases`` on
that build without rebuilding it. The routed DEFs of both levels were byte
for byte those of the R10 build. The sign-off steps took 69.4 minutes and
passed every step at its first pass. ``make added-cells``, ``make hold-paths``
and ``make pictures`` then ran on the same build and passed.

Results
-------

::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record      18 of 18 (partition) and 19 of 19 (top) figures within the record's bounds of runs/signoff.csv
   lock        0 of 7 locked files missing or changed; 0 pending rows
   ir          drop/VDD 1.6859 %, drop/VSS 1.689 % at the top (at most 2); 0.30 % and 0.31 % in the partition
   mutants     all 30 of 30, control 19 of 20 at the top (survivor 93); 30 of 30 and 20 of 20 in the partition
   spares      PASS ifu_thread: 75 spare cells in 5 groups, worst spread 3.18 um, worst coverage distance 35.77 um
   spares      PASS ifu_top: 285 spare cells in 19 groups, worst spread 2.56 um, worst coverage distance 39.00 um
   rules       zero exceptions to every rule (both levels)
   scan        PASS ifu_thread: 6 chains, 3892 bits; PASS ifu_top: 28 chains, 18919 bits; no SRAM enabled
   xcheck      XCHECK PASS
   floorplan   all checks passed (both levels); partition utilization 55.20 %
   flat        func slow setup: 22.4 ps registers, 30.1 ps ports; func fast hold: 10.1 ps registers, 7.6 ps ports
   handoff     check PASS ifu_thread, PASS ifu_top; 8 stand-alone timing sessions within the allowed difference of sign-off
   cases       check-cases: 24 of 24 cases passed, 0 failed
   added       spares 75 and 285 placed and routed, 0 added, 0 removed, 0 resized
   hold-paths  3776 shift links from flops and 6 from scan_in ports, every one followed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ifu_thread`` R09
     - ``ifu_thread`` R11
     - ``ifu_top`` R09
     - ``ifu_top`` R11
   * - Setup, func at SS
     - +69.6 ps
     - +69.7 ps
     - +28.2 ps
     - +15.0 ps
   * - Hold at FF, func and shift
     - +8.7 ps
     - +4.8 ps
     - +11.1 ps
     - +12.7 ps
   * - Static drop
     - 0.31 %
     - 0.31 %
     - 1.68 %
     - 1.69 %
   * - Clock skew
     -
     - 22.7 ps
     -
     - 40.5 ps
   * - Placed cells
     - 12,949
     - 12,820
     - 24,915
     - 26,180
   * - Cell area
     - 2,337.8 um²
     - 2,334.8 um²
     - 2,568.2 um²
     - 2,698.7 um²
   * - Placed utilization (floorplan check)
     - 54.97 %
     - 55.20 %
     -
     -
   * - Routed utilization (flow)
     - 57.4 %
     - 57.3 %
     - 8.6 %
     - 9.0 %
   * - SLVT share
     - 1.3 %
     - 1.3 %
     - 9.3 %
     - 14.2 %
   * - Power at TT, workload
     - 8.02 mW
     - 8.04 mW
     - 50.1 mW
     - 50.5 mW

The whole design has 77,460 placed instances (four partitions of 12,820 and
the top's 26,180), against 76,711 in R09. The partition's placed utilization
of 55.20 % stays within the specification's bound of 55.25 %.

The partition's worst hold path is now ``scan_in[0]`` to the scan input of
the first flop of chain 0, at +4.8 ps in both modes, where R09 had +8.7 ps
on a shift link; its minimum input delay is 0, the partition's own budget.
The top's worst setup path is ``u_config_regs.cfg_cache_enable`` to
``u_thread3/cfg_cache_enable`` at +15.0 ps, and its worst hold path
``hwdata[30]`` to ``u_ahb_slave.access_write_data[30]`` at +12.7 ps.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Spare flops
     - Share of placed cells
     - Worst coverage
   * - ``ifu_thread``
     - 5
     - 75 (9.55 um²)
     - 10
     - 0.59 %
     - 35.77 um
   * - ``ifu_top``
     - 19
     - 285 (36.3 um²)
     - 38
     - 1.09 %
     - 39.00 um

Each group holds two ``SDFHx1``, two ``NAND2x1``, two ``NOR2x1``, one each of
``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x2`` and ``BUFx2``, two ``INVx1``,
a ``TIEHIx1`` and the holding ``TIELOx1``. ``make check-spares`` found every
planned spare of both levels, fixed, on its tie net and unused, and ``make
added-cells`` counted 75 and 285 spares placed and routed, none added,
removed or resized.

Power by component
------------------

Sign-off's power on the same workload at TT, in mW, split by
``scripts/power_split.py`` from sign-off's instance table. Each component
includes its own leakage, and the SRAMs include the assumed power that the
specification adds to their Liberty figure.

.. list-table::
   :header-rows: 1

   * - Component
     - ``ifu_thread`` R09
     - ``ifu_thread`` R11
     - ``ifu_top`` R09
     - ``ifu_top`` R11
   * - Clock network
     - 0.584
     - 0.613
     - 1.066
     - 1.209
   * - Sequential
     - 1.439
     - 1.450
     - 2.367
     - 2.406
   * - Combinational
     - 0.551
     - 0.534
     - 4.495
     - 4.662
   * - Leakage (in the rows above)
     - 0.279
     - 0.279
     - 0.572
     - 0.595
   * - SRAMs
     - 5.447
     - 5.447
     - 10.066
     - 10.066
   * - Partitions
     -
     -
     - 32.082
     - 32.174
   * - Total
     - 8.021
     - 8.044
     - 50.075
     - 50.518
   * - Spare flops, in sequential
     -
     - 0.0113
     -
     - 0.0418
   * - Other spares, leakage only
     -
     - 0.00005
     -
     - 0.00018

The spare flops' power is the internal power of their clock pins, since
their data input is held low. The clock network grew by 0.029 mW in the
partition and 0.143 mW at the top; the top's tree reaches groups in the
channels and strips that have few other flops near them, and its tree has
149 buffers against R09's 91.

Cells added after placement
---------------------------

``make added-cells`` compares each routed level with its placed DEF by
instance name:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``ifu_thread`` R09
     - ``ifu_thread`` R11
     - ``ifu_top`` R09
     - ``ifu_top`` R11
   * - Clock tree buffers
     - 156
     - 164
     - 91
     - 149
   * - Hold buffers on shift paths
     - 208
     - 168
     - 619
     - 562
   * - Hold cells, other register paths
     - 10
     - 11
     - 1,286
     - 1,358
   * - Hold cells after input ports
     - 582
     - 409
     - 83
     - 175
   * - Hold cells at SRAM inputs
     - 292
     - 300
     - 154
     - 75
   * - Setup, slew and fanout buffers
     - 7
     - 6
     - 10,230
     - 10,598
   * - Other new cells
     - 6
     - 11
     - 345
     - 732
   * - All but fill and decap
     - 1,261 (106.6 um²)
     - 1,069 (96.0 um²)
     - 12,808 (1,054.7 um²)
     - 13,649 (1,109.5 um²)
   * - Spare cells added, removed or resized
     -
     - 0 of 75
     -
     - 0 of 285

Hand-off
--------

``make handoff`` wrote every view of both levels, and the stand-alone
constraints read in plain OpenSTA gave these worst slacks. The top's fast
sessions differ from sign-off by -1.18 ps, within the 1 ps and the 1.0 ps by
which the hand-off reference of ``clk`` lies before the mean at that corner
(run R10, section Other checks).

.. list-table::
   :header-rows: 1

   * - Stand-alone session
     - ``ifu_thread``
     - ``ifu_top``
   * - func, setup at SS
     - 69.78 ps (sign-off 69.65)
     - 15.02 ps (sign-off 15.02)
   * - func, hold at FF
     - 4.77 ps (sign-off 4.84)
     - 11.50 ps (sign-off 12.68)
   * - shift, setup at SS
     - 6287.62 ps (sign-off 6287.50)
     - 3616.60 ps (sign-off 3616.60)
   * - shift, hold at FF
     - 4.77 ps (sign-off 4.84)
     - 11.50 ps (sign-off 12.68)

Pictures
--------

``pictures/r11_ifu_thread_spares.png`` and ``pictures/r11_ifu_top_spares.png``,
from ``make pictures`` on this build, show each level's cells in grey, its
macros and partitions dark, its spares in red, and the 40 um reach of each
group's point as a diamond.

CI and what was not run
-----------------------

CI (``.ci/run``) passed on a clean clone of commit 7fe8862, which holds this
build's sources, in 9.1 minutes, while this build's ``make finish`` shared
the machine.

What was not run: LVS beyond sign-off's tracing (the kit has no LVS deck),
DRC outside sign-off's sampled windows (125 of 621 windows at the top, 36 of
64 at the partition), and any timing of the delivered views with a chip's
own parasitics. The SRAM views are typical only. Sign-off's ``faults`` check
is not applicable, because the bad inputs run as ``make check-cases`` and
not as ``[[fault]]`` entries. The metal-only change stage was not run on
this build; run R10 ran it on the same layout.
