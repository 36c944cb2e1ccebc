r44: the six steppings laid out again with the mended landing path, and signed off
====================================================================================

Commit d8497b4 mended the landing path in the RTL of every stepping: the
landing queue passes a landing straight to its head, and P0 issues in block
order with a one-landing look-ahead and a hold (*Tracker specification*,
section Write band and the read-modify-write). Run r43 gives the bench's
landing-rate figures. This run made all six layouts again from the mended
sources, at 8 threads in one working build, and signed each off whole with
``--record``, one at a time.

Choosing the rule
-----------------

The rule was judged in a cycle model before the RTL, on the issue's streams
and on every repeating pattern of up to five columns (1,364 at W = 60):

.. table:: Candidate rules, cycles a row at W = 60

   ======================================================  ======  ======  ======  ===========
   rule                                                    case 1  case 2  2b      one bank
   ======================================================  ======  ======  ======  ===========
   one slot, queue as released (A0 to D0)                  89.5    62      70      2 a landing
   two slots with C1's pass (C1)                           61      73      75      2
   one slot, direct queue head                             61      61      70      2
   hold on every look-ahead conflict                       61      61      69      2.5
   hold only after an idle cycle                           61      61      70      2
   hold as kept (look-ahead and the head in X's row)       61      61      69      2
   ======================================================  ======  ======  ======  ===========

The kept rule equals the one-slot rule on every pattern of the
specification's table and is slower than the released one-slot path on 4 of
the 1,364 patterns at W = 60 (where that path runs a backlog off at 60 a
row) and faster on 81. C1's pass rule with the hold added left stream 2b at
75, so C1 takes C0's band.

Layouts
-------

Four faults showed on the way, and each was fixed in the flow or the RTL:

* A0's floorplan sized the core from the larger netlist to 3,120 sites, a
  die of 46,580 um2 over the 46,490 um2 limit, and moved A0's pins, which C0
  takes, outside C0's die. The core now keeps the released 3,117 sites
  (commit 17bf729).
* A0's global route ended with 3 edges one track over, one short of its real
  tracks, outside its pending row's bound. A0's stage now routes the whole
  design again where the incremental routing leaves overflow, as C0's does,
  and ends with none (a5f7ee4). D1 ends with none as well, so both overflow
  rows left signoff/pending, and the bad-input runs of the overflow check now
  take a fixed edge where a stage has none (3398ffc).
* C1's candidate ready registers ended the ECO at -29.8 ps: its synthesis put
  an AND2, AO332 and AO331 behind ``candidate_valid``, repair found nothing to
  size, and their hold (18.5 ps) was too short to clock them later. C0 ended
  at -9.8 ps on the same registers. C0, and with it D0, C1 and D1, now form
  the next state for both values of the pin, which only selects (46db364,
  b71df23).
* An ECO step that clocks input-port registers later by a buffer
  (``flow/port_clocks.tcl``) closed C0's first layout at +4.8 ps, but its
  sign-off failed the port-skew goal at 33.1 ps, because the step had
  measured against a mean of its own. The step now measures against the
  register that the port budgets count from, and moves only registers that
  stay within 24 ps of it. With the new candidate input it moves none in C0,
  C1 and D1 and 9 candidate data registers in D0.
* C0's layout with the new candidate input then failed the port-skew goal at
  32.7 ps, on ``u_read_band/fill_data[21]``: 59 fill registers of the
  ``track_read`` port sit on leaves three buffer levels below
  ``clkbuf_leaf_11``. A step that fed those leaves from the net one level up
  was tried (commit 4eb9709) and taken back (b55ca96): its own measure of the
  port registers did not agree with the sign-off's (on C1 it found 19.3 ps
  where the sign-off found 27.2 ps), so it could be judged only by a whole
  sign-off, for which there was no time. C0 keeps that layout, and the goal
  is open.

.. table:: Flow figures after the ECO stage (SS setup, FF hold)

   ========  ==============  ==========  =========  ================  ====================
   stepping  final DEF md5   setup (ps)  hold (ps)  overflow (edges)  port registers moved
   ========  ==============  ==========  =========  ================  ====================
   A0        0cfe900b...     +3.3        +6.4       0
   B0        b31b2d68...     +3.3        +6.4       A0's routes       (63 spares used)
   C0        da2df2bf...     +4.2        +7.7       0                 0
   D0        f8c2b30e...     +8.0        +9.2       0                 9
   C1        27798e05...     +3.0        +5.7       0                 0
   D1        766f4845...     +8.5        +7.7       0                 0
   ========  ==============  ==========  =========  ================  ====================

