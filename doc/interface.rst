====================
Medaka-IFU interface
====================

Medaka-IFU sits between the DSP's instruction cache and its execution slots.
It asks the cache for 32-byte lines, one request a cycle for the four threads
together, and issues one decoded packet a cycle to execution, which answers with
redirects. A small AHB-Lite slave on the fabric clock gives software its
configuration registers. This document gives what you see at the ports and
registers. How the block works inside, the instruction encoding and the op
format are given in *Medaka-IFU specification*.

Ports
=====

A budget is counted from the mean clock arrival at the registers. For an input
it is the time that the driving side uses after the edge (input delay), and for
an output the time that the receiving side needs before the next edge (output
delay). Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
4 fF. In ``shift`` every port has 3.0 ns each way.

.. list-table::
   :header-rows: 1
   :widths: 19 6 7 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - core reset, active low, asynchronous
   * - ``fetch_valid``
     - out
     - 1
     - ``clk``
     - 445 ps
     - a fetch request is presented
   * - ``fetch_pc``
     - out
     - 32
     - ``clk``
     - 445 ps
     - address within the wanted line
   * - ``fetch_tid``
     - out
     - 2
     - ``clk``
     - 445 ps
     - thread of the request
   * - ``fetch_ready``
     - in
     - 1
     - ``clk``
     - 390 ps
     - the cache accepts the request at this edge
   * - ``line_valid``
     - in
     - 1
     - ``clk``
     - 390 ps
     - a line is offered
   * - ``line_data``
     - in
     - 256
     - ``clk``
     - 390 ps
     - the line, the word at byte offset ``4n`` in ``[32n+31:32n]``
   * - ``line_tid``
     - in
     - 2
     - ``clk``
     - 390 ps
     - thread of the line
   * - ``line_ready``
     - out
     - 1
     - ``clk``
     - 445 ps
     - the block takes the line at this edge
   * - ``issue_valid``
     - out
     - 1
     - ``clk``
     - 555 ps
     - a decoded packet is presented
   * - ``issue_packet``
     - out
     - 256
     - ``clk``
     - 555 ps
     - the packet, see *Packets*
   * - ``issue_tid``
     - out
     - 2
     - ``clk``
     - 555 ps
     - thread of the packet
   * - ``issue_ready``
     - in
     - 1
     - ``clk``
     - 610 ps
     - execution accepts the packet at this edge
   * - ``redirect_valid``
     - in
     - 1
     - ``clk``
     - 610 ps
     - one redirect in each cycle in which it is high
   * - ``redirect_pc``
     - in
     - 32
     - ``clk``
     - 610 ps
     - ``[31:2]`` the target, ``[1:0]`` the issue tag of the causing packet
   * - ``redirect_tid``
     - in
     - 2
     - ``clk``
     - 610 ps
     - thread of the redirect
   * - ``hclk``
     - in
     - 1
     -
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - none
     -
     - fabric reset, active low, asynchronous
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - 1.0 ns
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - 1.0 ns
     - byte address, ``[11:2]`` selects the register
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - 1.0 ns
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1.0 ns
     - write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - 1.0 ns
     - transfer size, only ``3'b010`` (word) is served
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - 1.0 ns
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - 1.0 ns
     - the bus's ready, the previous transfer has ended
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - 1.0 ns
     - this slave's ready
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 1.0 ns
     - ERROR when high
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - 1.0 ns
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - held at 0
     - scan shift enable, 0 outside test
   * - ``test_mode``
     - in
     - 1
     -
     - held at 0
     - test mode, 0 outside test
   * - ``scan_in``
     - in
     - 28
     - per chain
     - 555 ps, 1.25 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 28
     - per chain
     - 555 ps, 1.25 ns
     - scan chain outputs

Bits ``[26:0]`` of ``scan_in`` and ``scan_out`` belong to chains on ``clk`` and
have 555 ps in ``func``. Bit 27 belongs to the chain on ``hclk`` and has
1.25 ns. Bits ``[5:0]`` are thread 0's chains, ``[11:6]`` thread 1's,
``[17:12]`` thread 2's, ``[23:18]`` thread 3's, and ``[26:24]`` the top's
``clk`` chains. In ``shift`` the tester drives ``clk`` and ``hclk`` at 10 ns with
``scan_en`` and ``test_mode`` high.

