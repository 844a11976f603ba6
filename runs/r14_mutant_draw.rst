R14 wider mutant draw and the tests that answer it
==================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic from one seed. R14 ran the same check at seeds 2 to 6 at
``ifu_thread`` and at ``ifu_top_eco``, whose RTL is the top's with the
per-thread cache disable, first on release 1.3's RTL and testbench (commit
f2c1ece) and then, with the RTL unchanged, on release 1.4's testbench
(commit e2d1aea). Each draw was ``signoff run CONFIG --only mutants --seed N
-j 3`` with its own output folder, two to five side by side. The default
draw is run R13's before and run R15's after.

Caught counts
-------------

.. list-table::
   :header-rows: 1

   * - Level, seed
     - All, release 1.3
     - All, release 1.4
     - Control, release 1.3
     - Control, release 1.4
   * - partition, 2
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 20 of 20
   * - partition, 3
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 20 of 20
   * - partition, 4
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
   * - partition, 5
     - 28 of 30
     - 30 of 30
     - 18 of 20
     - 20 of 20
   * - partition, 6
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20
   * - changed top, 2
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20
   * - changed top, 3
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 19 of 20
   * - changed top, 4
     - 28 of 30
     - 30 of 30
     - 17 of 20
     - 19 of 20
   * - changed top, 5
     - 24 of 30 (fails)
     - 26 of 30
     - 17 of 20
     - 18 of 20
   * - changed top, 6
     - 27 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20

At seed 5 the changed top failed sign-off's bar of 85 % with release 1.3's
testbench, which caught 24 of 30. The default draw gave the same counts in runs
R13 and R15: 30 of 30 and 20 of 20 at the partition, and 30 of 30 and 19 of
20 at the top and at the changed top, where control mutant 93 survives.

Survivors and their answers
---------------------------

