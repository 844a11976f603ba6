=====================
Medaka-IFU own checks
=====================

The sign-off command judges each level. The checks below cover what it does
not measure, and each was seen to fail once on a bad input. Their results are
in the run records.

Manufacturability rule report
-----------------------------

``make rules`` reads each routed database with ``scripts/rule_report.tcl`` and
lists the exceptions to each rule of the specification: clock nets above the
last buffer level on other layers than the level allows, cells with five or
more signal pins without a free site on each side, and any wire or via on a
reserved track (every fourth M7 track over the top's outline, every fifth M6
track over the partition). Zero exceptions are required for each rule. The
report was seen to fail all three rules on a copy with a strap on a reserved
M6 track and a scan flop pushed against its neighbour.

Floorplan and scan check
------------------------

``make check-floorplan`` reads each placed level with
``scripts/check_floorplan.tcl`` and holds it to the floorplan: utilization,
macro corners, orientations and keep-outs, pin sides and layers, the reserved
tracks, padding, and the scan chains. At the top it also checks the notch, the
partitions' places and channels, and that the die is the outline at RTL freeze
(261.12 by 226.56 um). That last test was seen to fail when given a frozen
height of 220 um.

Scan shift simulation
---------------------

``make scan-sim`` traces every chain in the routed netlist of each level from
``scan_in`` through the scan flops to ``scan_out`` with
``scripts/scan_shift.py``, and fails on a broken, forked or looping chain, a
chain of more than 800 flops, a chain with more than one clock, a scan flop on
no chain or a missing chain. It then shifts a seeded random stream through
every chain at 10 ns with ``scan_en`` and ``test_mode`` high, checks every
``scan_out`` against it (ASAP7's scan flops invert, so each chain's parity is
taken from the trace), and checks that no SRAM enable is ever high while
``scan_en`` is high. It was seen to fail on a copy with one scan input
reconnected, on a tag SRAM enable tied to a live signal, and on a clock gate
whose test pin was not held in shift.

Flat timing
-----------

``make flat-timing`` reads the top's and the partition's final netlists, links
the top flat with the partition's netlist in each copy, reads each level's
parasitics (the partition's once for each instance), and times setup at the
slow corner and hold at the fast corner in each mode, one corner a session.
Register paths and port paths are both judged, the port paths against the
budgets in the top's SDC for the mode. A session fails on negative slack on
either, on a missing file, on a cell without timing and on more than ten
loaded nets without parasitics.

Each port budget is referred to the clock arrival at one register, the one
nearest the mean arrival of its clock. At the top's sign-off the partitions and
SRAMs are macros, so the mean counts the top's own registers alone. Flat, the
SDC's ``at_mean_arrival`` would also count every partition flop and SRAM, and
its choice would move to a partition flop whose clock arrives 40 to 65 ps
earlier. The script therefore reads a copy of the SDC in which each
``at_mean_arrival`` call goes to its own procedure. That procedure makes the
same choice among the registers outside ``u_thread*``, leaves the SRAMs out,
and prints the pin, its arrival and the mean. The SDC files are not changed.

On the R06 top the script chose the sign-off's reference pins, and their
arrivals agree with the sign-off's to 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Corner
     - ``clk``
     - ``hclk``
   * - slow
     - ``u_line_buffer.credit[2]$_SDFF_PP1_/CLK``, 390.2 ps
     - ``u_fabric_reset.second_stage$_DFF_PN0_/CLK``, 69.2 ps
   * - fast
     - ``u_line_buffer.credit[3]$_SDFF_PP0_/CLK``, 247.7 ps
     - ``u_ahb_slave.access_write_data[19]$_DFFE_PP_/CLK``, 41.6 ps

The four sessions passed with these worst slacks:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Session
     - Register paths
     - Port paths
   * - ``func`` setup, slow
     - +25.6 ps
     - +25.7 ps
   * - ``func`` hold, fast
     - +6.5 ps
     - +6.2 ps
   * - ``shift`` setup, slow
     - +8914.6 ps
     - +3475.3 ps
   * - ``shift`` hold, fast
     - +6.5 ps
     - +6.2 ps

The port check was seen to fail on a copy of the script whose procedure kept
the partition flops and SRAMs. It then chose ``u_thread0/u_front.dp_ops[207]``
for ``clk`` at the fast corner, as the SDC's own call does, and the fast
``func`` session failed with a hold slack of -34.3 ps on 543 port endpoints.
The worst of them, from ``line_data[242]`` to
``u_line_buffer.head_data[242]``, was launched at 190.8 ps instead of 231.3 ps.
With the top's reference that path meets hold by 6.2 ps, the top's sign-off
figure.

Four-state check
----------------

``make xcheck`` runs a short simulation of ``ifu_top`` in four states, with the
top's synthesized netlist and the partition's netlist in all four places. Every
register and SRAM word starts unknown, and both resets are asserted from time
0. A level whose netlist has not been built runs from its RTL, and the target
prints which source it used.

From the fourth ``clk`` cycle of the reset on, the testbench
(``tb/ifu_xcheck_tb.sv``) samples the control outputs in the middle of every
half cycle of both clocks. These must never be unknown or floating:

* ``fetch_valid``, ``line_ready``, ``issue_valid``, ``hreadyout`` and ``hresp``,
* ``fetch_tid`` while ``fetch_valid`` is high, and ``issue_tid`` while
  ``issue_valid`` is high.

After the reset, the testbench enables all four threads with the decoded-packet
caches on, returns lines of one-word packets six cycles after each request,
holds ``issue_ready`` low in about one cycle in eight and redirects a thread to
its start after about one packet in 32. It invalidates the caches once and
resets the core alone once during traffic. The run passes when no sample is
unknown and at least 1,000 packets were accepted. The last line is
``XCHECK PASS`` or ``XCHECK FAIL`` with the reason.

The kit has Verilog models of its RVT cells only. ``scripts/xcheck_cells.tcl``
writes a wrapper for each LVT and SLVT name that instantiates the RVT model of
the same function, into ``build/xcheck/cells.v``. The SRAMs use the models in
``models/``. Timing checks and cell delays are off, so the check says nothing
about glitches or hold.

The check was seen to fail on a copy of the top's netlist in which
``fetch_valid`` was driven unknown. Data outputs (``fetch_pc``,
``issue_packet``, ``hrdata``) are not checked, because datapath registers have
no reset.
