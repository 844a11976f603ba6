R12 per-thread cache disable as a metal-only change of the top
===============================================================

R12 makes the per-thread cache disable of the specification's Per-thread
cache disable section as a metal-only change of release 1.2's routed top and
records sign-off's figures of the changed top. The build ran from an empty
``build/`` at the pinned thread count of 8. ``make finish`` rebuilt both
release 1.2 levels with routed DEFs equal to run R11's byte for byte (MD5
``63fa5273`` for the top, ``0401ac7d`` for the partition). The change list was
then derived, applied with ``make eco-top`` and signed off with
``signoff/ifu_top_eco.toml``. Release 1.3 is built from the same sources in
run R13.

The path that the change splits
-------------------------------

In run R11 the top's worst setup path ran from ``u_config_regs.cfg_cache_enable``
to ``u_thread3/cfg_cache_enable``. From sign-off's report at SS::

  0.3388 ^ u_config_regs.cfg_cache_enable$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  0.4048 v u_config_regs.cfg_cache_enable$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  0.4258 ^ _08411_/Y (INVx1_ASAP7_75t_SL)
  ... eight buffers ...
  0.7192 ^ u_thread3/cfg_cache_enable (ifu_thread)
  0.7342   data required time
  0.0150   slack (MET)

The launch register's clock arrives through ten tree levels at 338.8 ps,
while the partition's clock pin is four levels down at 150.6 ps, and the data
crosses about 225 um of wire run. Run R09 kept no path report, and the path
was not among its three worst (+47.9 ps and more), so how much of the change
came from the clock was not measured.

Flat timing through the four partition pins, func at SS, before and after:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.2 (ps)
     - Changed top (ps)
   * - ``u_thread0/cfg_cache_enable``
     - +148.5
     - +249.9
   * - ``u_thread1/cfg_cache_enable``
     - +185.1
     - +315.2
   * - ``u_thread2/cfg_cache_enable``
     - +46.8
     - +256.9
   * - ``u_thread3/cfg_cache_enable``
     - +22.4
     - +301.3

The release 1.2 figures come from ``make flat-timing`` with ``FLAT_THROUGH``
on run R11's sign-off views, and the changed top's from ``make
eco-flat-timing``. After the change the pin of P3 is driven by
``spare_p3_e_sdfh_0`` through one spare inverter, and reaches it 287 ps
earlier. From flat timing, func at SS, in ps::

  Before:
    338.8 ^ u_config_regs.cfg_cache_enable$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    404.8 v u_config_regs.cfg_cache_enable$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    425.8 ^ _08411_/Y (INVx1_ASAP7_75t_SL)
    ... eight buffers ...
    712.8 ^ rebuffer10816/Y (BUFx3_ASAP7_75t_SL)
    736.7 ^ u_thread3/input12/Y (HB1xp67_ASAP7_75t_L)
  After:
    334.1 ^ spare_p3_e_sdfh_0/CLK (SDFHx1_ASAP7_75t_L)
    397.2 v spare_p3_e_sdfh_0/QN (SDFHx1_ASAP7_75t_L)
    425.7 ^ spare_p3_e_inv_1/Y (INVx1_ASAP7_75t_L)
    457.5 ^ u_thread3/input12/Y (HB1xp67_ASAP7_75t_L)

Both paths then run through the same partition logic to
``u_thread3/u_loop_state.speculative[83]``.

Trials
------

Each trial applied the list to a fresh copy of the routed top and ran
sign-off's frozen, equivalence, timing and electrical checks on it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change list
     - Result
   * - T1
     - 40 spares, no repeater
     - frozen, equivalence and RTL passed; the slew at
       ``spare_ch_p0_inv_0/A`` was 0.45 ns against 0.32 on thread 0's
       233 um next-enable net, and hold in ``shift`` at FF missed by 2.4 ps
       from ``rst_n`` to ``spare_config_sdfh_0/D``
   * - T2
     - a repeater in ``gap01`` and a buffer on the reset into ``config``'s
       disable flop
     - timing and electrical passed, setup +31.8 ps, hold +7.3 ps; sign-off
       counted one cell added, the tie-high of ``config``, whose output had
       been open
   * - T3
     - bit 14's OR without the tie-high, and a buffer on the reset into the
       disable flop that ``ahb`` drives
     - every goal on the cell counts at 0; the recorded build below

The change list's own comparison caught a plan with two write data bits
swapped only once it compared each register's cone over all its states:
random states alone had passed it (``make case-plan-swapped``).