Each survivor of release 1.3's draws is listed with the answer that it got.
*Test* names the run whose new phase catches it, and the seed's draw with
release 1.4's testbench shows it caught. *Free* means that the mutant
changes something that the interface leaves free, or nothing at the ports at
all in the runs named, and that a user would not expect the interface to fix
it. *Allowance* is sign-off's allowance for a long counter's upper bits.
No survivor was proved equal with the project's equivalence checker. Its
attempts on partition mutants 100 of seed 4 and 97 of seed 6 ended with a
difference at the packet SRAM's write data ``wd_in[87]``. For mutant 100 it
came from the synthesis of the changed copy and not from the mutant (see
Partition mutant 100).

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 42

   * - Level, seed, number
     - Place and change
     - Answer
     - What it changes, and the evidence
   * - partition 2, 94
     - aligner, ``start && head_clear`` stuck at 1 in ``needs_next``
     - test
     - A line whose last word ends no packet waits for the next line. Caught
       by the line-hold phase of ``test=invalidate``.
   * - partition 3, 98
     - packet select, ``active`` stuck at 1
     - test
     - A thread disabled while a loop runs from its cache keeps streaming
       hits. Caught by ``test=loop_redirects``, which disables and enables
       each thread inside wide loops.
   * - partition 4, 27
     - front, the align queue's reset lost on ``lb_credit``
     - free
     - ``lb_credit`` differs for one cycle inside a reset, while the line
       buffer is in reset too. A reset of at least four cycles, as the
       interface requires, clears it. No proof.
   * - partition 4, 100
     - loop state, reset value of ``speculative`` bit 15
     - free
     - The bit is ``start1[3]``, which is read only while loop 1's count is
       nonzero, and the loop 1 setup that makes it nonzero writes
       ``start1`` too. Proved for the loop state by ``make
       prove-loop-mutant``.
   * - partition 5, 0
     - packet cache, the invalidate sweep ends at entry 61
     - test
     - Entries 62 and 63 keep their tags after an invalidate. Caught by a
       phase of ``test=invalidate`` that branches to old packets of the last
       two entries after a code change.
   * - partition 5, 27
     - loop state, ``committed`` count bit 4 stuck at 0
     - test
     - A redirect caused by the stale packet restores a count 16 lower.
       Caught by ``test=loop_redirects``.
   * - partition 5, 98
     - aligner, ``start[5]`` stuck at 1 in ``needs_next``
     - test
     - As mutant 94, for a packet from word 5. Caught by the line-hold
       phase.
   * - partition 5, 99
     - loop state, slot 2's ``opcode[0]`` stuck at 1 in the loop 1 count
     - test
     - A packet that sets up both loops loads the wrong loop 1 count.
       Caught by ``test=loop_redirects``.
   * - partition 6, 6
     - packet select, the tag's valid bit ignored
     - test
     - An invalidated entry hits for any PC below ``0x100``. Caught by a
       phase of ``test=invalidate`` that runs new code at the bottom of the
       address space.
   * - partition 6, 12
     - clock gate of the packet SRAM, ``SE`` inverted
     - free
     - The SRAM's clock runs in functional mode and stops in scan mode,
       where the array is idle. Power only. Sign-off sets such a mutant
       aside when its analysis reaches it, which it did not here.
   * - partition 6, 91
     - aligner, ``!head_end[7]`` stuck at 1
     - test
     - A packet from word 5 to 7 that ends the line waits for the next
       line. Caught by the line-hold phase.
   * - partition 6, 97
     - aligner, reset lost on ``packet_valid``
     - free
     - Cleared at the second reset edge in any case. Port traces of a
       one-edge reset in test mode equal the design's. The proof attempt
       ended at the same pin as mutant 100's first attempt and was not run
       again.
   * - top 2, 15
     - configuration registers, ``ISSUED``'s pending carry left out of a
       read
     - allowance
     - A read performed in the one cycle after the low half wraps shows the
       upper half one short. A wrap takes 65,536 packets, a write only
       clears the counter, and the bus does not show which edge performs a
       read, so covering every phase takes about 16 wraps (about 1 million
       cycles, 1.2 ms). ``test=registers`` crosses one wrap with 40 reads.
   * - top 2, 101
     - aligner of thread 3, ``!packet_valid`` stuck at 0 in ``load``
     - free
     - Timing only: the aligner does not load while decode is stalled.
       Thread 3 got 2,010 instead of 1,982 packets in ``test=backpressure``,
       and the workload's throughput read 0.9957 against 0.9930. The
       interface bounds throughput from below only.
   * - top 2, 104
     - loop state of thread 2, loop 0 count bit 1 stuck at 1
     - test
     - A packet that sets up loop 0 and then loop 1 loads a loop 0 count 2
       higher. Caught by ``test=loop_redirects``, which sets up both loops
       in one packet in both orders.
   * - top 3, 2
     - aligner of thread 0, reset value of ``start`` bit 2
     - free
     - An enable restarts the front before any line can arrive, so legal
       inputs never see it. No run, no proof.
   * - top 3, 15
     - line buffer's round robin, ``!found`` inverted
     - free
     - The last winner of line delivery wins again when others ask too.
       The worst miss read 28 instead of 26 cycles, within the interface's
       bound of 32. The order of line delivery is internal.
   * - top 3, 103
     - packet select of thread 1, ``cfg_enable`` stuck at 1 in ``active``
     - free
     - Thread 1 stays active one cycle after its enable falls, a cycle in
       which the interface already ignores a redirect. No difference in
       ``test=loop_redirects`` or ``test=registers``.
   * - top 3, 108
     - loop state of thread 3, loop 1 count bit 11 stuck at 0
     - test
     - A count of 2,054 loads as 6. Caught by ``test=loop_redirects``,
       which loads counts with each bit from 2 to 13 set.
   * - top 3, 109
     - aligner of thread 0, cut flag lost for a packet from word 2
     - test
     - A cut packet from word 2 is issued as legal. Caught by
       ``test=illegal``, which now runs each thread's alignment catalogue
       again without redirects.
   * - top 4, 17
     - reset synchronizer, ``rst_n`` inverted on the test-mode path
     - test
     - With ``test_mode`` high the core is held in reset. Caught by a
       phase of ``test=core_reset`` in test mode.
   * - top 4, 26
     - configuration registers, write data bit 1 stuck at 0 in the
       ``FETCH_LEAD`` limit
     - test
     - Writes of 34 and 35 store themselves instead of 32. Caught by
       ``test=registers``, which writes and reads back every value.
   * - top 4, 91
     - aligner of thread 3, ``head_end[7]`` stuck at 0
     - test
     - As partition mutant 91 of seed 6. Caught by the line-hold phase.
   * - top 4, 98
     - issue scheduler, reset value of ``last_tid``
     - free
     - The first turn after a reset goes to thread 2 instead of 0, and only
       when several threads are ready at the first grant. The turn rule
       does not fix the first turn.
   * - top 4, 103
     - line buffer's round robin, bit 1 of the next index stuck at 1
     - test
     - Some threads are skipped, and the worst miss read 130 cycles. Caught
       by the bound of 32 cycles in ``test=workload``.
   * - top 5, 0
     - slot decoder of thread 3, an illegal class in word 1 not flagged
     - test
     - Caught by ``test=illegal``, which now puts illegal words in every
       word of a packet.
   * - top 5, 4
     - line buffer, the credit term of the bypass stuck at 0
     - test
     - No line bypasses the SRAM. The four-word throughput read 0.8246 and
       the worst miss 63 cycles. Caught by the bound in ``test=workload``.
   * - top 5, 6
     - loop state of thread 3, ``pass`` stuck at 1 in ``record_load``
     - free
     - It writes the record of the next tag, which the real pass overwrites
       before it can be restored, while at most three packets of a thread
       are in flight. No difference seen. No proof.
   * - top 5, 11
     - configuration registers, the access repeated until the request falls
     - free
     - The access is performed on about 9 edges, all before the response, and
       acts as one access at the last. The interface leaves free which edge
       performs an access.
   * - top 5, 17
     - crossing, ``core_alive`` synchronizer stuck at 1
     - free
     - After a reset the register link comes up at about ``E4`` instead of
       ``E8``. Every ERROR rule of the interface still holds.
   * - top 5, 29
     - aligner of thread 0, reset lost on ``data_head``
     - free
     - Data only, loaded again at the enable's restart. A run that offered
       lines before the enable gave the design's port traces. No proof.
   * - top 5, 95
     - loop state of thread 3, ``speculative`` loop 1 count bit 12 stuck at
       0
     - test
     - A count with bit 12 set ends early. Caught by ``test=loop_redirects``.
   * - top 5, 104
     - aligner of thread 1, reset value of ``data_head`` bit 4
     - free
     - As mutant 29.
   * - top 5, 109
     - issue scheduler's round robin, the index when nothing requests
     - free
     - Only ``issue_tid`` and ``issue_packet`` differ, while ``issue_valid``
       is low, where the interface gives them no meaning.
   * - top 6, 2
     - line buffer, the buffered term of the bypass stuck at 0
     - test
     - As mutant 4 of seed 5. Caught by the bound in ``test=workload``.
   * - top 6, 11
     - packet cache of thread 3, tag bit 21 written as 0
     - test
     - Code with ``PC[29]`` at 1 never hits, and a redirect to a cached
       packet takes about 70 cycles. Caught by a phase of
       ``test=invalidate`` at the top of the address space.
   * - top 6, 13
     - loop state of thread 2, history entry 2's loop 0 count bit 9 stuck
       at 0
     - test
     - A restore through tag 2 loses 512 from the count. Caught by
       ``test=loop_redirects``.
   * - top 6, 98
     - line buffer, ``last_read_tid[1]`` inverted
     - free
     - Line delivery searches from the opposite thread. No difference in
       ``test=workload``, ``test=redirects`` or ``test=backpressure``.

