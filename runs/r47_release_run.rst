r47: make signoff on a clean checkout of 763ceea, every sign-off passed, target failed on the C0 power budget
=============================================================================================================

r47 cloned the repository at commit 763ceea into an empty folder beside the
lock folder, linked ``build/`` to an empty folder and ran ``make signoff``
there from 03:30 to 07:20 UTC (3 h 50 min). For about its first hour (to 04:33)
another build on the same machine laid out the same commit and ran the proofs
and checks below in a second build folder; after that the run had the machine
to itself. ``make signoff`` exited with 2: every sign-off passed with
``--release``, and one project check failed, ``make c0-power-budget-check``.

Layouts
-------

The six layouts were rebuilt to GDS from the committed sources, byte for byte
those of r44 and r45:

.. table:: Final DEFs of r47

   ========  =============  ================
   stepping  run it equals  DEF md5
   ========  =============  ================
   A0        r44            0cfe900b...
   B0        r44            b31b2d68...
   C0        r45            e21f766d...
   D0        r44            f8c2b30e...
   C1        r45            fc8cf662...
   D1        r44, r45       766f4845...
   ========  =============  ================

Equivalence
-----------

Commit 763ceea gives B0's register maps the spare flip-flop that B0's ECO
wires as STATUS.FROZEN (``spare_010_sdfhx1_0``, as its ECO record lists it),
and copies the stages of C0's synthesis run beside D0's copy of C0's netlist,
where the proof takes them as hints. Every proof of the chain then ended, in
this order, and none came near its 1,800 s budget:

.. table:: Proofs of ``make signoff``, checker wall time

   ========================================================  ==============================  =======
   netlist                                                   against                         time
   ========================================================  ==============================  =======
   A0 layout                                                 A0 RTL                          28.6 s
   B0 synthesis                                              B0 RTL                          32.7 s
   B0 layout, register names from the map                    B0 RTL                          34.0 s
   B0 layout, register names from the map                    B0 synthesis, paired by name    4.9 s
   B0 layout, bad map (FROZEN and DROPPED exchanged)         B0 synthesis, paired by name    4.3 s, differs as it must
   C0 synthesis                                              C0 RTL                          29.3 s
   C0 layout                                                 C0 RTL                          34.0 s
   D0 layout                                                 C0 RTL                          30.2 s
   C1 synthesis                                              C1 RTL                          23.4 s
   C1 layout                                                 C1 RTL                          26.1 s
   D1 layout                                                 C1 synthesis, paired by name    4.0 s
   ========================================================  ==============================  =======

Before a B0 proof, ``b0-equivalence`` and ``b0-equivalence-bad`` now stop
when a map names a spare that the ECO record does not list as used. In the
second build folder this stop failed on the former map (``spare_012_sdfhx1_1``)
and on a missing ECO record, and passed on both committed maps.

Own checks
----------

Every project check that ``make signoff`` runs passed but one:

::

   check floorplan, p2_reserve, slvt_share, spare_check, utilization, scan_shift, power_sources (A0): PASS
   check b0_scan_shift, b0_xcheck, b0_xor: PASS
   check c0_*, d0_*, c1_*, d1_* layout checks: PASS
   c0 access check: PASS, 12 runs; its bad input failed 5 runs that the bench passed
   c1 access check: PASS, 12 runs; its bad input failed 5 runs that the bench passed
   c1 bench: 12 runs, 0 failed, 8.71 s of processor time together (limit 40 s)
   c1 bench on C0's sources: PASS, 6 of 12 runs failed as expected (those that use FREEZE_OFF)
   landing rate a0, b0, c0, c1: PASS; each bad input (the path of before the mend) failed
   candidate input proof (A0 and C1 sources): functional, reach, reach_test PASS; single_edge tasks FAIL as they must
   routed: P2 reserve A0 185.4, C0 192.4, D0 179.3, C1 179.3, D1 202.9 ps (at least 150 ps); SRAM windows of C0, D0, C1, D1: PASS
   c1 and d1 bad inputs (other layout's extraction, SRAM window shortened to +20 ps): each failed as it must
   power budget: c0/power_budget.rst differs from what the inputs give          <- FAIL

The failed check compares the committed ``c0/power_budget.rst`` with what
``c0/power_budget.py`` writes from the access counts, the Liberty, A0's power
report of this run and C0's layout netlist. The committed budget had been
written from A0's power report before r44 laid A0 out again (201.9 mW, where
r47 gives 202.4 mW) and from a C0 netlist with two delay buffers ahead of the
SRAM clock buffers, which r45's ECO stage took out. Commit f290dcb writes it
again from r47's report and C0's current netlist (C0 expected 124.6 mW, saving
77.86 mW). With the clone moved to f290dcb, ``make c0-power-budget-check`` in
r47's build passed (exit 0).

Sign-offs
---------

::

   SIGNOFF PASS vct-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-d1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ran with ``--release``, and its ``lock``, ``goals`` and ``record`` groups
passed. The sign-offs took 17 to 24 minutes each.

.. table:: Sign-off figures of r47, with the release bars

   ==========================  ========  ========  ========  ========  ========  ========  ======
   figure                      A0        B0        C0        D0        C1        D1        limit
   ==========================  ========  ========  ========  ========  ========  ========  ======
   setup at SS, ``func``       +14.0 ps  +14.1 ps  +1.7 ps   +17.5 ps  +0.2 ps   +3.5 ps   0
   setup at SS, ``shift``      +6.98 ns  +6.98 ns  +6.91 ns  +6.98 ns  +6.98 ns  +6.99 ns  0
   hold at FF                  +7.0 ps   +6.9 ps   +5.9 ps   +6.2 ps   +4.4 ps   +7.4 ps   0
   static IR drop, worst rail  1.04 %    1.04 %    0.53 %    1.03 %    0.52 %    0.74 %    1.5 %
   power at TT, workload       202.4 mW  202.4 mW  125.2 mW  123.4 mW  125.2 mW  123.4 mW  140 mW from C0
   port skew at SS             14.9 ps   14.9 ps   26.1 ps   24.7 ps   19.9 ps   26.9 ps   30 ps
   mutants, all                29/30     29/30     29/30     29/30     29/30     29/30     85 %
   mutants, control            18/20     19/20     19/20     19/20     18/20     18/20     70 %
   coverage, lines             99.75 %   99.74 %   99.75 %   99.75 %   99.75 %   99.75 %   90 %
   ==========================  ========  ========  ========  ========  ========  ========  ======

The slacks, drops, power and port skews equal those of r44 and r45. Mutants
4 and 110 survived in all six. Mutant 107, the read band's ``~fill_valid``
held at 1, survived in A0, C1 and D1, and its equivalence proof found it
equivalent in B0, C0 and D0, where it does not count. A0's sign-off ran with
the machine to itself, so the mutant survives on an idle machine too.

Not run
-------

* A whole ``make signoff`` on f290dcb, the commit that mends the budget, was
  not part of r47; run `r48 <r48_release_run.rst>`_ made it.
* ``make views-all`` and ``make port-skew-bad`` on these layouts.
