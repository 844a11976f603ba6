R22 crosstalk delay bound on release 2.0's layouts
==================================================

This run measured the crosstalk delay bound of the own checks (*Medaka-IFU
own checks*, section *Crosstalk delay bound*) on release 2.0's layouts,
before any fix. The layouts were rebuilt from commit fd04455, whose flow
settings are release 2.0's, with ``make THREADS=8 signoff``. Every step
passed there, and both levels were SIGNOFF PASS with the same slacks as run
R20. The analysis ran at commit 337316d with
``make crosstalk-extract crosstalk-external crosstalk-delay``
(``XTALK_DELAY_JOBS=6``, 7 minutes).

Extraction against sign-off's
-----------------------------

With the platform's via resistances, the own extraction times the same
wires as sign-off's. With every coupling grounded, each session's worst
slack is within 0.8 ps of the one that sign-off's parasitics give in the
same session (2.5 ps on the top's ``shift`` setup, whose slack is 3.5 ns).

.. list-table::
   :header-rows: 1

   * - Level
     - Total capacitance, own against sign-off's
     - Nets of 1 fF or more
     - Median error
     - 95th percentile of the error
   * - ``ifu_thread``
     - 25.07 pF against 24.53 pF (+2.2 %)
     - 5,338
     - +1.8 %
     - 5.9 %
   * - ``ifu_top``
     - 92.52 pF against 88.81 pF (+4.2 %)
     - 6,868
     - +3.4 %
     - 9.9 %

The partition's nets have 8.34 pF of coupling against 8.38 pF to ground,
and the top's 34.30 pF against 23.93 pF, so switching neighbours can move
most nets' load by half or more. The outside coupling of run
R21 adds 1.45 pF to the partition (its largest copy per net) and 8.38 pF to
the top.

Bound
-----

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup WNS, bound (grounded)
     - Setup TNS, failing
     - Hold WNS, bound (grounded)
     - Hold TNS, failing
     - Setup skew, bound (grounded)
   * - ``ifu_thread`` ``func``
     - -290.3 (+42.6) ps
     - -87,688.7 ps, 929
     - -50.1 (+9.2) ps
     - -29,237.3 ps, 2,387
     - 212.0 (158.9) ps
   * - ``ifu_thread`` ``shift``
     - +6,087.2 (+6,270.4) ps
     - 0, 0
     - -50.5 (+9.2) ps
     - -30,246.8 ps, 2,386
     - 211.7 (158.9) ps
   * - ``ifu_top`` ``func``
     - -841.6 (+81.0) ps
     - -246,465.1 ps, 1,240
     - -168.5 (+12.3) ps
     - -133,460.0 ps, 2,255
     - 374.4 (216.7) ps
   * - ``ifu_top`` ``shift``
     - +3,056.5 (+3,490.1) ps
     - 0, 0
     - -169.3 (+12.3) ps
     - -152,018.1 ps, 2,515
     - 375.8 (216.7) ps
   * - flat ``func``
     - -841.5 ps registers, -495.5 ps ports
     - 3,941 and 1,333 failing
     - -110.7 ps registers, -168.5 ps ports
     - 4,201 and 996 failing
     - 
   * - flat ``shift``
     - +8,047.5 ps registers, +3,056.5 ps ports
     - 0
     - -111.5 ps registers, -169.3 ps ports
     - 4,380 and 1,311 failing
     - 

The windows dropped little. In the partition 47,964 aggressor sides were
quiet (510.5 fF of 8.09 pF), and in the top 26,242 (535.3 fF), so the
bound with every aggressor switching is within 7 ps of the final one. Most
data nets of one region switch in the same part of the cycle, and a
window that spans a whole cone of logic meets the windows of its
neighbours. Faster aggressors matter on 3,552 partition nets and 4,938 top
nets (0.1 fF or more added), 2.75 pF and 10.61 pF in all.

Setup at ``func`` by group, final bound:

.. list-table::
   :header-rows: 1

   * - Group
     - Partition WNS (failing)
     - Top WNS (failing)
   * - ``lb``
     - +129.5 ps (0)
     - -224.9 ps (20)
   * - ``pk``
     - -113.5 ps (22)
     - -743.7 ps (8)
   * - ``rd_cfg``
     - -70.9 ps (44)
     - -661.2 ps (47)
   * - clock
     - -215.7 ps (18)
     - -103.9 ps (2)
   * - scan
     - none
     - -507.7 ps (19)
   * - reset
     - none
     - -297.4 ps (5)
   * - other
     - -290.3 ps (845)
     - -841.6 ps (1,139)

Hold at ``func`` by group: partition ``lb`` -25.5 ps (1,789), ``pk``
-20.2 ps (5), ``rd_cfg`` -9.8 ps (6), scan -50.1 ps (199), other -17.4 ps
(388); top ``lb`` -58.8 ps (874), ``pk`` -62.1 ps (4), ``rd_cfg`` -44.1 ps
(25), scan -168.5 ps (48), reset +13.7 ps, other -158.5 ps (1,304).

Causes
------

The top's worst path runs from ``u_redirect_input.rd_valid[3]`` through
long wires to ``u_issue_scheduler.issue_packet[134]``. Under the bound its
launch clock arrives at 458.1 ps against 191.1 ps at the capture flop (with
175.8 ps of common path taken back), and two of its nets carry 133.2 fF and
71.7 fF, an ``AO32x1`` driving the second with a 899 ps edge. The victims
on the worst paths have 83 % to 90 % of their capacitance as coupling, such
as ``net5628`` (ground 7.1 fF, coupling 37.0 fF, outside 13.8 fF). The
partition's worst path is of the same kind: ``dp_pc[30]`` drives 26.9 fF
from an ``SDFHx1`` with a 335 ps edge under the bound.

The outside wires weigh heavily because each counts with a step edge. With
the outside coupling left out (same commit, ``func`` only), the bound is
-106.8 ps setup and -25.0 ps hold at the partition and -641.7 ps and
-90.3 ps at the top.

The clock trees move too: the skew under the bound is 53 ps larger at the
partition and 158 ps larger at the top for setup, and the top's clock nets
beside reserved M7 tracks carry 71.6 fF from the chip's assumed routes.

Not run or not judged
---------------------

The glitch bound is recorded apart. No refinement by logical correlation
was made. The bound's edge-ratio factors between 2 and 3 are the project's
model, not a proof, and every outside wire is counted as a step, which no
chip route will be.