Control mutant 93 of the default draw at both tops (packet select of thread
0, ``enabled`` inverted in ``enable_fall``) survives as in every release.
A run of ``test=registers`` at the top with the mutant and without it
printed every fetch acceptance and every ``CONTROL`` write, and the 53,414
lines were equal cycle for cycle. The interface leaves the cycle at which a
disabled thread's fetch stops free, since the bus does not show the write's
edge, and execution sees the same packets. The specification keeps it free.

With release 1.4's testbench every draw passes both bars. The 17 mutants
that survive are those answered *free* or *allowance* above, and no
other: partition seed 4 keeps 27 and 100, seed 6 keeps 12 and 97, and the
changed top keeps 15 and 101 at seed 2, 2, 15 and 103 at seed 3, 98 at
seed 4, 6, 11, 17, 29, 104 and 109 at seed 5, and 98 at seed 6. Seed 5
passes with 26 of 30, one above the bar.

Partition mutant 100
--------------------

The mutant changes the reset and clear value of the loop state's
``speculative`` register from 0 to ``88'h8000`` (the change
``s/speculative <= '0;/speculative <= 88'h8000;/`` in
``rtl/ifu_loop_state.sv``). Bit 15 is ``start1[3]``, PC bit 3 of loop 1's
start address.

The equivalence checker's first attempt found a difference at ``wd_in[87]``
in the power-up frame, inside the reset, with the SRAM idle. That pin is the
valid bit of slot 0 of the front's decoded packet register
(``u_front.dp_ops[55]``), which has no reset and only ever loads 1. The
script's synthesis of the changed copy turned it into a tie cell, while the
reference kept its power-up value free. A change of a comment alone gives
the same difference, so it says nothing about the mutant.
``tools/prove_mutant.sh`` now keeps every register that is read in that
synthesis (*Tools*, Files), and the comment change then proves equal. On the
mutant the checker then ran out of search after 686 s of its 900 s budget,
without a relation between the registers and without a trace that reaches a
port.

