r22: release 1.0, make signoff from a clean checkout
====================================================

r22 cloned the repository into an empty folder with ``build/`` linked to an
empty folder. At commit 1b30159 ``make final b0 b0-synth b0-tb`` built A0 from
synthesis to GDS and B0 from A0's routed database to GDS, both byte for byte
the DEFs of runs r17 and r19. The checkout was then moved to commit 3c4df90,
which adds only documents and runs/signoff.csv, so no stage was redone, and
``make signoff`` ran every project script of both steppings and the whole
sign-off of each with ``--release``, under which the figures are compared
with runs/signoff.csv and nothing may be open. ``make signoff`` took 40 min
14 s and ended with exit 0.

A0
--

::

   equivalence: build/vct/final/vct.v is equal to the RTL
   check floorplan: PASS
   check p2_reserve: PASS          setup slack 205.8 ps into the P2 select (placed)
   check slvt_share: PASS          83026 standard cells, 82992 LVT, 34 RVT, 0 SLVT
   check spare_check: PASS         spares 248.0 um2, 1.90 % of cells, farthest logic cell 11.38 um
   check utilization: PASS
   check scan_shift: PASS
   check power_sources: PASS
   check route_overflow: MISS (exit 1), listed in signoff/pending
   xcheck: PASS
   PASS  record       16 of 16 items passed
   SIGNOFF PASS vct-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check p2_reserve_routed: PASS   setup slack 195.3 ps into the P2 select (routed, SS)

B0
--

::

   check b0_scan_shift: PASS       all 16 chains passed, chain 10 with 1,107 flip-flops
   check b0_xcheck: PASS
   check b0_xor: PASS              base layers EQUAL (71.2 s)
   equivalence: build/b0/synth/vct.v is equal to the RTL
   check b0_equivalence: MISS (exit 2), listed in signoff/pending
   PASS  frozen       7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS vct-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run or not passed
---------------------

``route_overflow`` (2 gcell edges over their derated capacity by one track)
and ``b0_equivalence`` (no answer for the B0 layout netlist within 1,800 s)
stand in signoff/pending, so neither stepping is signed off in full. The views
were built and read back on the same layouts in the working tree
(``make views views-check`` for A0 and for ``VARIANT=b0``, both PASS), not in
this run.