Result
------

The change list (``runs/r12_changes.txt``, written by
``scripts/eco_changes.py``) makes 34 new nets and 115 connections on 42
spares in eight groups. The change stage added, moved, resized and removed no
cell and left no routing violation. It rerouted the changed nets and 104
neighbours, and left three nets of the old shared enable with their driver
alone.

The whole ``signoff run`` of ``ifu_top_eco`` gave SIGNOFF PASS with 30
checks passed, and with ``--record`` it wrote the figures into
``runs/signoff.csv``. A first whole run had failed only its ``levels`` check,
because the partition's sign-off folder in this build was a copy from run
R10's build, whose partition GDS differs from this build's in its time stamp
alone. The partition's own sign-off was then run in this build (SIGNOFF PASS,
29 checks) and the changed top's run repeated. The first run also left the
partitions' power out (18.3 mW), which is why its figures were not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top (R11)
     - Changed top (R12)
   * - Setup at SS
     - +15.0 ps, ``cfg_cache_enable`` to ``u_thread3``
     - +31.8 ps, ``redirect_valid`` to ``u_thread3/pk_take``
   * - Hold at FF
     - +12.7 ps, ``hwdata[30]``
     - +7.8 ps, ``rst_n`` to ``spare_config_sdfh_0/D`` in ``shift``
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     - 
     - 197
   * - Cell area
     - 2,698.7 um²
     - 2,698.7 um²
   * - Power at TT on the workload
     - 50.52 mW
     - 50.52 mW
   * - Static drop
     - 1.69 %
     - 1.69 %
   * - Mutants, coverage
     - 30 of 30 and 19 of 20; 99.7 % and 99.3 %
     - 30 of 30 and 19 of 20; 99.7 % and 99.3 %

The worst hold path is a new one, the synchronized reset into the disable
register of thread 2, and it keeps 7.8 ps with the spare buffer of
``config`` in it. The changed top's own checks all passed: the rule report
with zero exceptions (30 clock nets above the last buffer level, none off
M6/M7; none of the 1,020 reserved M7 tracks used), the spare check with the
change list (285 spares, 42 used as listed), scan shift through all 28 chains,
the four-state check on the patched synthesis, flat timing in both modes (func
+67.5 ps setup and +10.1 ps hold on register paths, +30.1 ps and +7.6 ps on
port paths) and the hand-off with its checks. The release 1.2 hand-off
stream that ``make eco-layers`` compares against, and the release 1.2 flat
timing figures above, came from run R10's build, whose DEFs are the same.

Mask layers
-----------

``make eco-layers`` on the two hand-off streams of the top:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Shapes before
     - Shapes after
     - Removed
     - Added
   * - M1
     - 19/0
     - 118,849
     - 118,880
     - 180
     - 211
   * - V1
     - 21/0
     - 139,070
     - 139,101
     - 180
     - 211
   * - M2
     - 20/0
     - 442,083
     - 442,473
     - 808
     - 1,198
   * - V2
     - 25/0
     - 180,988
     - 181,228
     - 253
     - 493
   * - M3
     - 30/0
     - 439,976
     - 440,574
     - 621
     - 1,219
   * - V3
     - 35/0
     - 101,466
     - 101,617
     - 109
     - 260
   * - M4
     - 40/0
     - 241,707
     - 242,136
     - 307
     - 736
   * - V4
     - 45/0
     - 75,050
     - 75,173
     - 64
     - 187
   * - M5
     - 50/0
     - 186,796
     - 187,173
     - 199
     - 576
   * - V5
     - 55/0
     - 53,358
     - 53,432
     - 36
     - 110
   * - M6
     - 60/0
     - 87,561
     - 87,827
     - 89
     - 355
   * - V6
     - 65/0
     - 15,913
     - 16,011
     - 14
     - 112
   * - M7
     - 70/0
     - 32,187
     - 32,334
     - 22
     - 169

Every other layer, V7 to M9 and every base layer, is the same, and no cell
other than a via is placed differently. A via's placement counts on each of
its layers, so the M1 changes are the landing pads of new V1 vias at cell
pins; the router's signal layers start at M2.

Not run
-------

No test pattern was generated for the eight spare flops that now hold
functional state, since the project has no pattern generation step (see the
integration notes). The project's own equivalence tool was not run on the
changed top; sign-off's equivalence and RTL checks are its proof.
