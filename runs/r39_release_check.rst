r39: release 1.5 checked on a clean checkout, failed on the survivor proof
==========================================================================

``make signoff`` ran on a clean checkout of commit d57ca79 on another
machine of the same kind, with ``build/`` linked to an empty folder and no
other run on it. Its logs stayed on that machine, so this record gives only
the outcome that came back with it.

* vct-a0, vct-b0, vct-c0 and vct-d0 gave SIGNOFF PASS with ``--release``.
* The final DEFs of A0, B0, C0 and D0 equalled those of runs r17, r19, r34
  and r37 byte for byte, and the figures matched the README's.
* The target still exited 2. The survivor proof (``make mutant-proof``)
  failed, because its ``functional`` task, the abc pdr proof of the miter
  under resets of the specification's length, reached its 480 s limit in
  frame 31 with output 7 undecided. A time-out is a failure, so release 1.5
  is not confirmed in full.
* The whole run took 2 h 33 min there, against r38's 1 h 37 min 43 s here.

The same proof had passed in r38 on this machine, so its margin under the
limit was too small for a slower or busier machine. The next release makes
the proof converge with a wide margin and records each task's time in its
release record.
