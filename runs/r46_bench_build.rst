r46: C0 and C1 benches built at -O1, and the causes of two undecided proofs
===========================================================================

The CI run of r45's landing failed in the C1 bench: its twelve runs took
41.5 s of processor time together, against the 40 s that the sign-off asks
for all runs of a bench. On an idle machine the same build took 42.2 s, so the
budget was missed by the build itself, not by the load.

Cause and fix
-------------

The C0 and C1 benches compiled every file of the model at -O0. Verilator turns
the bench's test sequence into one coroutine of about 47 MB, which a compiler
at -O1 had not finished after 45 minutes, and that file had set the level for
all. The sign-off's own bench build keeps that function in a file of its own
and builds the design's evaluation at -O1. ``scripts/build_bench.sh`` now does
the same: files over 8 MB at -O0 without the precompiled header, the rest at
-O1. The build still takes about 6 minutes.

.. table:: Processor time of the twelve runs, working build, idle machine

   ========================  ==========  ==========
   bench                     -O0 (r45)   r46
   ========================  ==========  ==========
   C1 (``make c1-bench``)    42.2 s      11.3 s
   C0 (``make c0-bench``)    not timed   9.0 s
   ========================  ==========  ==========

::

   c1 bench: 12 runs, 0 failed, 11.30 s of processor time together (limit 40 s)
   c1 bench on C0's sources: PASS, 6 of 12 runs failed as expected (those that use FREEZE_OFF), the others passed
   c0 bench: 12 runs, 0 failed, 9.00 s of processor time together (limit 40 s)

The budget check was seen to fail on the old build, in CI (41.47 s) and in
this run (42.21 s).

Undecided proofs
----------------

The logs of r45's proofs of B0's and D0's layout netlists show why they found
no register relation:

* B0's register map names ``spare_012_sdfhx1_1`` as STATUS.FROZEN, but r44's
  B0 ECO wired ``spare_010_sdfhx1_0`` (its ECO record lists it with
  ``u_status_registers/status[2]``), so the checker found no partner for it.
* D0's build copies C0's synthesis netlist but not the stages of that
  synthesis run, which the equivalence job takes as hints. C0's proof of its
  own layout netlist, with the hints, takes 2 to 3 minutes.

A map resolved from the ECO record was tried, but its rule named B0's ECO
database as a prerequisite, and the equivalence make, which runs with the
build folder set to B0's, took that for a stage of the main flow and began to
lay out A0's netlist in B0's folder. It was stopped at global routing, before
it reached B0's ECO and final stages, its stage folders and stamps were
removed, and the change was taken back. Both causes stay open.

Not run
-------

* A clean-checkout CI run with the new build.
* The proofs of B0's and D0's layout netlists with the causes mended.
* The release run and ``make views-all``.