The relation that it missed is this one. In every stored copy of the loop
state (``speculative``, ``committed``, the four records and the four history
entries) the two designs agree on every field but ``start1``, and ``start1``
may differ only while ``count1`` is 0. Reset and clear load ``count1`` with
0, and only a loop 1 setup loads a nonzero count, in the same edge as
``start1``. While ``count1`` is 0 loop 1 can't branch back, so ``loop_back``
is equal, and ``loop_back_pc`` is equal whenever ``loop_back`` is high.

``make prove-loop-mutant`` proves the relation by k-induction on a miter of
the original and the changed loop state, with open tools standing in where
the equivalence checker gave no answer. It writes the copies from the RTL by
checked edits, with the clock gates of the records and history entries as
load enables on the same condition. Every input is free and both copies
power up alike.

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - Task
     - Copy
     - Asserted
     - Result
   * - ``prove``
     - the change above
     - the relation, equal ``loop_back``, and equal ``loop_back_pc`` while
       ``loop_back`` is high
     - pass, required
   * - ``prove_reset_only``
     - ``88'h8000`` at reset, 0 at clear
     - as ``prove``
     - pass, required
   * - ``bmc_pc``
     - the change above
     - as ``prove``, with ``loop_back_pc`` equal in every cycle
     - fail, required
   * - ``count_bit``
     - ``88'h2``, a loop 1 count of 2
     - as ``prove``
     - fail, required

The target's result lines, in 1 min 52 s with two threads::

  proof: prove PASS as required, successful proof by k-induction.
  proof: prove_reset_only PASS as required, successful proof by k-induction.
  proof: bmc_pc FAIL as required, failed assertion loop_miter.any_cycle_pc_check at loop_miter.sv:101.5-101.79 step 1
  proof: count_bit FAIL as required, failed assertion loop_miter.state_check at loop_miter.sv:98.5-98.41 step 1
  proof: 4 of 4 tasks as required

With a pass task and a fail task swapped, the target printed ``2 of 4 tasks
as required`` and failed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Run
     - Synthesis of the changed copy
     - Result
   * - Mutant, as in R14
     - constant registers removed
     - difference at ``wd_in[87]``, 32 s
   * - Comment change
     - constant registers removed
     - difference at ``wd_in[87]``, 17 s
   * - Comment change
     - every read register kept
     - equal, 8 s
   * - Mutant
     - every read register kept
     - no answer after 686 s
   * - Loop state miter
     - none, RTL copies
     - both proofs pass, both controls fail

