Releases
========

A release is a commit on which ``make signoff`` rebuilt every stepping to GDS
and gave SIGNOFF PASS for each with ``--release``, under which the sign-off
compares its figures with runs/signoff.csv and nothing may be open. Up to
release 1.3 every stepping had an own check standing as a listed miss in
signoff/pending. From release 1.4 C0 has none and is signed off in full, and
from release 1.5 so is derivative D0.

.. table:: Releases

   =======  =======  ===========  ==============  ================  ======================================
   release  commit   release run  steppings       ``make signoff``  listed misses
   =======  =======  ===========  ==============  ================  ======================================
   1.0      3c4df90  r22          A0, B0          40 min 14 s       ``route_overflow``, ``b0_equivalence``
   1.1      29ef9e7  r24          A0, B0          57 min 36 s       ``route_overflow``
   1.2      2a0e1b6  r26          A0, B0, C0      1 h 10 min 31 s   ``route_overflow``, ``c0_route_overflow``
   1.3      6f09fe0  r30          A0, B0, C0      1 h 15 min 57 s   ``route_overflow``, ``c0_route_overflow``
   1.4      d3f1db1  r35          A0, B0, C0      1 h 16 min 58 s   ``route_overflow`` (A0 and B0)
   1.5      022ad64  r38          A0, B0, C0, D0  1 h 37 min 43 s   ``route_overflow`` (A0 and B0)
   1.6      f290dcb  r48          A0 to D1        3 h 55 min 51 s   none
   =======  =======  ===========  ==============  ================  ======================================

Release 1.0
-----------

Release 1.0 was commit 3c4df90, signed off by run `r22 <r22_release.rst>`_.
A0 and B0 were built at commit 1b30159, byte for byte the layouts of r17 and
r19, and the checkout was then moved to 3c4df90, which adds only documents
and runs/signoff.csv, so no stage was redone. ``make signoff`` then ended
with exit 0 in 40 min 14 s, with SIGNOFF PASS for vct-a0 and vct-b0. Two own
checks stood in signoff/pending: ``route_overflow`` (2 gcell edges over their
derated capacity by one track) and ``b0_equivalence`` (no answer for the B0
layout netlist within 1,800 s), which run `r23 <r23_b0_equivalence.rst>`_
closed. CI's ``.ci/run`` passed on a clean clone of d60547d with an empty
HOME in 26 min 25 s. That CI run has no record of its own.

Release 1.1
-----------

Release 1.1 was commit 29ef9e7, signed off by run `r24 <r24_release.rst>`_,
which ran ``make signoff`` on a clean checkout of that commit with ``build/``
linked to an empty folder. It rebuilt A0 and B0 to GDS, byte for byte the
layouts of r17 and r19, ran every project script and the whole sign-off of
each stepping with ``--release``, and ended with exit 0 in 57 min 36 s, with
SIGNOFF PASS for vct-a0 and vct-b0. Every own check passed except
``route_overflow``, which stayed within the bound of its pending row. The
clone had no lock folder beside it, so the sign-off's ``lock`` group was not
applicable in this run.

Release 1.2
-----------

Release 1.2 was commit 2a0e1b6, signed off by run `r26 <r26_release.rst>`_,
which ran ``make signoff`` on a clean checkout of that commit beside the lock
folder, with ``build/`` linked to an empty folder. It rebuilt A0, B0 and C0
to GDS, byte for byte the layouts of r17, r19 and r25, ran every project
script and the whole sign-off of each stepping with ``--release``, and ended
with exit 0 in 1 h 10 min 31 s, with SIGNOFF PASS for vct-a0, vct-b0 and
vct-c0. C0 drew 125.4 mW against its goal of 140 mW. Every own check passed
except ``route_overflow`` (A0, and B0 with A0's routes) and
``c0_route_overflow`` (C0), each within the bound of its pending row.

Release 1.3
-----------

Release 1.3 is commit 6f09fe0, signed off by run `r30 <r30_release.rst>`_,
which ran ``make signoff`` on a clean checkout of that commit beside the lock
folder, with ``build/`` linked to an empty folder. It rebuilt A0, B0 and C0
to GDS, A0 and B0 byte for byte the layouts of r17 and r19 and C0 that of
`r29 <r29_c0.rst>`_, ran every project script and the whole sign-off of each
stepping with ``--release``, and ended with exit 0 in 1 h 15 min 57 s, with
SIGNOFF PASS for vct-a0, vct-b0 and vct-c0. Every own check passed except
``route_overflow`` and ``c0_route_overflow``, each within the bound of its
pending row. ``make views-all`` in the same build then wrote and read back the
hand-off views of all three steppings (exit 0, 12 min 38 s). CI's ``.ci/run``
on a clean clone of the same commit, with an empty environment, passed in
24 min 28 s.

Release 1.4
-----------

Release 1.4 is commit d3f1db1, signed off by run `r35 <r35_release.rst>`_,
which ran ``make signoff`` on a clean checkout of that commit beside the lock
folder, with ``build/`` linked to an empty folder. It rebuilt A0, B0 and C0 to
GDS (A0 and B0 byte for byte the layouts of r17 and r19, C0 that of
`r34 <r34_c0.rst>`_) and ended with exit 0 in 1 h 16 min 58 s, with SIGNOFF
PASS for vct-a0, vct-b0 and vct-c0 under ``--release``. C0 sets each
write-band bank's valid vector from a column register of its own (run
`r31 <r31_c0_vector_decode.rst>`_), builds its trees without padding (run
`r32 <r32_c0_tree.rst>`_) and keeps a setup margin behind the write-band SRAMs
(run `r33 <r33_c0_sram_read.rst>`_). Every C0 project check passed with no
pending row, so C0 is signed off in full. ``route_overflow`` (A0, 2 edges)
stayed within its bound. ``make views-all`` in the same build passed in
13 min 6 s, and CI's ``.ci/run`` on a clean clone of the same commit, with an
empty environment, passed in 25 min 40 s.