Handshakes
==========

A valid and ready pair makes a transfer at each rising edge at which both are
high. The block's valid and ready outputs come from registers, and apart from
the reset pins none of them depends on an input in the same cycle.

Fetch request
-------------

The block presents ``fetch_valid`` with ``fetch_pc`` and ``fetch_tid`` and holds
them unchanged until an edge at which ``fetch_ready`` is high. It never
withdraws a request except at a core reset. The first two requests of a thread
after it restarts go ahead of the other threads' requests and leave their turns
as they were, and the rest share the port in round-robin order. A new request is
presented only while fewer than ten earlier requests are presented, accepted
without their line taken, or had their line taken at the last edge, so that a
restarted thread's line waits behind few others at the line-return port. While
the cache returns each line six cycles after it accepts the request, the bound
is never reached. The first request of a thread that has no line due may go
beyond it.

The first request of a thread after it restarts carries the restart PC itself,
which can be any word address. When a write to ``CONTROL`` enables a thread,
its first request is presented from the fourth ``clk`` edge after the write's
edge, so the cache can take it at the fifth, unless a request of another
thread comes first or a line that the thread requested before is still due.
Every later request carries the address of the next line (``fetch_pc[4:0]`` is
0), and the line after 0xFFFFFFE0 is at 0. A thread restarts when it is
enabled, at a redirect, at an invalidate, and when a loop or a cache miss
leaves its fetched lines unusable.

Line return
-----------

The cache offers a line with ``line_valid``, ``line_data`` and ``line_tid``, and
the block takes it at an edge at which ``line_ready`` is high. ``line_ready``
is high at every edge out of the core reset, so a line is taken at the first
edge at which it is offered. The block makes no assumption about a line
that is withdrawn before it is taken.

A packet waits only for the lines that hold its words. A packet that ends in
the last word of a line is issued without the thread's next line, and only a
packet that crosses into that line waits for it. A slow return therefore never
holds back the packets before it, such as a branch that leaves the line.

Issue
-----

The block presents ``issue_valid`` with ``issue_packet`` and ``issue_tid`` and
holds them unchanged until an edge at which ``issue_ready`` is high. It never
withdraws a packet except at a core reset.

The threads take turns at the issue port in round-robin order, and the turn
moves on past each thread served and past a thread whose redirect is sampled
in its turn. A thread with a packet ready therefore waits
for at most one packet of each other thread. Only the target packet of a
redirect that hit the decoded-packet cache goes ahead of the turn. At an edge
that samples a redirect of a thread, no packet of that thread enters the issue
port, and the next packet in that order enters in its place, so the port is
not left empty while another thread has a packet ready.

Packets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Contents
   * - ``[31:2]``
     - the packet's PC ``[31:2]``
   * - ``[1:0]``
     - the issue tag, the packet's sequence number in its thread modulo 4
   * - ``[87:32]``
     - slot 0
   * - ``[143:88]``
     - slot 1
   * - ``[199:144]``
     - slot 2
   * - ``[255:200]``
     - slot 3

Each slot holds a 56-bit op, and an unused slot is zero. The tag counts every
packet of the thread issued since the core reset, the stale packet of a
redirect included. An illegal packet (cut, or with an illegal op) has slot 0's
unit field at 15, and execution traps on it.

Redirect
--------

Each cycle in which ``redirect_valid`` is high is one redirect for thread
``redirect_tid``. There is no ready, and a redirect can come every cycle.
``redirect_pc[31:2]`` is the target and ``redirect_pc[1:0]`` is the issue tag
of the packet that caused it. The block uses the tag to restore the thread's
hardware-loop state as it was after that packet. A redirect of a thread that is
disabled, or whose enable rises at the same edge, is ignored.

AHB-Lite
--------

The slave follows AMBA 3 AHB-Lite with 32-bit data.

* An access starts when ``hsel``, ``hready`` and ``htrans[1]`` are high at an
  edge. NONSEQ and SEQ are each one access, and IDLE and BUSY get OKAY with no
  wait state.
* Only word accesses are served. A different ``hsize`` gets the two-cycle ERROR
  response and writes nothing. ``haddr[1:0]`` are ignored.
