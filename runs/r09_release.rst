R09 release 1.1 from a fresh clone
==================================

R09 is the release run of Medaka-IFU 1.1, the configuration that run R08
tried as T2. It was built from a fresh clone with an empty ``build/`` at the
pinned thread count of 8. ``make finish`` built both levels from commit
72b59f1's sources in 8.0 minutes. The record (702733e), written by a whole
sign-off run with ``--record`` on the trial build, was pulled into the same
clone, and ``make signoff RELEASE=1`` then ran ``signoff run --release`` at
both levels, every own check, ``make handoff`` and ``make check-cases`` on
that build without rebuilding it. The routed DEFs of both levels were byte
for byte those of the trial build. The run took
46.5 minutes and passed every step at its first pass.

Results
-------

::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record      18 of 18 (partition) and 19 of 19 (top) figures within 2 % of runs/signoff.csv
   ir          drop/VDD 1.681 %, drop/VSS 1.6841 % at the top (at most 2); 0.30 % and 0.31 % in the partition
   mutants     all 30 of 30, control 19 of 20 at the top (survivor 93); 30 of 30 and 20 of 20 in the partition
   rules       zero exceptions to every rule (both levels)
   scan        PASS ifu_thread: 6 chains, 3878 bits; PASS ifu_top: 28 chains, 18885 bits; no SRAM enabled
   xcheck      XCHECK PASS
   floorplan   all checks passed (both levels)
   flat        func slow setup: 31.7 ps registers, 26.5 ps ports; func fast hold: 8.7 ps registers, 11.1 ps ports
   handoff     check PASS ifu_thread, PASS ifu_top; 8 standalone timing sessions within 1.0 ps of sign-off
   cases       check-cases: 19 of 19 cases passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ifu_thread`` R07
     - ``ifu_thread`` R09
     - ``ifu_top`` R07
     - ``ifu_top`` R09
   * - Setup, func at SS
     - +34.3 ps
     - +69.6 ps
     - +10.6 ps
     - +28.2 ps
   * - Hold at FF, func and shift
     - +9.1 ps
     - +8.7 ps
     - +10.1 ps
     - +11.1 ps
   * - Static drop, VDD and VSS
     - 0.30 % and 0.31 %
     - 0.30 % and 0.31 %
     - 1.72 % and 1.72 %
     - 1.68 % and 1.68 %
   * - Placed cells
     - 17,546
     - 12,949
     - 23,560
     - 24,915
   * - Cell area
     - 2,760.6 um²
     - 2,337.8 um²
     - 2,554.5 um²
     - 2,568.2 um²
   * - Routed utilization (flow)
     - 67.7 %
     - 57.4 %
     - 8.5 %
     - 8.6 %
   * - SLVT share
     - 1.5 %
     - 1.3 %
     - 9.2 %
     - 9.3 %
   * - Power at TT, workload
     - 8.19 mW
     - 8.02 mW
     - 51.0 mW
     - 50.1 mW

