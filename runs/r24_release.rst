r24: release 1.1, make signoff on a clean checkout of the release commit
=========================================================================

r24 cloned the repository at commit 29ef9e7 into an empty folder, linked
``build/`` to an empty folder and ran ``make signoff`` there, with no stage
built beforehand. The target rebuilt A0 from synthesis to GDS and B0 from
A0's routed database to GDS, ran every project script of both steppings, the
B0 equivalence with its bad-map run and the mutant proof with its bad run,
and the whole sign-off of each stepping with ``--release``. It took 57 min
36 s (8 threads for the layout) and ended with exit 0.

The A0 and B0 DEFs were byte for byte those of r17 and r19 (the same md5 as
the working build). The clone had no lock folder beside it, so the sign-off's
``lock`` group was not applicable in this run; ``signoff lock`` in the working
tree at the same commit compared 79 locked files and passed.

A0
--

::

   equivalence: build/vct/final/vct.v is equal to the RTL
   check floorplan: PASS
   check p2_reserve: PASS          setup slack 205.8 ps into the P2 select (placed)
   check slvt_share: PASS          83026 standard cells, 82992 LVT, 34 RVT, 0 SLVT
   check spare_check: PASS         spares 248.0 um2, 1.90 % of cells
   check utilization: PASS
   check scan_shift: PASS          all 16 chains passed
   check power_sources: PASS
   check route_overflow: edges 2, bound <= 2: within
   check route_overflow: worst_edge_tracks 1, bound <= 1: within
   check route_overflow: edges_short_of_real 0, bound = 0: within
   check route_overflow: MISS (exit 1), listed in the pending list and within its bound
   bounds: every bad input failed and the listed miss passed within its bound
   xcheck: PASS
   candidate input: PASS
   candidate input: bad input caught, a one-edge reset makes the mutant visible
   PASS  record       16 of 16 items passed
   SIGNOFF PASS vct-a0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check p2_reserve_routed: PASS   setup slack 195.3 ps into the P2 select (routed, SS)

B0
--

::

   check b0_scan_shift: PASS       all 16 chains passed
   check b0_xcheck: PASS
   check b0_xor: PASS              base layers EQUAL (75.6 s)
   equivalence: build/b0/synth/vct.v is equal to the RTL
   equivalence: build/b0/equivalence/mapped.v is equal to the RTL
   equivalence: build/b0/equivalence/mapped.v is equal to build/b0/synth/vct.v
   check b0_equivalence: PASS
   equivalence: build/b0/equivalence/mapped_bad.v differs from build/b0/synth/vct.v (exit 1)
   PASS  frozen       7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS vct-b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not passed
----------

``route_overflow`` stands in signoff/pending with its bound (2 edges, one
track each, none short of real tracks) and the run stayed within it, so
neither stepping is signed off in full. Every other own check passed. The
views were not built in this run.
