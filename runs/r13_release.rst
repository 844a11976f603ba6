R13 release 1.3 from a fresh clone
==================================

R13 is the release run of Medaka-IFU 1.3, the per-thread cache disable made as
a metal-only change of release 1.2's routed top, which run R12 recorded. It
was built from a fresh clone of commit dc6ba93 with an empty ``build/`` at
the pinned thread count of 8, by one ``make signoff RELEASE=1``. The command
first rebuilt both release 1.2 levels, whose routed DEFs came out byte for
byte those of runs R11 and R12, and ran release 1.2's sign-off steps. It then
patched the copies of the RTL and bench, synthesized the patched top, derived
the change list, applied it to the routed top and ran the changed top's
sign-off and own checks. The changed top's routed DEF and change list were
byte for byte those of run R12.

Results
-------

Every step passed at its first pass::

   SIGNOFF PASS ifu_thread: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ifu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   record      18 of 18 (partition), 19 of 19 (top) and 19 of 19 (changed top) figures within the record's bounds
   lock        passed at each level; tb/ equal to the locked copy, signoff/pending empty
   frozen      6 of 6: base_layers, pins, pin_order, outline, clock_tree and ports kept
   goals       7 of 7 at the changed top: cells added, removed, resized and moved at 0
   mutants     30 of 30 and 19 of 20 in control at both tops (survivor 93); 30 and 20 at the partition
   spares      PASS ifu_top with the list: 285 spare cells in 19 groups, 42 used as listed in changes.txt
   rules       zero exceptions to every rule, at both levels and on the changed top
   scan        PASS ifu_top with the metal-only change: 28 chains, 18919 bits compared, no SRAM enabled
   xcheck      XCHECK PASS on release 1.2's synthesis and on the patched synthesis
   flat        changed top, func slow setup 67.5 ps registers, 30.1 ps ports; func fast hold 10.1 ps and 7.6 ps
   handoff     8 stand-alone timing sessions within sign-off's allowed difference for each top
   layers      13 layers differ: M1 to M7 and V1 to V6; no cell other than a via placed differently
   cases       check-cases: 32 of 32 cases passed, 0 failed

The changed top's figures equal run R12's: setup +31.8 ps (``redirect_valid``
to ``u_thread3/pk_take``), hold +7.8 ps (``rst_n`` to ``spare_config_sdfh_0/D``
in ``shift`` at FF), power 50.52 mW and static drop 1.69 % at TT, 197 nets
rerouted. Release 1.2's figures equal run R11's. Flat timing through the four
partition enables gave +249.9, +315.2, +256.9 and +301.3 ps of setup and
+90.5, +54.8, +103.6 and +71.9 ps of hold, as in run R12.

Durations
---------

The whole command took 123.7 minutes on 15 cores: the build to GDS about
13, release 1.2's sign-off steps 63 (until 19:04 of a 17:49 start), and the
change with its sign-off and own checks 48, of which the changed top's
``signoff run`` took 33.
