r35: release 1.4, make signoff and the views on a clean checkout of the release commit
======================================================================================

r35 cloned the repository at commit d3f1db1 into an empty folder beside the
lock folder, linked ``build/`` to an empty folder and ran ``make signoff``
there, then ``make views-all`` in the same build. ``make signoff`` rebuilt A0
from synthesis, B0 from A0's routed database and C0 from its own synthesis,
each to GDS, ran every project script of the three steppings and the whole
sign-off of each with ``--release``. It took 1 h 16 min 58 s (8 threads for
the layout) and ended with exit 0. The A0 and B0 DEFs were byte for byte
those of r17 and r19 (0d06e192..., d8d130b6...), and the C0 DEF that of r34
(7a004a9f...).

::

   SIGNOFF PASS vct-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock, goals, record                       (each of the three)

.. table:: Sign-off figures of r35

   =============================  ===================  ===================  ===================
   figure                         A0                   B0                   C0
   =============================  ===================  ===================  ===================
   setup SS, ``func``             +13.8 ps             +13.8 ps             +9.0 ps
   hold FF                        +6.0 ps              +6.4 ps              +8.3 ps
   port skew (goal 30 ps)         16.7 ps              16.7 ps              18.1 ps
   clock skew                     32.0 ps              32.0 ps              27.1 ps
   power at TT, workload run      201.9 mW             201.9 mW             126.4 mW (goal 140)
   static drop, worst rail        1.04 %               1.04 %               0.52 %
   mutants caught, all / control  29 of 30 / 20 of 20  29 of 30 / 20 of 20  29 of 30 / 20 of 20
   =============================  ===================  ===================  ===================

Own checks
----------

::

   check floorplan, p2_reserve, slvt_share, spare_check, utilization, scan_shift, power_sources: PASS
   check route_overflow: MISS (exit 1), listed in the pending list and within its bound (2 edges)
   bounds: every bad input failed and the listed miss passed within its bound
   stale reports: every check failed on a missing or stale report, and passed on a clean run
   vector decode bad input: PASS, the check failed with 314 shared nets
   equivalence: build/vct/final/vct.v is equal to the RTL
   xcheck: PASS                    (A0, B0 and C0)
   candidate input: PASS
   check p2_reserve_routed: PASS   195.3 ps (A0)
   check b0_scan_shift, b0_xcheck, b0_xor: PASS
   check b0_equivalence: PASS
   equivalence: build/b0/equivalence/mapped_bad.v differs from build/b0/synth/vct.v (exit 1)
   check c0_floorplan, c0_p2_reserve, c0_slvt_share, c0_spare_check, c0_utilization: PASS
   check c0_scan_shift, c0_scan_shift_final, c0_power_sources, c0_route_overflow: PASS
   check c0_vector_decode, c0_vector_decode_final: PASS
   c0 access check: PASS, 12 runs; the check failed 5 runs that the bench passed (widened enable)
   power budget: c0/power_budget.rst matches
   check c0_equivalence: PASS
   check c0_p2_reserve_routed: PASS  186.7 ps

Every C0 project check passed and none stands in signoff/pending, so C0 is
signed off in full. C0 kept every target of release 1.3: power (126.4 mW
against 140 mW), the port-register goal (18.1 ps), the SRAM clock window
(+3.7 to +28.8 ps, run r34), the P2 reserve (186.7 ps routed, 207.1 ps
placed), drop, spares (1.88 %, 12.4 um), SLVT (0 %), scan (16 chains shift
before and after the tree), equivalence, the four-state check and the access
check. A0's ``route_overflow`` stays a listed miss within its bound, so A0 and
B0 are not signed off in full.

In this run the sign-off proved C0's mutant on the read band's ``empty``
equivalent (20 of 20 control mutants caught, 2 equivalent), where r34's whole
run had counted it as a survivor after a cut-short proof.

Views
-----

``make views-all`` in the same build wrote the hand-off views of A0, B0 and
C0 into ``build/vct/views/a0``, ``b0`` and ``c0`` and read every one back
with ``views-check``. It took 13 min 6 s and ended with exit 0.

::

   check views: PASS  every view of build/vct/views/a0 read back
   check views: PASS  every view of build/vct/views/b0 read back
   check views: PASS  every view of build/vct/views/c0 read back

CI
--

CI's ``.ci/run`` on a clean clone of d3f1db1, with an empty environment and
no HOME, ended with exit 0 in 25 min 40 s. It ran ``make ci``, which lays A0
out to GDS and runs its own checks, among them the valid-vector check on A0's
shared decode, which failed as it must (314 shared nets).