The proof covers the loop state alone. The step from ``loop_back`` and
``loop_back_pc`` to the partition's ports rests on reading packet select's
RTL, which reads the two only in ``next_pc = loop_back ? loop_back_pc :
sequential_pc`` and in the ``loop_back`` term of its cache mode. ``scan_en``
is held at 0, and with it high the scan chains shift ``speculative[15]``
out. Partition mutant 97 of seed 6 ended at the same pin and was not run
again.

New rules and checks
--------------------

The better tests needed four rules that the interface did not state: a
packet waits only for the lines that hold its words (*Line return*), the
issue turn, the bound of 32 cycles on a redirect that misses the cache under
the workload (*Performance*), and what ``test_mode`` does to the resets
(*Resets*). *Design review*, rows R14-6 to R14-9, gives each with its run.

Bench time
----------

Each run's wall time in sign-off's bench check of the changed top, from
the simulator's own report, in run R13 with release 1.3's testbench and in
run R15 with release 1.4's. Both runs shared the machine with other work, so
a run whose stimulus did not change moves by up to a tenth of a second. The
cycle counts are the runs' own ``FIGURE cycles`` lines. The bench stays at
twelve runs and within a fifth of sign-off's 40 seconds. Gate simulation
repeats every run from four starts on two netlists, and its check took
466 s at the changed top in run R15.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 14 10 22

   * - Run
     - Release 1.3 (s)
     - Share
     - Release 1.4 (s)
     - Share
     - Cycles, 1.3 and 1.4
   * - ``test=backpressure``
     - 0.63
     - 11 %
     - 0.68
     - 10 %
     - 18282, 25276
   * - ``test=cache_disable``
     - 0.39
     - 7 %
     - 0.54
     - 8 %
     - 1779, 1781
   * - ``test=core_reset,fabric_reset``
     - 0.54
     - 9 %
     - 0.61
     - 9 %
     - 9554, 9551
   * - ``test=drop_bound``
     - 0.21
     - 4 %
     - 0.25
     - 4 %
     - 7675, 7675
   * - ``test=four_word``
     - 0.42
     - 7 %
     - 0.52
     - 8 %
     - 12183, 12183
   * - ``test=illegal``
     - 0.12
     - 2 %
     - 0.31
     - 5 %
     - 4184, 7160
   * - ``test=invalidate``
     - 0.26
     - 5 %
     - 0.30
     - 4 %
     - 9442, 16897
   * - ``test=loop_redirects``
     - 0.24
     - 4 %
     - 0.69
     - 10 %
     - 6182, 25389
   * - ``test=loops``
     - 0.10
     - 2 %
     - 0.12
     - 2 %
     - 3840, 3840
   * - ``test=redirects``
     - 0.12
     - 2 %
     - 0.14
     - 2 %
     - 4116, 4116
   * - ``test=registers``
     - 2.29
     - 40 %
     - 2.31
     - 34 %
     - 77565, 79896
   * - ``test=workload``
     - 0.35
     - 6 %
     - 0.35
     - 5 %
     - 12185, 12185
   * - all runs
     - 5.67
     - 100 %
     - 6.80
     - 100 %
     -

What was not done
-----------------

* No survivor answered *free* has a proof but partition mutant 100 of seed
  4, whose proof covers the loop state alone.
* Partition mutant 97 of seed 6 was not run again with the changed script.
* The probe runs behind the answers for mutants 93, 97, 29 and 104 were made
  with copies of the bench that print every port event, and are not kept.
* The catches of loop state mutants 27 and 13 depend on random redirects
  that land in the first iterations of a wide count at seed 1. A change of
  the bench's seed can lose them, and no cover requirement holds them.
* The issue turn check was seen to fail only on two faulty schedulers built
  outside the repository, and it caught none of the drawn mutants.
* The bound on a redirect that misses is checked at one seed, 6 cycles above
  the 26 measured.