* Each served access crosses to ``clk`` and back, with ``hreadyout`` low for
  about six ``hclk`` cycles. Read data is valid in the cycle in which
  ``hreadyout`` rises.
* Addresses outside the register map read 0, ignore writes and get OKAY.

Registers
=========

The registers are on ``clk``, at word-aligned byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 12 17 14 13 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4D454401``
     - constant
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0
     - ``[3:0]`` thread enable, ``[8]`` cache enable, ``[15:12]`` cache
       disable of threads 0 to 3 (release 1.3 on)
   * - ``0x008``
     - ``INVALIDATE``
     - W1, RO
     - 0
     - write 1 to ``[0]`` to invalidate all four caches, read ``[0]`` is 1
       while any cache is initializing
   * - ``0x00C``
     - ``FETCH_LEAD``
     - RW
     - 8
     - ``[5:0]`` lines, a write of 0 stores 1 and one above 32 stores 32
   * - ``0x010`` to ``0x01C``
     - ``START_PC0`` to ``START_PC3``
     - RW
     - 0
     - ``[31:2]`` start PC of thread ``n``, ``[1:0]`` read 0
   * - ``0x020``
     - ``ISSUED``
     - RO, write clears
     - 0
     - packets accepted at the issue port, wraps
   * - ``0x024``
     - ``HITS``
     - RO, write clears
     - 0
     - accepted packets that came from the decoded-packet cache, wraps

Bits that the table does not name read 0 and ignore writes. A write to a
read-only register has no effect, except that any write to ``ISSUED`` or
``HITS`` clears it.

* ``CONTROL[n]`` rising starts thread ``n`` at ``START_PCn`` with its loop state
  cleared. ``START_PCn`` is read only at that edge. ``CONTROL[n]`` falling stops
  the thread. At most two more packets of it are issued, the one at the issue
  port and one that the top takes at the next edge, and its lines still due are
  discarded.
* ``CONTROL[8]`` enables the four decoded-packet caches. While it is 0 every
  lookup misses and nothing is filled, and the contents are kept.
* ``CONTROL[12+n]`` disables the decoded-packet cache of thread ``n`` alone
  (release 1.3 on; in release 1.2 the bits read 0 and ignore writes). Thread
  ``n``'s cache is enabled when ``CONTROL[8]`` is 1 and ``CONTROL[12+n]`` is 0.
  A disabled thread's cache behaves exactly as all four do with ``CONTROL[8]``
  at 0: every lookup of that thread misses, nothing is filled, and the
  contents are kept, so that the entries are found again once the cache is
  enabled. The other threads keep their caches. The bits read back at their
  places and are 0 after a core reset. With ``[15:12]`` at 0 the block behaves
  as release 1.2 in every cycle.
* A write to ``CONTROL`` takes effect for all its bits at the ``clk`` edge at
  which it is performed, and each thread's cache follows its enable from the
  cycle after that edge. A lookup is made in one cycle and tested in the next,
  and it hits only if the thread's cache is enabled in the cycle in which it
  is tested. The lookups of a stream of hits and of a loop back are made only
  while the cache is enabled, but a redirect's lookup is made whatever the
  enable. A lookup that the edge finds in flight therefore misses when the
  write disables the cache, and a redirect that reaches the thread in the
  cycle before the edge that enables its cache can hit in the cycle after it.
  A fill is written in one cycle, and only if the cache is enabled in that
  cycle. The same holds for ``CONTROL[8]``. The bus does not show that edge,
  so the order of the write and a lookup or fill in flight is free. Either
  order gives the right packets, with one hit more or less.
* The edge of a write to ``CONTROL`` comes no earlier than the third ``clk``
  edge after the ``hclk`` edge that follows the one sampling the write's
  address phase, and more than three ``hclk`` cycles before the edge that
  ends the write with ``hreadyout`` high. When the write disables a thread's cache, the last
  packet of that thread counted in ``HITS`` is accepted at most 8 cycles
  after the edge, and so no later than the second ``clk`` edge after the
  write ends. This holds while ``issue_ready`` is high and no redirect of
  another thread hits its cache, and each cycle in which either happens can
  add one cycle.
* A write of 1 to ``INVALIDATE[0]`` clears all four caches. ``INVALIDATE[0]``
  reads 1 until every cache has finished, at least 64 cycles of ``clk``. It also
  reads 1 after a core reset, while the caches clear themselves.