Release 1.5
-----------

Release 1.5 is commit 022ad64, signed off by run `r38 <r38_release.rst>`_,
which ran ``make signoff`` on a clean checkout of that commit beside the lock
folder, with ``build/`` linked to an empty folder and no other run on the
machine. It adds derivative D0, C0's design in a compact outline of
41,137.5 um2 under the cap of 41,200 um2 (runs `r36 <r36_d0_first.rst>`_ and
`r37 <r37_d0.rst>`_). It rebuilt A0, B0, C0 and D0 to GDS, byte for byte the
layouts of r17, r19, r34 and r37, and ended with exit 0 in 1 h 37 min 43 s,
with SIGNOFF PASS for vct-a0, vct-b0, vct-c0 and vct-d0 under ``--release``.
Every D0 project check passed with no pending row, so D0 is signed off in
full, as C0 is. ``route_overflow`` (A0, 2 edges) stayed within its bound.
``make views-all`` in the same build passed in 15 min 2 s, and CI's
``.ci/run`` on a clean clone of the same commit passed in 23 min 27 s with an
environment that held only PATH. With no environment at all it failed in the
bench, because PATH was not exported to the compiler, which the next commit
mends in ``.ci/run`` alone.

Release 1.5 is not confirmed in full. Run `r39 <r39_release_check.rst>`_,
``make signoff`` on a clean checkout of d57ca79 on another machine, gave
SIGNOFF PASS for all four steppings with byte-for-byte layouts, but exited 2
because the survivor proof's ``functional`` task timed out at 480 s with one
output undecided.

Release 1.6
-----------

Release 1.6 is commit f290dcb, signed off by run
`r48 <r48_release_run.rst>`_, which ran ``make signoff`` on a clean checkout
of that commit beside the lock folder, with ``build/`` linked to an empty
folder and no other run on the machine. It adds steppings C1 and D1, which
carry ``CONFIG.FREEZE_OFF`` and the two-slot P0 (run
`r42 <r42_landing_issue.rst>`_), the mended landing path in every stepping
(runs `r43 <r43_landing_rate.rst>`_ and `r44 <r44_layouts.rst>`_), C0's and
C1's SRAM clock windows (run `r45 <r45_clock_windows.rst>`_) and the survivor
proof by induction. It rebuilt the six steppings to GDS, byte for byte the
layouts of r44 and r45, proved every stepping's netlists equal to its RTL, and
ended with exit 0 in 3 h 55 min 51 s, with SIGNOFF PASS for vct-a0, vct-b0,
vct-c0, vct-d0, vct-c1 and vct-d1 under ``--release``. signoff/pending is
empty: no own check stands as a listed miss, and ``route_overflow`` counts
no edge in any stepping. ``make views-all`` in the same build then
wrote and read back the views of all six steppings (GDS, LEF, netlists,
Liberty, SPEF and SDC) in 31 min 55 s, with exit 0. CI's ``.ci/run`` on a clean
clone of cb54263, the commit that records r48, with an empty environment,
passed in 36 min 37 s.

Two earlier runs on candidates of this release did not give it. Run
`r41 <r41_release_candidate.rst>`_ on commit a0acca6 ran out of session time
before the sign-offs of C1 and D1, which were then laid out again. Run
`r47 <r47_release_run.rst>`_ on commit 763ceea gave SIGNOFF PASS for all six
with the same layouts, but ``make signoff`` exited 2 on the C0 power-budget
check, whose committed budget commit f290dcb writes again.
