R10 spare cells at both levels
==============================

R10 adds the spare cell groups of the specification's Spare cells section to
both levels and records sign-off's figures of the result. The build ran from
an empty ``build/`` at the pinned thread count of 8, and ``make signoff
RECORD=1`` then ran the whole ``signoff run`` at both levels with
``--record``, which wrote ``runs/signoff.csv``, and every own check on that
build. The build's layout sources are those of commit 2da0927, which later
commits leave unchanged; the hand-off and flat timing checks changed after
it (section Other checks) and ran again on the same build. Release 1.2 is
built from the same sources in run R11.

Trials
------

Three top layouts were built before the one recorded here. Each changed only
what its row names; the partition was the same in the first two.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - hub groups at 138, 152; 168, 150; 126, 210; 162, 200 and ``gap12`` at
       175, 69; spares legalized with the other cells and fixed before the
       clock tree
     - 27,765 top cells and 2,892.8 um², with 1,572 hold buffers at the line
       buffer SRAM inputs; ``hub_nw`` stood 3.4 um east of the SRAMs' pin
       edge
   * - T2
     - hub groups at 136, 162; 168, 150; 132, 214; 165, 200
     - 24,788 top cells and 2,626.4 um², flow setup +37.0 ps; but the global
       placement after the spares were added moved the ``gap12`` group, and
       the spare check failed on seven of its cells, up to 6.00 um from the
       point
   * - T3
     - each spare put on a free legal site and fixed at once; the first try
       overlapped the tap cells and the wide cells' padding, and the flow's
       placement check stopped it
     - the recorded build below

Every spare of the recorded build stands within 3.2 um of its group's point.

Results
-------

::

   SIGNOFF PASS ifu_thread: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   spares      PASS ifu_thread: 75 spare cells in 5 groups, worst spread 3.18 um, worst coverage distance 35.77 um
   spares      PASS ifu_top: 285 spare cells in 19 groups, worst spread 2.56 um, worst coverage distance 39.00 um
   rules       zero exceptions to every rule (both levels)
   scan        PASS ifu_thread: 6 chains, 3892 bits; PASS ifu_top: 28 chains, 18919 bits; no SRAM enabled
   xcheck      XCHECK PASS
   floorplan   all checks passed (both levels); partition utilization 55.20 %
   flat        func slow setup: 22.4 ps registers, 30.1 ps ports; func fast hold: 10.1 ps registers, 7.6 ps ports

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ifu_thread`` R09
     - ``ifu_thread`` R10
     - ``ifu_top`` R09
     - ``ifu_top`` R10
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
on a shift link; its input delay is held at 0 by the specification's limits.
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
     - ``ifu_thread`` R10
     - ``ifu_top`` R09
     - ``ifu_top`` R10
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
     - ``ifu_thread`` R10
     - ``ifu_top`` R09
     - ``ifu_top`` R10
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

Metal-only change trial
-----------------------

``make eco-trial`` applied ``tests/eco/inverter_pair.changes`` to a copy of
the recorded partition: the two spare inverters of the ``aligner`` group in
series into the ``D`` input of ``u_front.dp_ops[167]``. The stage added,
moved, resized and removed no cell, rerouted four nets (the old ``D`` net,
the two new nets and the group's tie net) and left no routing violation::

   eco: 32463 cells, 0 added, moved, resized or removed
   eco: 0 routing violations
   eco: 4 nets rerouted, 0 of them not in the list

``signoff run signoff/ifu_thread_eco.toml --only frozen,equiv,timing`` on
the result passed: ``base_layers``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and ``ports`` with 0 changes (0 cells added, removed, resized
or moved, 4 nets rerouted), the changed netlist proved equal to the
partition's synthesis, and setup and hold slack the same as the base's
(+69.7 ps and +4.8 ps). Its other checks were not run. The same stage on the
T2 partition had passed the same checks.

Other checks
------------

``make handoff`` first failed on this build: the top's stand-alone fast
hold, +11.50 ps on ``line_data[50]`` to ``u_line_buffer.spare_data[50]``,
differed from sign-off's +12.68 ps by -1.18 ps, past the 1 ps that the check
allowed. The hand-off constraints refer ``clk`` to
``u_line_buffer.spare_data[121]``, chosen for both corners, which lies
1.0 ps before the mean at the fast corner, where sign-off takes
``spare_ch_p2_sdfh_0``, right at the mean. The check now allows that stated
distance on top of the 1 ps, and passed at both levels in all eight
sessions.

``make check-cases`` first failed on ``flat-reference-procedure``: the
copy of the flat timing script that counts the partitions' flops chose
``u_thread3/u_front.u_align_queue.g_line[5].stored[251]`` at 188.2 ps, near
the top's mean on this build, and the port paths still met hold by 1.3 ps.
Flat timing now fails when its reference arrives more than 1 ps from
sign-off's reference; in the four sessions on this build they agree to
0.00 ps. *Medaka-IFU own checks* describes both changes.

``make hold-paths`` followed all 3,776 shift links from flops and the 6 from
the ``scan_in`` ports, and counted 888 hold buffers in the partition (300 at
SRAM inputs, 228 after ports, 168 on shift paths and 192 on other paths in
its own classes).

Pictures
--------

``pictures/r10_ifu_thread_spares.png`` and ``pictures/r10_ifu_top_spares.png``
show each level's cells in grey, its macros and partitions dark, its spares
in red, and the 40 um reach of each group's point as a diamond.
