R03 partition clock tree and SRAM clocks
========================================

The partition was carried from placement to GDS for the first time, with
scan chains stitched by location (six chains of 628 and 629 flops), the clock
trunks on M5 and M6 and timing repair after the tree.

The first route came out with 139.8 ps of clock skew (latencies from 78 to
218 ps) and 2,565 hold buffers. Both SRAM clock gates sat on the root net,
so the SRAMs were clocked about 150 ps before the flops that feed them. The
tree builder's skew was then bounded to 40 ps and the SRAM clock gates were
detached before the tree and reconnected to the nearest register leaf net
after it. Skew fell to 13.1 ps (latencies 157 to 170 ps). The hold buffers
stayed near 2,560, which matches the budget of about five on each SRAM input
and one for every four scan flops.

The first whole sign-off of that layout failed four checks on one cause:

::

   final/test=workload fail ... redirect at cycle 397 to a cached packet took 24 cycles, above 5
   registers fail 2 of 3775 registers' next states differ from the synthesised netlist:
     u_packet_cache.u_packet_sram.u_clock_gate.u_icg, u_packet_cache.u_tag_sram.u_clock_gate.u_icg

The SRAM clock gates had been hung on a leaf net behind another clock gate,
so the SRAMs saw a clock only when that gate was open, and redirects missed.
The script now accepts only leaf nets that the root reaches through buffers
alone. The same run also failed ``sdc`` on ports without a driver, load and
shift budget, which the partition's sign-off configuration now gives. A
slack and electrical run then failed ``port_buffers`` on four scan outputs,
and each chain now gets a buffer at its ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - After the fixes
   * - Clock skew
     - 139.8 ps
     - 13.1 ps
   * - Setup at SS, flow
     - +15.2 ps
     - +18 ps (sign-off slack run)
   * - Hold at FF
     - +8.4 ps
     - +10.9 ps

A further try that moved trunk buffers away from their drivers raised the
clock-trunk rule exceptions from 1 to 3 and cut setup to +12.2 ps, and was
reverted.
