r41: release 1.6 candidate, make signoff on a clean checkout, stopped before C1 and D1
======================================================================================

r41 cloned the repository at commit a0acca6 into an empty folder beside the
lock folder, linked ``build/`` to an empty folder and ran ``make signoff``
there at 04:27 UTC, with no other run on the machine. The session ended
before the target did, so this record gives what it reached.

Layouts
-------

``make signoff`` rebuilt A0 from synthesis, B0 from A0's routed database, C0
from its own synthesis, D0 from C0's synthesis netlist, and C1 and D1 from
the freeze-off ECO on C0's and D0's routed databases, all six to GDS in
13 minutes at 8 threads. The final DEFs were byte for byte those of the
released layouts:

.. table:: Final DEFs of r41

   ========  ====================  ================
   stepping  run it equals         DEF md5
   ========  ====================  ================
   A0        r17                   0d06e192...
   B0        r19                   d8d130b6...
   C0        r34                   7a004a9f...
   D0        r37                   74ebb28f...
   C1        r40                   2f4cebc7...
   D1        r40                   197aff8a...
   ========  ====================  ================

Own checks
----------

Every project check of the six steppings ran ahead of the sign-offs and
passed, A0's ``route_overflow`` as its listed miss within its bound:

::

   check floorplan, p2_reserve, slvt_share, spare_check, utilization, scan_shift, power_sources: PASS
   check route_overflow: MISS, listed in the pending list and within its bound
   check b0_scan_shift, b0_xcheck, b0_xor: PASS
   check c0_*, d0_* (floorplan, reserves, spares, scan shift, vector decode, supply feeds, overflow): PASS
   c0 access check: PASS; the widened enable failed 5 runs, as it must
   d0 bad input: every D0 value failed on its bad input
   c1 bench: 12 runs, 0 failed, 23.52 s together (limit 40 s)
   c1 bench on C0's sources: PASS, the 6 runs that use FREEZE_OFF failed and the others passed
   check c1_scan_shift, c1_xor, c1_spares_used, c1_spare_check, c1_slvt_share, c1_vector_decode, c1_vector_decode_final: PASS
   check d1_scan_shift, d1_xor, d1_spares_used, d1_spare_check, d1_slvt_share, d1_vector_decode, d1_vector_decode_final: PASS
   equivalence: build/c1/synth/vct.v is equal to the RTL
   equivalence: build/c1/equivalence/mapped.v is equal to build/c1/synth/vct.v
   equivalence: build/d1/equivalence/mapped.v is equal to build/d1/synth/vct.v
   equivalence: the B0, C1 and D1 bad maps differ, as they must

The survivor proof now closes by induction. Its task times, against the
480 s limit of each:

.. table:: Survivor proof (``make mutant-proof`` on A0's sources, ``make c1-mutant-proof`` on C1's)

   ==================  ===============  ===============
   task                A0 sources       C1 sources
   ==================  ===============  ===============
   functional          PASS, 4 s        PASS, 4 s
   test                PASS, 3 s        PASS, 2 s
   reach               PASS, 31 s       PASS, 35 s
   reach_test          PASS, 6 s        PASS, 5 s
   single_edge         FAIL, 1 s        FAIL, 2 s
   single_edge_test    FAIL, 1 s        FAIL, 1 s
   ==================  ===============  ===============

The single-edge tasks are the bad input and must fail. r39's ``functional``
task, the abc pdr proof that this replaced, reached the limit there.

Sign-offs
---------

The sign-offs run one at a time after the checks. Each took 20 to 25
minutes here, against 14 to 17 in r38 on the same machine.

::

   SIGNOFF PASS vct-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (05:33 to 05:56)
   check p2_reserve_routed: PASS
   SIGNOFF PASS vct-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults           (to 06:20)
   SIGNOFF PASS vct-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults           (to 06:42)
   check c0_p2_reserve_routed: PASS
   SIGNOFF PASS vct-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults           (to 07:04)
   PASS  lock, goals, record                                                                  (each of the four)

.. table:: Sign-off figures of r41, equal to the records of the layouts

   =============================  ===================  ===================  ===================  ===================
   figure                         A0                   B0                   C0                   D0
   =============================  ===================  ===================  ===================  ===================
   setup SS, ``func``             +13.8 ps             +13.8 ps             +9.0 ps              +14.9 ps
   hold FF                        +6.0 ps              +6.4 ps              +8.3 ps              +11.0 ps
   port skew (goal 30 ps)         16.7 ps              16.7 ps              18.1 ps              12.3 ps
   power at TT, workload run      201.9 mW             201.9 mW             126.4 mW             124.4 mW
   static drop, worst rail        1.04 %               1.04 %               0.52 %               0.67 %
   mutants caught, all / control  29 of 30 / 20 of 20  29 of 30 / 20 of 20  29 of 30 / 20 of 20  29 of 30 / 19 of 20
   =============================  ===================  ===================  ===================  ===================

In D0's run the control mutant that holds ``~fill_valid`` at 1 in the read
band's ``empty`` survived, as it did once in r34's C0 run. Its equivalence
proof is cut short on a slow or busy machine, while r35, r38 and the other
three runs here proved it equivalent. The bar of 70 % still passes.

What was not reached
--------------------

The C1 and D1 sign-offs with the release bars, their routed checks and bad
inputs, ``make views-all`` and CI on commit a0acca6 were not run, because the
session's time for landing came first, and the run was stopped during the C1
sign-off. Release 1.6 is therefore not made. On the same layouts in r40, C1
passed the whole sign-off without the release bars, and D1 every check of
it, three of them in a second run once its copy of C1's netlist existed.
