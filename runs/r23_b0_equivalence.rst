r23: B0 layout netlist proved with the synthesis's register names
=================================================================

In release 1.0 the equivalence check of the B0 layout netlist against the B0
RTL gave no answer (exit 2 after 1,576 s in r22). Its diagnosis listed 322
registers without a partner, 10,328 golden registers left unknown and 14,543
differing points, the first at the read band's SRAM pins. Three attempts had
left the pairing of registers to the search.

Cause
-----

The check takes the B0 synthesis's stages as hints, but the B0 layout comes
from the A0 synthesis and the ECO. Two registers are named differently in the
two: ``STATUS.FROZEN``, which the ECO built on the spare flip-flop
``spare_012_sdfhx1_1``, and ``u_apb_registers/request_kind[1]``, whose RTL is
the same in both steppings but which the two synthesis runs named as a plain
flip-flop and as one with a synchronous reset. With either name unknown the
checker drops the hints and searches blind.

.. table:: One rename left out at a time (same job, 4 threads)

   ==========================  =========================================================
   renamed                     result
   ==========================  =========================================================
   none (r22)                  exit 2 at 1,576 s, 322 registers unpaired
   FROZEN only                 exit 2 at 1,223 s, 320 unpaired, 10,328 unknown
   ``request_kind[1]`` only    exit 2 at 1,363 s, 322 unpaired
   both                        exit 0 in 20.5 s
   ==========================  =========================================================

Of the 322 unpaired registers only the FROZEN pair matters. The other 320 are
read by nothing: 251 unused spare flip-flops of the layout and 69 registers of
the RTL reference that synthesis removes. The A0 proof has the same ones. The
differing points were differences under a pairing that the search guessed,
and the checker reported that no port showed any of them.

Fix
---

``eco/b0_register_map.txt`` gives the two names. ``make b0-equivalence``
copies the B0 layout netlist with those instances renamed
(``scripts/rename_instances.py``; the layout keeps its own names) and checks
the copy against the B0 RTL and, with registers paired by name, against the B0
synthesis. The spare SDFHx1 takes the next state on D and drives the
complement on QN, as the synthesized DFFHQNx1 does, so the pair needs no
inversion. ``make b0-equivalence-bad`` swaps the names of FROZEN and DROPPED
in the map and must end in a difference.

::

   equivalence: build/b0/synth/vct.v is equal to the RTL
   equivalence: build/b0/equivalence/mapped.v is equal to the RTL
   equivalence: build/b0/equivalence/mapped.v is equal to build/b0/synth/vct.v
   check b0_equivalence: PASS
   equivalence: build/b0/equivalence/mapped_bad.v differs from build/b0/synth/vct.v (exit 1)

In the working build the target took 51 s (against the RTL 25 s, paired 4 s).
Against the RTL a wrong map does not give a difference, because there the
names only guide the search: the bad map ended with no answer at 1,246 s.
The bad-map run therefore uses the paired check. The paired job leaves out
the rule against glitches on clocks and resets, as the job against the RTL
does, so glitches and crossings stay unchecked by this check. The map follows
the names of the present synthesis and ECO, so a new synthesis or another
spare makes the rename stop at a missing instance or the paired check report
a difference; neither can pass silently.
