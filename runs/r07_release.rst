R07 release from a fresh clone
==============================

R07 is the release run of Medaka-IFU 1.0. It was built from a fresh clone
with an empty ``build/`` at the pinned thread count of 8. ``make finish``
built both levels from commit 9f6d79b's sources in 9.5 minutes. The record
below was committed next (f974828) and pulled into the same clone, and
``make signoff RELEASE=1`` then ran ``signoff run --release`` at both levels,
every own check and ``make handoff`` on that build without rebuilding it. The
routed DEFs of both levels were byte for byte those of an earlier build of the
same sources on this machine, from which the record had been written.

That first pass failed one step: the floorplan check still held the top's
notch obstructions to the old rule, 0.1 um back on every layer, and failed on
all nine layers. The check was brought to the flush rule (0ddd2a6), which
changes no build input, and ``make signoff RELEASE=1`` ran again on the same
build. Both passes gave the results below; the first took 43 minutes and
the second, which passed every step, 50.

Results
-------

::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record      18 of 18 (partition) and 19 of 19 (top) figures within 2 % of runs/signoff.csv
   ir          drop/VDD 1.7171 %, drop/VSS 1.7203 % at the top (at most 2); 0.30 % and 0.31 % in the partition
   mutants     all 30 of 30, control 19 of 20 at the top (survivor 93); 30 of 30 and 20 of 20 in the partition
   rules       zero exceptions to every rule (both levels)
   scan        PASS ifu_top: 28 chains, 18885 bits compared, no SRAM enabled
   xcheck      XCHECK PASS
   floorplan   all checks passed (both levels)
   flat        func slow setup: WNS 34.3 ps registers, 19.2 ps ports; func fast hold: 7.3 ps registers, 10.1 ps ports
   handoff     check PASS ifu_thread, PASS ifu_top; 8 standalone timing sessions within 0.7 ps of sign-off

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ifu_thread``
     - ``ifu_top`` (R06)
     - ``ifu_top`` (R07)
   * - Setup, func at SS
     - +34.3 ps
     - +10.8 ps
     - +10.6 ps
   * - Hold, worst corner and mode
     - +9.1 ps
     - +6.2 ps
     - +10.1 ps
   * - Static drop, VDD and VSS
     - 0.30 % and 0.31 %
     - 1.91 % and 1.76 %
     - 1.72 % and 1.72 %
   * - Placed cells (synthesized)
     - 17,546 (10,689)
     - 24,764 (6,832)
     - 23,560 (6,832)
   * - Cell area
     - 2,760.6 um²
     - 2,637.6 um²
     - 2,554.5 um²
   * - SLVT share
     - 1.5 %
     - 10.8 %
     - 9.2 %
   * - Power at TT, workload
     - 8.2 mW
     - 51.8 mW
     - 51.0 mW