Every own check passed on every layout: floorplan, P2 reserve, SLVT share
(0 %), spares (A0 1.92 %, C0 1.89 %, D0 1.66 %), utilization (D1 70.60 % at
the spares stage, within 71 % +- 1 %), scan shift, overflow, the vector
decode of C0 and D0, the final scan chains, and A0's bad-input runs of the
pending bounds and stale reports. B0's ECO used 63 spare cells, its frozen
check found no cell added, moved or resized, and its base layers XOR equal
to A0's. A0's layout netlist is proved equal to the RTL. The routed P2 select
reserve, on each sign-off's extraction, is 185.4 ps in A0, 165.4 ps in B0
after the ECO, 192.4 ps in C0 and 179.3 ps in D0.

The project's equivalence proofs of C0's, C1's and D1's netlists against
their RTL passed, and so did B0's synthesis netlist. The proofs of B0's and
D0's layout netlists ended without an answer when their 1,800 s budget ran
out (exit 2), with two sign-offs and other proofs sharing the machine; the
sign-off's own equivalence group passed on B0 and on D0. They count as not
passed.

Sign-offs
---------

::

   SIGNOFF PASS vct-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vct-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vct-c0 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vct-c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vct-d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures

   ==============================  ========  ========  ========  ========  ========  ==========
   figure                          A0        B0        C0        C1        D0        limit
   ==============================  ========  ========  ========  ========  ========  ==========
   setup at SS, ``func``           +14.0 ps  +14.1 ps  +0.7 ps   +0.3 ps   +17.5 ps  0
   setup at SS, ``shift``          +6.98 ns  +6.98 ns  +6.91 ns  +6.98 ns  +6.98 ns  0
   hold at FF                      +7.0 ps   +6.9 ps   +7.5 ps   +7.9 ps   +6.2 ps   0
   static IR drop, worst rail      1.04 %    1.04 %    0.53 %    0.52 %    1.03 %    1.5 %
   power at TT, workload           202.4 mW  202.4 mW  125.2 mW  125.2 mW  123.4 mW  140 mW
   port skew at SS                 14.9 ps   14.9 ps   32.7 ps   27.2 ps   24.7 ps   30 ps
   mutants, all                    29/30     29/30     29/30     29/30     29/30     85 %
   mutants, control                18/20     19/20     18/20     18/20     18/20     70 %
   coverage, lines                 99.75 %   99.75 %   99.75 %   99.75 %   99.75 %   90 %
   ==============================  ========  ========  ========  ========  ========  ==========

The worst setup path at SS is a candidate data register of the skid buffer
in every layout (A0 ``entry1[30]``, C0 ``entry1[10]``, C1 ``entry1[266]``),
so C0 and C1 meet setup with under 1 ps, and the port budgets' sensitivity
to the tree stays the main timing risk. The mutant survivors are the known
lost reset of ``u_candidate_input.ready`` (proved invisible by ``make
mutant-proof``), the read band's ``~fill_valid`` stuck at 1, and a new one in
the hold: ``p0_second_load`` stuck at 0 in the second slot's next valid,
which the full bench cannot show. The write-band unit bench's case "hold,
second slot loaded in the cycle before" fails on it (commit b5ef571); a second
effect of the mutant, a hold from an empty head's old row, has no case.

A0's first sign-off of this run, on its layout before the global-route
change, passed every group but ``record``, whose figures had moved beyond
2 % with the new netlist (synthesis cells 71,744 against 74,636), and was
run again with ``--record``. C0's first sign-off failed the port-skew goal
as above.

Not run
-------

* The release run with ``--release`` on a clean checkout, and ``make
  views-all``.
* D1's sign-off. D1's layout, own checks and equivalence proof against the
  RTL passed, and its flow figures are above.
* C1's routed P2 and SRAM-window checks on the signed-off layout: a later
  ``make c1-routed-checks`` made C1's ECO and final stages again, with the
  same scripts, the same thread count and the same flow figures (+3.0 ps,
  +5.7 ps, no register moved), but a final DEF whose sha256 (a2ff6f04...)
  differs from the signed-off one (3f82ca1d...), and the checks then refused
  the sign-off's extraction. Why the stage's output changed is not known.
* The SRAM-window check of C0 and D0, the four-state checks of A0, C0 and C1,
  and the SRAM access checks of C0 and C1.
* ``make landing-model``, ``make model`` and the unit benches were run in
  their own runs (r43 and the commits that added them), not on this build.