* ``FETCH_LEAD`` bounds each thread's lines fetched ahead and not yet delivered.
  A new value applies from the next request and discards nothing.

Resets
======

Each reset must be held low for at least four cycles of its running clock.
``rst_n`` resets everything on ``clk``, and ``hresetn`` only the AHB-Lite slave.
Every valid and ready output is low from the moment its domain's reset is
asserted until its logic has left reset, two edges of its clock after the pin
rises.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Port
     - Core reset alone
     - Fabric reset alone
   * - Fetch request
     - ``fetch_valid`` low. A presented request is withdrawn. No request until
       a thread is enabled.
     - No effect.
   * - Line return
     - ``line_ready`` low. The cache must drop what it holds for the block.
     - No effect.
   * - Issue
     - ``issue_valid`` low. A presented packet is withdrawn and is not issued.
       No packet until a thread is enabled.
     - No effect.
   * - Redirect
     - Ignored. After the reset every thread is disabled, so redirects are
       ignored until a thread is enabled.
     - No effect.
   * - AHB-Lite
     - ERROR for every access, as below. An access waiting for its
       acknowledge ends with ERROR.
     - ``hreadyout`` low while the fabric logic is in reset, then ERROR for
       every access, as below.
   * - Registers
     - Reset values. ``CONTROL[15:12]`` is 0, so every thread's cache is
       again under ``CONTROL[8]`` alone, which is 0 too.
     - Kept, ``CONTROL[15:12]`` too. The threads run on, and their caches
       stay enabled or disabled as they were.

With ``test_mode`` high the reset pins reach the logic directly, without the
two edges, so that the tester controls every reset. While ``scan_en`` is low the
block then works as in functional mode, and you leave test with a reset held
for four cycles with ``test_mode`` low.

Let ``E1`` be the first ``hclk`` edge after the later of the two reset pins
has risen, ``E2`` the next one, and so on.

* An address phase sampled while the core is in reset gets ERROR.
* An address phase sampled at ``E1`` or ``E2`` gets ERROR. After a fabric reset
  it is recorded while the fabric logic is still in reset, held with
  ``hreadyout`` low and ``hresp`` OKAY, and answered with ERROR once the logic
  has left reset.
* An IDLE or BUSY sampled at the first ``hclk`` edge after ``hresetn`` rises
  gets OKAY after one wait state.
* An address phase sampled at ``E3`` to ``E15`` either gets ERROR or is
  served. The testbench accepts both.
* From ``E16`` on, every access is served.

These counts hold with ``clk`` at 900 MHz and ``hclk`` at 400 MHz or slower.

