r26: release 1.2, make signoff on a clean checkout of the release commit
=========================================================================

r26 cloned the repository at commit 2a0e1b6 into an empty folder beside the
lock folder, linked ``build/`` to an empty folder and ran ``make signoff``
there. The target rebuilt A0 from synthesis, B0 from A0's routed database and
C0 from its own synthesis, each to GDS, ran every project script of the three
steppings and the whole sign-off of each with ``--release``. It took 1 h 10 min
31 s (8 threads for the layout) and ended with exit 0. The A0, B0 and C0 DEFs
were byte for byte those of r17, r19 and r25.

::

   SIGNOFF PASS vct-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed         (each of the three)

A0 and B0 gave the figures of r24. C0 gave those of r25: setup +13.8 ps at
SS, hold +7.8 ps at FF, power 125.4 mW at TT against the goal of 140 mW.

Own checks
----------

::

   check floorplan, p2_reserve, slvt_share, spare_check, utilization, scan_shift, power_sources: PASS
   check route_overflow: MISS (exit 1), listed in the pending list and within its bound
   bounds: every bad input failed and the listed miss passed within its bound
   equivalence: build/vct/final/vct.v is equal to the RTL
   xcheck: PASS                    (A0, B0 and C0)
   candidate input: PASS; bad input caught, a one-edge reset makes the mutant visible
   check p2_reserve_routed: PASS   195.3 ps (A0)
   check b0_scan_shift, b0_xcheck, b0_xor: PASS
   check b0_equivalence: PASS      B0 layout equal to the B0 RTL and to the B0 synthesis
   equivalence: build/b0/equivalence/mapped_bad.v differs from build/b0/synth/vct.v (exit 1)
   check c0_floorplan, c0_p2_reserve, c0_slvt_share, c0_spare_check, c0_utilization: PASS
   check c0_scan_shift, c0_scan_shift_final, c0_power_sources: PASS
   check c0_route_overflow: MISS (exit 1), listed in the pending list and within its bound
   c0 access check: PASS, 12 runs; the check failed 5 runs that the bench passed (widened enable)
   power budget: c0/power_budget.rst matches
   check c0_equivalence: PASS      C0 synthesis and layout equal to the C0 RTL
   check c0_p2_reserve_routed: PASS  177.0 ps

Not passed or not run
---------------------

``route_overflow`` (A0, 2 edges) and ``c0_route_overflow`` (C0, 1 edge) stand
in signoff/pending, each within its bound, so no stepping is signed off in
full by the project's own checks. The views were not built in this run; C0's
were built and read back in the working build (``make views views-check
VARIANT=c0 VIEWS_FROM=build/c0/final``, PASS).