The whole design has 93,744 placed instances (four partitions of 17,546 and
the top's 23,560), against the specification's estimate of about 106,000,
and 12 SRAM macros. Flat timing holds 2.8 ps less hold than the top's own
sign-off, on a path across a partition pin.

``make handoff`` wrote every view of both levels:

::

   handoff: wrote build/handoff/ifu_thread/ifu_thread.gds, 23732358 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread.lef, 199638 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread.v, 2115727 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread.pg.v, 3898582 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread_slow.lib, 1751673 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread_fast.lib, 1795631 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread_slow.spef, 27492319 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread_fast.spef, 27492319 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread.func.sdc, 3488 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread.shift.sdc, 2709 bytes
   handoff: wrote build/handoff/ifu_thread/ifu_thread_rules.rpt, 618 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top.gds, 66950246 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top.lef, 1643110 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top.v, 2340774 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top.pg.v, 8132496 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top_slow.lib, 2079212 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top_fast.lib, 2043646 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top_slow.spef, 41524017 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top_fast.spef, 41524017 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top.func.sdc, 5942 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top.shift.sdc, 4867 bytes
   handoff: wrote build/handoff/ifu_top/ifu_top_rules.rpt, 604 bytes

.. list-table::
   :header-rows: 1

   * - Standalone session
     - ``ifu_thread``
     - ``ifu_top``
   * - func, setup at SS
     - 34.29 ps (sign-off 34.29)
     - 9.97 ps (sign-off 10.60)
   * - func, hold at FF
     - 9.27 ps (sign-off 9.08)
     - 9.63 ps (sign-off 10.08)
   * - shift, setup at SS
     - 6291.07 ps (sign-off 6290.40)
     - 3488.23 ps (sign-off 3488.20)
   * - shift, hold at FF
     - 9.27 ps (sign-off 9.08)
     - 9.63 ps (sign-off 10.08)

Pictures: ``pictures/r07_ifu_top_routed.png`` and
``pictures/r07_ifu_thread_routed.png``.

CI (``.ci/run``) passed on a clean clone of the commit that adds this record,
in 7.5 minutes.

What was not run: LVS beyond sign-off's tracing (the kit has no LVS deck),
DRC outside sign-off's sampled windows, and any timing of the delivered views
with a chip's own parasitics. The SRAM views are typical only.

Changes since R06
-----------------

Static drop at the top
~~~~~~~~~~~~~~~~~~~~~~

Sign-off takes each partition's current (8.2 mW) at one node near its centre,
and the worst drop of each rail sat there. The current ran from the
partition's M6 straps through the via stacks to M8 and along M8 to the
nearest M9 strap, up to 6 um away. M9 carries only power, so its straps now
stand at half the mesh pitch, 6.4 um per rail, which costs no signal track.
The M8 path is then at most 3.2 um. The maps below are drawn by
``scripts/drop_map.py`` (``make drop-maps``) from sign-off's voltage tables,
R06 on the left and R07 on the right, from 0 (blue) to 2% (red). A
partition's node is the single dot near its centre, since its own grid is
judged at the partition.

.. image:: pictures/r07_drop_vdd.png

.. image:: pictures/r07_drop_vss.png

.. list-table::
   :header-rows: 1

   * - Rail
     - R06
     - R07
     - Worst point
   * - VDD
     - 1.91 %
     - 1.72 %
     - ``u_thread1``, the partition's node
   * - VSS
     - 1.76 %
     - 1.72 %
     - ``u_thread2``, the partition's node

The partition's own drop stayed at 0.30 % on VDD and 0.31 % on VSS.

The notch
~~~~~~~~~

The hand-off layout check found the R06 top's wires inside the notch: M2 to
M5 ran in the 0.1 um strip that the notch's routing obstructions left free
along its inner edges, up to 77 nm deep, with 14 vias. The obstructions are
now flush with the edges, and only M6 on the vertical edge and M7 on the
horizontal edge, the layers of the line and fetch pins, stand back. The
check passes on R07.

Pin regions that followed the earlier floorplan plan, the AHB-Lite pins in
the strip above P3 and the scan and clock pins in the issue strip, were
tried on the same build. They cost 42.6 ps of setup on the redirect path to
P3 (-42.6 ps in the flow), so the pin placer keeps its places and the
specification now describes the pins as built.

The flow's final timing against sign-off
----------------------------------------

The flow's final export read the SDC that the flow saved before routing, so
its port budgets counted from reference registers chosen on the unrouted
tree, and it read the extracted parasitics once for both corners. That gave
the -1.9 ps of R06 against sign-off's +10.8 ps. The export now reads each
corner's parasitics and the level's constraints on the routed tree, as
sign-off does.

A difference remains from the extraction. With the platform's rules, the
place and route tool's extraction gave the routed partition 18.27 pF of wire
capacitance where OpenROAD's, which sign-off uses, gave 16.62 pF on the same
layout. The flow is therefore the more pessimistic where a path's wires
count.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's final export
     - Sign-off
     - Worst path in both
   * - ``ifu_thread``
     - +28.1 ps
     - +34.3 ps
     - ``u_packet_sram`` ``rd_out[0]`` to ``u_packet_select.expected_pc[31]``
   * - ``ifu_top``
     - +11.6 ps
     - +10.6 ps
     - ``scan_in[5]`` to ``u_thread0/scan_in[5]``

Cells added after placement
---------------------------

``scripts/added_cells.tcl`` (``make added-cells``) compares the routed
partition with its placed DEF by instance name and sorts each new cell. A
hold buffer is followed through other hold buffers to the pin that it
delays.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um²)
     - Specification's estimate
   * - Clock tree buffers
     - 156
     - 37.1
     -
   * - Hold buffers on shift paths
     - 3,104
     - 257.4
     - 925
   * - Hold buffers, other register paths
     - 1,421
     - 124.3
     -
   * - Hold buffers after input ports
     - 612
     - 55.1
     -
   * - Hold buffers at SRAM inputs
     - 457
     - 37.6
     - 1,500
   * - Setup, slew and fanout buffers
     - 112
     - 10.1
     -
   * - Other new cells
     - 6
     - 1.0
     -
   * - All but fill and decap
     - 5,868
     - 522.7
     -

The hold buffers on shift paths are 3.4 times the estimate, almost one for
every scan flop (3,772). A shift path runs from one flop's output straight to
the next flop's scan input, and the flow repairs it to 15 ps past hold with
8 ps of uncertainty, against about 7 ps of hold time at FF. The chains are
stitched by place, across the clock gates' branches, so neighbours in a
chain often hang on different leaves of the tree, and their skew adds to
the need. Two changes would cut them: stitch each chain along the clock
tree's leaves, and give shift paths a smaller hold margin than functional
ones, since sign-off needs none beyond zero. The SRAM inputs took about a
third of the estimate; why was not analysed. Nothing was changed.