An access that gets ERROR has no effect. An access that a reset interrupts has
no lasting effect after a core reset, because the core reset restores every
register. After a fabric reset alone, a write that was interrupted may or may
not have been performed.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Situation
     - Outcome
   * - Redirect of thread T and a line of T at the line-return port, at the
       same edge or later
     - ``line_ready`` does not depend on the redirect. Every line of T
       requested before T's restart is taken and discarded, and no packet
       decoded from it is issued.
   * - Redirect of T and a request of T at the fetch port
     - A request presented when the redirect arrives stays presented until
       accepted. At most two requests of T made before the redirect are
       accepted after its edge, and their lines are discarded. The next request
       of T carries the target itself.
   * - Redirect of T and a loop back of T
     - The redirect wins. T's loop state is the one after the causing packet,
       so a loop-end packet that causes a redirect has counted its iteration,
       and loop backs of later packets have no effect.
   * - Redirect of T after an earlier redirect of T
     - The later one wins, whatever the spacing. Its tag restores the loop
       state, and no packet of the earlier target that was not accepted before
       its edge is issued, apart from the stale packet below.
   * - Redirect of T while a packet of T is presented and ``issue_ready`` is
       low at its edge
     - That packet stays presented and is accepted later (the stale packet).
       It is not from the target, and execution must discard it. It keeps its
       tag and counts in ``ISSUED``. The next packet of T accepted after it is
       the target packet, and no other packet of T is accepted in between.
   * - Redirect of T around a change of T's enable
     - A redirect that reaches T after its enable has fallen, or in the cycle
       in which it rises, is ignored. The bus does not show that cycle, so
       execution should not redirect a thread whose enable is changing.
   * - Redirect during a cache invalidate
     - The lookup misses, and the target comes from the instruction cache.
   * - Cache fill and redirect lookup on one cache in one cycle
     - The lookup wins and the fill is dropped. A lookup hits only on the exact
       PC, so this costs a later hit and never a wrong packet.
   * - Invalidate while threads run
     - From the ``clk`` edge at which the write is performed every lookup
       misses until ``INVALIDATE[0]`` reads 0, and each enabled thread fetches
       again from its next expected PC. At most two packets of each thread and
       the one at the issue port, decoded before that edge, are still issued. No packet decoded from a line
       fetched before the write is ever filled into a cache.
   * - Write to ``ISSUED`` or ``HITS`` at the ``clk`` edge at which a packet is
       counted
     - The clear wins and the packet is not counted. The bus does not show
       that edge, so during traffic a read returns a value between the counts at
       its address phase and at its response.
   * - Write to ``INVALIDATE`` while a cache is initializing
     - That cache starts its initialization again.
   * - Write to ``CONTROL`` and a lookup or fill of a thread whose cache
       enable it changes
     - The order is free, as in *Registers*. A lookup tested after the edge
       uses the new enable, and the packets are right in either order. A
       redirect of that thread sampled at the edge before the write's edge,
       or later, meets the new enable, and one sampled earlier meets the old
       one.
   * - Lines of different threads at the line-return port
     - Any interleaving is allowed.
   * - AHB-Lite access and a reset
     - As in *Resets*.

Integration requirements
========================

Execution
---------

* Sample each redirect at least one cycle after the edge that accepted its
  causing packet, and before the edge that accepts the fourth later packet of
  the same thread. The tag names one of the thread's last four packets issued
  since its latest enable, and an older one cannot be restored.
* Never let ``issue_ready`` depend on ``issue_tid`` or on the packet. Otherwise
  one stalled thread would block all four.
* Discard the stale packet, the one packet of the redirected thread that was
  presented and not accepted at the edge that sampled the redirect.
* Count a packet as issued only at an edge at which ``issue_valid`` and
  ``issue_ready`` are both high.

Instruction cache
-----------------

* Return, for each accepted request, the 32-byte line that contains
  ``fetch_pc``, exactly once, even when the block no longer wants it.
* Return the lines of each thread in the order of its requests. Lines of
  different threads may come in any order.
* Clear the requests and returns for this block on its core reset, so that no
  line requested before a core reset is offered after it. The testbench checks
  this with an assertion.

Bus fabric
----------

``hreadyout`` is low while the fabric reset is asserted and for two ``hclk``
edges after it. The AHB-Lite protocol expects a slave's ready to be high in
reset, so the interconnect must not take its bus ready from this slave during
reset, and its default slave must drive it then.

Software
--------

* Write ``START_PCn`` before setting ``CONTROL[n]``.
* After changing code, write 1 to ``INVALIDATE[0]``, wait until it reads 0 and
  then branch, so that no packet decoded from the old code is issued.
* The handler of an interrupt taken inside a hardware loop must not use
  hardware loops, neither loop setup nor loop-end marks.
* Write 0 to ``CONTROL[15:12]`` unless a thread's cache must be disabled.
  Software written for release 1.2 that writes ones there disables caches on
  release 1.3 and later. The ``ID`` register is the same in all of these
  releases, so software can tell a release with the disable only by writing a
  disable bit and reading it back.
* A disabled cache keeps its entries, so enabling it again finds those that
  the thread left. To drop them, write 1 to ``INVALIDATE[0]``, which clears
  all four caches.

Performance
===========

A redirect whose target hits in the decoded-packet cache reaches the issue port
within 5 cycles, counted from the edge that samples ``redirect_valid`` to the
edge that accepts the target packet, while ``issue_ready`` is high. The planned
latency is 4 cycles.

The sustained throughput is stated for the workload given in *Medaka-IFU
specification*, section *Workload and throughput*. Under that workload, where
the instruction cache returns each line six cycles after it accepts the
request, a redirect whose target misses the decoded-packet cache reaches the
issue port within 32 cycles, counted the same way.
