r38: release 1.5, make signoff and the views on a clean checkout of the release commit
======================================================================================

r38 cloned the repository at commit 022ad64 into an empty folder beside the
lock folder, linked ``build/`` to an empty folder and ran ``make signoff``
there, with no other run on the machine, then ``make views-all`` in the same
build. ``make signoff`` rebuilt A0 from synthesis, B0 from A0's routed
database, C0 from its own synthesis and D0 from C0's synthesis netlist, each
to GDS, ran every project script of the four, the equivalence checks before
the sign-offs, and the whole sign-off of each with ``--release``. It took
1 h 37 min 43 s (8 threads for the layout) and ended with exit 0. The final
DEFs were byte for byte those of r17 (A0, 0d06e192...), r19 (B0,
d8d130b6...), r34 (C0, 7a004a9f...) and r37 (D0, 74ebb28f...).

::

   SIGNOFF PASS vct-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock, goals, record                       (each of the four)

.. table:: Sign-off figures of r38

   =============================  ===================  ===================  ===================  ===================
   figure                         A0                   B0                   C0                   D0
   =============================  ===================  ===================  ===================  ===================
   die                            46,489 um2           46,489 um2           46,489 um2           41,137.5 um2 (cap 41,200)
   setup SS, ``func``             +13.8 ps             +13.8 ps             +9.0 ps              +14.9 ps
   hold FF                        +6.0 ps              +6.4 ps              +8.3 ps              +11.0 ps
   port skew (goal 30 ps)         16.7 ps              16.7 ps              18.1 ps              12.3 ps
   clock skew                     32.0 ps              32.0 ps              27.1 ps              35.5 ps
   power at TT, workload run      201.9 mW             201.9 mW             126.4 mW             124.4 mW
   static drop, worst rail        1.04 %               1.04 %               0.52 %               0.67 %
   mutants caught, all / control  29 of 30 / 20 of 20  29 of 30 / 20 of 20  29 of 30 / 20 of 20  29 of 30 / 20 of 20
   =============================  ===================  ===================  ===================  ===================

In each of the four runs the sign-off proved the same two control mutants
equivalent and caught the other 20.

Own checks
----------

::

   check floorplan, p2_reserve, slvt_share, spare_check, utilization, scan_shift, power_sources: PASS
   check route_overflow: MISS (exit 1), listed in the pending list and within its bound: edges 2, worst_edge_tracks 1, edges_short_of_real 0
   check c0_floorplan, c0_p2_reserve, c0_slvt_share, c0_spare_check, c0_utilization, c0_scan_shift, c0_power_sources, c0_route_overflow: PASS
   check c0_scan_shift_final, c0_vector_decode, c0_vector_decode_final: PASS
   c0 access check: PASS, 12 runs; the check failed 5 runs that the bench passed (widened enable)
   check d0_floorplan, d0_p2_reserve, d0_slvt_share, d0_spare_check, d0_utilization, d0_scan_shift, d0_power_sources, d0_route_overflow: PASS
   check d0_scan_shift_final, d0_vector_decode, d0_vector_decode_final: PASS
   d0 bad input: every D0 value failed on its bad input, and A0's values pass on C0
   equivalence: build/b0/equivalence/mapped_bad.v differs from build/b0/synth/vct.v (exit 1)   (the bad map, as it must)
   equivalence: build/c0/final/vct.v is equal to the RTL
   equivalence: build/d0/final/vct.v is equal to the RTL
   check p2_reserve_routed, c0_p2_reserve_routed, d0_p2_reserve_routed: PASS

Only A0's ``route_overflow`` is listed in signoff/pending, and it stayed
within its bound. No pending row names D0.

Views
-----

``make views-all`` in the same build wrote and read back the views of A0, B0,
C0 and D0 (GDS, LEF, netlists, Liberty and SPEF at SS, TT and FF, and SDC per
mode and corner, each corner in a session of its own) and ended with exit 0
in 15 min 2 s.

::

   check views: PASS  every view of build/vct/views/a0 read back
   check views: PASS  every view of build/vct/views/b0 read back
   check views: PASS  every view of build/vct/views/c0 read back
   check views: PASS  every view of build/vct/views/d0 read back

CI
--

CI's ``.ci/run`` on a clean clone of 022ad64 ended with exit 0 in 23 min
27 s, started with an environment that held only ``PATH`` (``env -i
PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin``) and with
the HOME that it makes itself. It ran ``make ci``, which lays A0 out to GDS
and runs its own checks.

Started with no environment at all (``env -i``), as in r35, the same run
failed in the bench group after 25 s: bash sets PATH for itself without
exporting it, and the C++ compiler that builds the bench then found none of
its own programs (``cannot execute 'cc1plus'``). Commit 07d5401 after the
release exports PATH in ``.ci/run``, and CI on a clean clone of commit d8fead1,
started with no environment, then ended with exit 0 in 24 min 15 s.
