R15 release 1.4 from a fresh clone
==================================

R15 is the release run of Medaka-IFU 1.4, which changes the testbench, the
patch of the changed top's bench and the interface's rules that the tests
need, and nothing that a layout is built from. It was built from a fresh
clone of commit e2d1aea with an empty ``build/`` at the pinned thread count
of 8, by one ``make signoff RELEASE=1``. The command rebuilt both release
1.2 levels and ran their sign-off steps, then patched the copies of the RTL
and bench, derived the change list, applied it to the routed top and ran the
changed top's sign-off and own checks, all with the new testbench.

Results
-------

Every step passed at its first pass::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ifu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   record      every recorded figure within 2 % at each level; bench_cycles 12185, recorded as 12185
   lock        0 of 2 locked files are missing or changed; signoff/pending empty
   frozen      0 changes at the changed top; goals 0.993 packets a cycle, redirect hit 4 cycles
   gatesim     every run passes from seed1, seed2, seed3 and ones, on both netlists of each level (466 s at the changed top)
   mutants     30 of 30 and 19 of 20 at both tops (survivor 93); 30 and 20 at the partition
   coverage    partition 99.544 % and 99.367 %, top 99.731 % and 99.66 %, changed top 99.733 % and 99.664 %
   spares      PASS 285 spare cells in 19 groups, 42 used as listed in changes.txt
   flat        changed top, func slow setup 67.5 ps registers, 30.1 ps ports; func fast hold 10.1 ps and 7.6 ps
   layers      13 layers differ: M1 to M7 and V1 to V6
   cases       check-cases: 34 of 34 cases passed, 0 failed

The routed DEFs of release 1.2 (MD5 ``0401ac7d`` for the partition,
``63fa5273`` for the top), the changed top's routed DEF (``c42592e1``) and
its change list (``8bfacd64``) are byte for byte those of run R13. The GDS
streams differ from run R13's only in the dates of their library and
structure records, which a one-off record comparison left out; that
comparison is not kept in the repository. Sign-off's setup and hold slacks
are run R13's: partition +69.7 and +4.8 ps, top +15.0 and +12.7 ps, changed
top +31.8 and +7.8 ps. Power at TT is 8.04 mW, 50.52 mW and 50.52 mW.

Every figure that sign-off records equals run R13's, because the layouts and
the runs that print the figures are unchanged. The new phases lengthen
``test=backpressure``, ``test=illegal``, ``test=invalidate``,
``test=loop_redirects`` and ``test=registers``, whose cycle counts are not
recorded figures. The least redirect-hit figure of the changed top's bench is
4, where release 1.3's ``test=cache_disable`` printed 0 without a measured
hit redirect.

Durations
---------

The whole command took 125.1 minutes on 15 cores, from 22:32 to 00:38: the
build to GDS about 14, release 1.2's sign-off steps and own checks 66 (until
23:52), and the change with its sign-off and own checks 45, of which the
changed top's ``signoff run`` took 32. Mutant draws of run R14 ran beside it
from 22:33 to 23:06, two at a time with three threads each.
