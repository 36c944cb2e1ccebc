r30: release 1.3, make signoff and the views on a clean checkout of the release commit
======================================================================================

r30 cloned the repository at commit 6f09fe0 into an empty folder beside the
lock folder, linked ``build/`` to an empty folder and ran ``make signoff``
there, then ``make views-all`` in the same build. ``make signoff`` rebuilt A0
from synthesis, B0 from A0's routed database and C0 from its own synthesis,
each to GDS, ran every project script of the three steppings and the whole
sign-off of each with ``--release``. It took 1 h 15 min 57 s (8 threads for
the layout) and ended with exit 0. The A0 and B0 DEFs were byte for byte
those of r17 and r19 (0d06e192..., d8d130b6...), and the C0 DEF that of r29
(f0f71eb8...).

::

   SIGNOFF PASS vct-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock, goals, record (16 of 16 items)      (each of the three)
   make signoff: 4556.70 s

.. table:: Sign-off figures of r30

   ==============================  ============  ============  ============
   figure                          A0            B0            C0
   ==============================  ============  ============  ============
   setup SS, ``func``              +13.8 ps      +13.8 ps      +6.8 ps
   hold FF                         +6.0 ps       +6.4 ps       +9.1 ps
   port skew (goal 30 ps)          16.7 ps       16.7 ps       19.5 ps
   clock skew                      32.0 ps       32.0 ps       28.9 ps
   power at TT, workload run       201.9 mW      201.9 mW      125.5 mW (goal 140)
   static drop, worst rail         1.04 %        1.04 %        0.61 %
   ==============================  ============  ============  ============

Own checks
----------

::

   check floorplan, p2_reserve, slvt_share, spare_check, utilization, scan_shift, power_sources: PASS
   check route_overflow: MISS (exit 1), listed in the pending list and within its bound (2 edges)
   bounds: every bad input failed and the listed miss passed within its bound
   stale reports: every case ended as it must (missing and stale reports, missing DEFs, foreign extractions)
   equivalence: build/vct/final/vct.v is equal to the RTL
   xcheck: PASS                    (A0, B0 and C0)
   candidate input: PASS; bad input caught, a one-edge reset makes the mutant visible
   check p2_reserve_routed: PASS   195.3 ps (A0)
   check b0_scan_shift, b0_xcheck, b0_xor: PASS
   check b0_equivalence: PASS      B0 layout equal to the B0 RTL and to the B0 synthesis
   equivalence: build/b0/equivalence/mapped_bad.v differs from build/b0/synth/vct.v (exit 1)
   check c0_floorplan, c0_p2_reserve, c0_slvt_share, c0_spare_check, c0_utilization: PASS
   check c0_scan_shift, c0_scan_shift_final, c0_power_sources: PASS
   check c0_route_overflow: MISS (exit 1), listed in the pending list and within its bound (3 edges)
   c0 access check: PASS, 12 runs; the check failed 5 runs that the bench passed (widened enable)
   power budget: c0/power_budget.rst matches
   check c0_equivalence: PASS      C0 synthesis and layout equal to the C0 RTL
   check c0_p2_reserve_routed: PASS  183.2 ps

C0 met every target that it met in release 1.2: power (125.5 mW against
140 mW), the P2 reserve (183.2 ps routed, 195.4 ps placed), drop, spares
(1.92 %, 11.7 um), SLVT (0 %), scan (16 chains shift before and after the
tree), equivalence, the four-state check and the access check, and now the
port-register goal and the SRAM clock window (run r29).

Views
-----

``make views-all`` in the same build wrote the hand-off views of A0 (from
``build/vct/final``), B0 (``build/b0/final``) and C0 (``build/c0/final``) into
``build/vct/views/a0``, ``b0`` and ``c0``, each with its stream, abstract,
netlists, SPEF and Liberty at SS, TT and FF and an SDC for each mode and
corner, and read every one back with ``views-check``. It took 12 min 38 s and
ended with exit 0. Each timing model was written in a session of its own with
only its corner's libraries.

::

   check views: PASS  every view of build/vct/views/a0 read back
   check views: PASS  every view of build/vct/views/b0 read back
   check views: PASS  every view of build/vct/views/c0 read back
   make views-all: 758.00 s

Not passed or not run
---------------------

``route_overflow`` (A0, 2 edges) and ``c0_route_overflow`` (C0, 3 edges)
stand in signoff/pending, each within its bound, so no stepping is signed off
in full by the project's own checks. ``make port-skew-bad``, the bad-input
runs of the views (``make views-bad``) and of the layout checks
(``make bad-inputs``) and the route-usage script are outside ``make signoff``
and were not run here.

They were run in a working build before this release, on the C0 layout of
r25 and the A0 and B0 layouts of r17 and r19:

::

   make port-skew-bad: signoff run signoff/vct-c0.toml --only clocks,goals on a copy of C0 with a BUFx2
                       before the clock pin of u_write_band/u_output_buffer/entry[3][43]
       port_skew_ns 0.031935 ns: the clocks check passes (its bar is 0.03335 ns), the goal fails (0.030)
       goal port_skew_ns: ended fail as it must
   signoff run signoff/vct.toml --only clocks,goals      port_skew_ns 0.01671 ns, goal pass
   signoff run signoff/vct-b0.toml --only clocks,goals   port_skew_ns 0.016697 ns, goal pass
   make views-bad VARIANT=c0: the view check failed on each of its 14 bad inputs

Each ``--only clocks,goals`` run ends SIGNOFF FAIL as a whole, because the
other goals have no figure in such a run, so ``make port-skew-bad`` reads the
port-register goal's own item from the run's report.

CI
--

``.ci/run`` on a clean clone of the same commit, with an empty environment
and a HOME that does not exist, ended with exit 0 in 1,467.6 s (24 min 28 s),
while ``make views-all`` ran in the release build.