The whole design has 76,711 placed instances (four partitions of 12,949 and
the top's 24,915), against 93,744 in R07, and 12 SRAM macros. Its cell area
is 11,919.4 um², against 13,596.9 um².

Cells added after placement
---------------------------

``make added-cells`` compares each routed level with its placed DEF by
instance name:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``ifu_thread`` R07
     - ``ifu_thread`` R09
     - ``ifu_top`` R07
     - ``ifu_top`` R09
   * - Clock tree buffers
     - 156
     - 156
     - 121
     - 91
   * - Hold buffers on shift paths
     - 3,104
     - 208
     - 561
     - 619
   * - Hold cells, other register paths
     - 1,421
     - 10
     - 2,116
     - 1,286
   * - Hold cells after input ports
     - 612
     - 582
     - 586
     - 83
   * - Hold cells at SRAM inputs
     - 457
     - 292
     - 144
     - 154
   * - Setup, slew and fanout buffers
     - 112
     - 7
     - 8,452
     - 10,230
   * - Other new cells
     - 6
     - 6
     - 713
     - 345
   * - All but fill and decap
     - 5,868 (522.7 um²)
     - 1,261 (106.6 um²)
     - 12,693 (1,082.3 um²)
     - 12,808 (1,054.7 um²)

The partition's shift-path hold buffers are 208, within the specification's
estimate of 925. The top's flow was not changed. Its placement differs from
R07's because the partition's timing views changed, and its repair added
more slew buffers on the channel wires and fewer hold cells.

Power by component
------------------

Sign-off's power on the same workload at TT, in mW. Each component includes
its own leakage, and the SRAMs include the assumed power that the
specification adds to their Liberty figure (3.8 mW in each partition, 6.0 mW
in the top).

.. list-table::
   :header-rows: 1

   * - Component
     - ``ifu_thread`` R07
     - ``ifu_thread`` R09
     - ``ifu_top`` R07
     - ``ifu_top`` R09
   * - Clock network
     - 0.582
     - 0.584
     - 1.103
     - 1.066
   * - Sequential
     - 1.417
     - 1.439
     - 2.366
     - 2.367
   * - Combinational
     - 0.746
     - 0.551
     - 4.716
     - 4.495
   * - Leakage (in the rows above)
     - 0.286
     - 0.279
     - 0.573
     - 0.572
   * - SRAMs
     - 5.447
     - 5.447
     - 10.066
     - 10.066
   * - Partitions
     -
     -
     - 32.772
     - 32.082
   * - Total
     - 8.193
     - 8.021
     - 51.022
     - 50.075

Without its SRAMs the partition draws 2.573 mW, 6.3 % less than R07's
2.746 mW, almost all of it in the combinational part, where the hold buffers
were. Its own leakage without the SRAMs fell from 0.028 to 0.021 mW. The
top's own logic draws 0.26 mW less, and the top's total falls by 0.95 mW.
``scripts/power_split.py`` gives the same split from sign-off's instance
table.

Worst setup paths
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Slack
     - Path
   * - ``ifu_thread``
     - +69.6 ps
     - ``iss_acc`` to the clock gate of ``u_loop_state.g_history[3]``
   * - ``ifu_thread``
     - +71.1 ps
     - ``u_packet_sram`` to ``u_loop_state.speculative[75]``
   * - ``ifu_top``
     - +28.2 ps
     - ``issue_ready`` to ``u_thread3/pk_take``
   * - ``ifu_top``
     - +34.2 ps
     - ``u_line_buffer.lb_data[115]`` to ``u_thread2``
   * - ``ifu_top``
     - +47.9 ps
     - ``u_thread3`` to ``scan_out[20]``

The partition's worst hold path is now a shift link,
``u_loop_state.g_history[1].entry[65]`` to ``g_history[3].entry[61]``, at
+8.7 ps in both modes. The top's is ``redirect_pc[27]`` to
``u_redirect_input.rd_pc[27]`` at +11.1 ps.

Hand-off
--------

``make handoff`` wrote every view of both levels, and the standalone
constraints read in plain OpenSTA gave these worst slacks:

.. list-table::
   :header-rows: 1

   * - Standalone session
     - ``ifu_thread``
     - ``ifu_top``
   * - func, setup at SS
     - 69.80 ps (sign-off 69.58)
     - 29.15 ps (sign-off 28.20)
   * - func, hold at FF
     - 8.66 ps (sign-off 8.66)
     - 11.55 ps (sign-off 11.13)
   * - shift, setup at SS
     - 6310.69 ps (sign-off 6310.50)
     - 3487.52 ps (sign-off 3487.50)
   * - shift, hold at FF
     - 8.66 ps (sign-off 8.66)
     - 11.55 ps (sign-off 11.13)

Pictures: ``pictures/r09_ifu_top_routed.png`` and
``pictures/r09_ifu_thread_routed.png``.

CI (``.ci/run``) passed on a clean clone of commit ffd23e6, which differs
from this record's commit only in records and the README, in 7.0 minutes.

What was not run: LVS beyond sign-off's tracing (the kit has no LVS deck),
DRC outside sign-off's sampled windows (125 of 621 windows at the top, 36
of 64 at the partition), and any timing of the delivered views with a chip's
own parasitics. The SRAM views are typical only. Sign-off's ``faults`` check
is not applicable, because the bad inputs run as ``make check-cases`` and
not as ``[[fault]]`` entries. The top's own hold repair and scan order were
not changed.