Exceptions at the top
---------------------

The specification's Timing section lists each of the top's twelve path
exceptions and four case-analysis settings with the endpoints that sign-off
found it covers, 1,894 in all. Each clock-to-clock exception starts and ends
on different clocks, and the reset exceptions start at the reset ports, so
none covers a path inside one clock, and there is no multicycle path.

Surviving mutants
-----------------

Control mutant 91 at the top stuck ``redirect || invalidate`` at 0 in thread
3's packet select. A packet could then pass packet select at the edge of an
invalidate, and fetch restarted twice. ``test=invalidate`` now requires each
running thread to restart fetch exactly once for one invalidate, and catches
it.

Control mutant 93 inverts thread 0's ``enabled`` in the detection of its
enable's fall, so the flush at a disable comes one cycle late and one more
fetch request of the next line may leave before it, whose line is then
dropped. It is not equivalent: in a run of 40 disables, thread 0 made 9
extra requests and issued the same packets. The interface specification says
that a falling enable stops the thread, not at which edge its fetch stops,
and the write's edge is not visible at the ports, so no check drawn from the
specification can tell the mutant from a legal design. It survives, and
control mutants stand at 19 of 20 against a bar of 14.

The bench also gained a check that a thread whose disable write has been
answered presents no new fetch request, and ``test=drop_bound`` was made to
reach its bound on every seed: it had failed on nine of the seeds 2 to 13,
because the storm thread did not reach 32 lines in its window while the
other threads refilled their fetch lead. The checks were not changed, and
seeds 1 to 240 pass.

Routing and checks not applicable
---------------------------------

Global routing left 2 tracks of overflow in the partition and 1,852 tracks
at the top, on 1,504 edges over the adjusted capacity, all with free tracks.
Detailed routing ended with no violation at either level.

Sign-off gave these checks as not applicable, with these reasons:

.. list-table::
   :header-rows: 1

   * - Check
     - Reason that sign-off prints
   * - ``frozen``
     - the configuration freezes nothing
   * - ``antenna``
     - the kit has no antenna rules
   * - ``rebuilt``
     - no [[rebuilt]] view is listed
   * - ``faults``
     - no [[fault]] is listed for this run
   * - ``levels``, partition only
     - no macro is a hardened block with a gds and no netlist

Worst setup paths
-----------------

These are the five worst endpoints of the ``clk`` group in sign-off's
functional setup report at SS, for each level.

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 40

   * - Level
     - Path
     - Slack
     - What limits it
   * - top
     - ``scan_in[5]`` to ``u_thread0/scan_in[5]``
     - +10.6 ps
     - The scan input's functional budget of 555 ps, and a route across the
       die from the right edge to P0 through ten buffers (287 ps).
   * - top
     - ``scan_in[17]`` to ``u_thread2/scan_in[17]``
     - +21.3 ps
     - The same budget and a long route to P2.
   * - top
     - ``u_thread3`` ``pk_data`` to ``u_issue_scheduler.issue_packet[119]``
     - +22.8 ps
     - P3's packet output drops over P2 to the issue strip.
   * - top
     - ``u_thread3`` ``pk_data`` to ``u_issue_scheduler.issue_packet[102]``
     - +25.5 ps
     - The same route.
   * - top
     - ``issue_ready`` to ``u_thread2/pk_take``
     - +27.2 ps
     - The input budget of 610 ps, the scheduler's take logic and the route
       into P2.
   * - partition
     - ``u_packet_sram`` ``rd_out`` to ``u_packet_select.expected_pc[31]``
     - +34.3 ps
     - The SRAM's clock-to-output (240 ps, with the 10% derate of its
       typical-only view) and the expected-PC adder behind it.
   * - partition
     - ``u_packet_sram`` to ``u_loop_state.speculative[75]``
     - +39.1 ps
     - The same SRAM read into the loop state.
   * - partition
     - ``u_packet_sram`` to ``u_packet_select.expected_pc[30]``
     - +43.8 ps
     - As the first.
   * - partition
     - ``u_packet_sram`` to ``u_loop_state.speculative[31]``
     - +43.9 ps
     - As the second.
   * - partition
     - ``iss_acc`` to ``u_loop_state.g_history[1]`` clock gate enable
     - +44.2 ps
     - The input budget of 780 ps into a clock gate's enable.

If slack were needed, the scan ports of each partition would be placed on
the edge nearest it (P0's on the bottom edge under it) or given a functional
budget of a whole core period, since they carry data only in shift. P3's
packet output would get a register stage in the strip above P3 or a route
on M7 held to the shortest way down. In the partition, the packet SRAM's
read would be registered before the expected-PC adder, at one cycle of
redirect-hit latency (4 of the 5 cycles allowed are used).
