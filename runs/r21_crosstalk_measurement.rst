R21 crosstalk inputs on release 2.0's layouts
=============================================

This run measured the inputs of the crosstalk analysis on release 2.0's
routed layouts (run R20's build) before any fix. Only the coupled
extraction and the bound on coupling outside each level were run. The delay
bound, the glitch bound and the comparison top built with the router's noise
cures on were not finished, so no crosstalk slack or glitch figure exists
yet, and release 2.0's layouts are unchanged.

Coupled extraction
------------------

``make crosstalk-extract`` (commit 54f1149, rerun at 12c693c) extracts each
level with the platform's rules, resistances from the technology LEF and
every coupling of 0.001 fF or more kept. The rules hold one corner, so the
slow and fast files carry the same extraction. Both levels took 21 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Total capacitance, own
     - Total capacitance, sign-off's
     - Difference
   * - ``ifu_thread``
     - 13,220
     - 16.7 pF
     - 16.5 pF
     - +1.2 %
   * - ``ifu_top``
     - 14,146
     - 58.2 pF
     - 57.0 pF
     - +2.1 %

The per-net comparison and the slack at a coupling factor of 1 against
sign-off's were not run. Each coupling is written once, in one of its two
nets, so a bound must ground it on both.

Coupling outside each level
---------------------------

``make crosstalk-external`` (commit 0ab5d55) bounds the coupling that each
level's own extraction cannot see, from both routed DEFs and the rule
tables. Side coupling next to a reserved track is 0.123 fF/um on M6 and M7
at 0.032 um, and a crossing counts 0.096 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Source
     - Nets
     - Total
     - Largest
   * - ``ifu_thread`` (four copies)
     - chip routes on reserved M6
     - 805
     - 3,138.6 fF
     - 7.628 fF (``clknet_0__04072_``)
   * - ``ifu_thread``
     - the top's M7 above
     - 2,057
     - 1,109.6 fF
     - 1.364 fF (``_03773_`` in ``u_thread3``)
   * - ``ifu_top``
     - chip routes on reserved M7
     - 1,549
     - 6,609.5 fF
     - 22.692 fF (``net4948``)
   * - ``ifu_top``
     - chip routes on reserved M6, crossed
     - 464
     - 664.4 fF
     - 2.839 fF (``net4948``)
   * - ``ifu_top``
     - partition wires below
     - 457
     - 1,109.6 fF
     - 1.364 fF (``net4720``)

The line buffer's nets into the partitions take the most at the top: 472
nets beside reserved M7 tracks with 2,245.2 fF (largest 16.3 fF). The top's
clock nets have 71.6 fF beside reserved M7 tracks (largest 13.7 fF on
``clknet_2_0_0_clk``).

Pictures
--------

The routed pictures with wires drawn are ``pictures/r21_ifu_thread_wires.png``
and ``pictures/r21_ifu_top_wires.png``, and the top's wire density per layer
(M2 to M7, 1.28 um tiles) around the notch is
``pictures/r21_ifu_top_density.png``. They were made by ``make
wire-pictures`` at commit 09ae5a3. The densest tiles are M4 46 % and M6
45 %.

Comparison top with the noise cures on
--------------------------------------

Release 2.0's top was built again with only the router's noise cures on (at
eight threads). The global-route repair found 4,800 nets to cure and put in
11,297 buffers. The top came to 24,899 cells (release 2.0: 12,447) and
14.9 % SLVT. Sign-off's timing group alone gave setup +16.9 ps and hold
+9.4 ps, and failed its clock and electrical checks. The crosstalk analysis
was not run on it.

What was not run
----------------

* The delay bound, the glitch bound and their make targets in ``make
  signoff``.
* The noise thresholds of flops and clock gates: their circuit simulations
  stall in the first picoseconds. Only ``INVx1`` has a threshold (0.328 V
  for a high glitch, 0.370 V for a low one, at FF and 0.77 V).
* Any fix, and the hold margin of the line buffer's input-port paths.
