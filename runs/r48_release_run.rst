r48: release 1.6, make signoff on a clean checkout of f290dcb, exit 0
=====================================================================

r48 cloned the repository at commit f290dcb into an empty folder beside the
lock folder, linked ``build/`` to an empty folder and ran ``make signoff``
there with an empty environment but for the search path and the kit's
variables, from 14:31 to 18:27 UTC. It had the machine to itself. The target
ended with exit 0 in 3 h 55 min 51 s (1,446 min of user processor time).
Every stepping was rebuilt to GDS, every project check and proof passed and
every sign-off gave SIGNOFF PASS with ``--release``. signoff/pending is
empty, so nothing stood as a listed miss.

Layouts
-------

All six layouts reached GDS within the first 13 minutes, byte for byte those
of r47, r44 and r45:

.. table:: Final DEFs of r48

   ========  ================  ================
   stepping  run it equals     DEF md5
   ========  ================  ================
   A0        r44, r47          0cfe900b...
   B0        r44, r47          b31b2d68...
   C0        r45, r47          e21f766d...
   D0        r44, r47          f8c2b30e...
   C1        r45, r47          fc8cf662...
   D1        r44, r45, r47     766f4845...
   ========  ================  ================

Equivalence
-----------

.. table:: Proofs of ``make signoff``, checker wall time

   ========================================================  ==============================  =======
   netlist                                                   against                         time
   ========================================================  ==============================  =======
   A0 layout                                                 A0 RTL                          24.7 s
   B0 synthesis                                              B0 RTL                          25.9 s
   B0 layout, register names from the map                    B0 RTL                          29.5 s
   B0 layout, register names from the map                    B0 synthesis, paired by name    4.5 s
   B0 layout, bad map (FROZEN and DROPPED exchanged)         B0 synthesis, paired by name    4.2 s, differs as it must
   C0 synthesis                                              C0 RTL                          27.6 s
   C0 layout                                                 C0 RTL                          27.7 s
   D0 layout                                                 C0 RTL                          30.4 s
   C1 synthesis                                              C1 RTL                          32.2 s
   C1 layout                                                 C1 RTL                          29.8 s
   D1 layout                                                 C1 synthesis, paired by name    4.0 s
   ========================================================  ==============================  =======

Own checks
----------

Every project check that ``make signoff`` runs passed, and each bad input
failed as it must:

::

   check floorplan, p2_reserve, slvt_share, spare_check, utilization, scan_shift, power_sources, route_overflow (A0): PASS
   check b0_scan_shift, b0_xcheck, b0_xor: PASS
   check c0_*, d0_*, c1_*, d1_* layout checks (floorplan to vector_decode_final): PASS
   c0 and c1 access checks: PASS; their bad inputs (enable widened) failed
   c1 bench: 12 runs, 0 failed, 6.95 s of processor time together (limit 40 s)
   c1 bench on C0's sources: 6 of 12 runs failed as expected (those that use FREEZE_OFF)
   landing rate a0, b0, c0, c1: PASS; each bad input (the path of before the mend) failed
   routed: P2 reserve A0 185.4, C0 192.4, D0 179.3, C1 179.3, D1 202.9 ps (at least 150 ps)
   SRAM clocks against the register mean: C0 -1.1 to +29.1, D0 +2.5 to +23.6, C1 -0.2 to +25.6, D1 -4.6 to +26.2 ps (window -5 to +30)
   power budget: c0/power_budget.rst matches (C0 expected 124.6 mW, saving 77.86 mW)
   c1 and d1 bad inputs (other layout's extraction, SRAM window shortened to +20 ps): each failed as it must

Sign-offs
---------

::

   SIGNOFF PASS vct-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-d1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ran with ``--release``, and its ``lock``, ``goals`` and ``record``
groups passed; no group was left unrun. The reports were written at 16:20
(A0), 16:39 (B0), 16:58 (C0), 17:16 (D0), 17:44 (C1) and 18:17 (D1).

.. table:: Sign-off figures of r48, with the release bars

   ==========================  ========  ========  ========  ========  ========  ========  ======
   figure                      A0        B0        C0        D0        C1        D1        limit
   ==========================  ========  ========  ========  ========  ========  ========  ======
   setup at SS, ``func``       +14.0 ps  +14.1 ps  +1.7 ps   +17.5 ps  +0.2 ps   +3.5 ps   0
   setup at SS, ``shift``      +6.98 ns  +6.98 ns  +6.91 ns  +6.98 ns  +6.98 ns  +6.99 ns  0
   hold, worst corner (FF)     +7.0 ps   +6.9 ps   +5.9 ps   +6.2 ps   +4.4 ps   +7.4 ps   0
   static IR drop, worst rail  1.04 %    1.04 %    0.53 %    1.03 %    0.52 %    0.74 %    1.5 %
   power at TT, workload       202.4 mW  202.4 mW  125.2 mW  123.4 mW  125.2 mW  123.4 mW  140 mW from C0
   port skew at SS             14.9 ps   14.9 ps   26.1 ps   24.7 ps   19.9 ps   26.9 ps   30 ps
   mutants, all                29/30     29/30     29/30     29/30     29/30     29/30     85 %
   mutants, control            18/20     19/20     19/20     19/20     18/20     18/20     70 %
   coverage, lines             99.75 %   99.74 %   99.75 %   99.75 %   99.75 %   99.75 %   90 %
   coverage, branches          99.71 %   99.71 %   99.71 %   99.71 %   99.71 %   99.71 %   90 %
   ==========================  ========  ========  ========  ========  ========  ========  ======

Every figure equals r47's. Mutant 4 (all) and mutant 110 (control) survived
in all six. Mutant 107 (control), the read band's ``~fill_valid`` held at 1
in the logic of ``u_read_band.empty``, survived in A0, C1 and D1 and was
proved equivalent in B0, C0 and D0, where it does not count; mutant 93
(control) was proved equivalent in all six. This is r47's outcome again, and
A0's sign-off ran with the machine otherwise idle in both runs.

Views
-----

``make views-all`` ran in the same build after ``make signoff`` ended, from
18:28 to 19:00 UTC, and ended with exit 0 in 31 min 55 s. It wrote the views
of all six steppings from their final databases and GDS, and each of its
twelve view checks (two for each stepping) passed.

Not run
-------

* CI's ``.ci/run`` on f290dcb is not part of this run.
