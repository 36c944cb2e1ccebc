r42: steppings C1 and D1 with the two-slot P0, laid out from their own RTL, whole sign-offs
===========================================================================================

A landing stream that alternates between two write-band banks ran at 2
cycles a block for a whole row once one landing had waited for the bank
port, because P0 takes the queue strictly in order and every later landing
then meets the port rule in turn. C1 and D1 now carry a second P0 slot
(*Tracker specification*, section Landing issue). A write-band change cannot
be made from spare cells, so C1 is laid out from its own synthesis by C0's
flow and D1 from C1's netlist by D0's flow, in place of the metal ECO of run
r40, whose script and checks stay in ``eco/`` and run at commit f489c79. A0
to D0 keep one slot.

The runs were made in the working build at 8 threads, at the commits named
below. The released A0, C0 and D0 layouts rebuilt byte for byte in the same
build before and after the changes to the global-route script (final DEF md5
0d06e192..., 7a004a9f..., 74ebb28f...).

Measuring the fault
-------------------

The C1 bench's rate stripes (60 x 16 and 256 x 16 blocks, every stream
served in every cycle, even columns one row down) measure candidate intake
over rows 4 to 11. One slot gives the reported figures, and the cycle model
``make landing-model`` gives them too:

.. table:: Cycles a row of the rate stripes, W = 60 and W = 256

   ========================================  ==============  ==============  =================
   P0                                        even phase      odd phase       source
   ========================================  ==============  ==============  =================
   one slot (C0's sources, the ECO's RTL)    89.5 and 383.5  61 and 257      bench
   two slots, pass on every port wait        61 and 257      76 and 321      bench, unit bench
   two slots, pass where the second follows  61 and 257      61 and 321      bench
   two slots, final rule (wait or pair)      61 and 257      61 and 257      bench, model
   limit (front end, 1 + 1/W)                61 and 257      61 and 257
   ========================================  ==============  ==============  =================

The first rule passes on every port wait. A
design review of the plan and the RTL's unit bench both showed it turning a
stream that meets no wait at one a cycle into pairs of two landings into one
bank (X Y X Y Z Y, and the same stripes with odd columns one row down), 5
cycles for 4. The second rule passed only where the second slot's bank had
just left P0. It kept the even phase but ran the odd phase at W = 256 at 321
a row: the row-last landing, which never passes, let a pair form at a row
end, and the passes then kept the stream in pairs. The final rule passes on
every port wait and also where the first slot would leave right behind a
single landing into its bank. With row-last landings in the model, it is
never slower than one slot over 2,184 repeating patterns and 900 random
streams, and faster on 1,472 patterns.

RTL and checks
--------------

``c1/rtl/vct_write_band.v`` adds the second slot (one landing record, 119
bits), a third row compare at each bank, and the pass and pair flags formed a
cycle ahead (commits bb2a4f3, bdc5651, 04c9db3). Synthesis gave 77,738 cells
and 16,949 registers, against C0's 76,258 and 16,826.

::

   c1 bench: 12 runs, 0 failed; rate stripes 61 / 257 / 61 / 257; workload 2.00 cycles a block (C0: 2.01)
   c1 bench on C0's sources: PASS, 7 of 12 runs failed as expected
   c1 bench on the metal ECO's RTL: PASS, the run with the rate stripes failed on its cycles a row
   c1 access check: PASS, 12 runs; with C0's landing terms the second slot's reads were refused
   write band unit bench on C1's band, seeds 1 2 3: PASS, every two-slot case and coverage goal
   Murphi landing pipeline, two slots, final rule and free pass: 4,166,274 states each, 177 s and 171 s

Layouts
-------

The floorplan derives the write band's bank order from the netlist. C1's
netlist puts banks {0, 1}, {16, 17} and {4, 5} in the west pair and {2, 3},
{8, 9} and {6, 7} in the middle, where C0's put {2, 3}, {0, 1} and {16, 17}
west and {4, 5}, {6, 7} and {8, 9} in the middle, and more of the read and
drain multiplexers sit in the middle channel. Two
faults of the global-route stage showed there:

* C1's first routing ended one track over on one edge, the last routing after
  repair had none, and the stage's report still named the edge, because the
  router copies an earlier routing's markers into its report where the last
  one stores none. The stage now removes them before the last routing.
* With the final RTL the incremental routing after repair left five edges of
  C1's middle channel one track over. It reroutes only the nets that repair
  changed, so the stage now routes the whole design again where an edge is
  still over. C1 then ends with none. C0 and D0 end their incremental routing
  with none, skip the step and stay byte for byte.

D1 ends its global routing with one edge one track over its derated capacity
(capacity 21, usage 22 on M3, in D0's middle channel), and none over its real
tracks. Timing- and routability-driven global placement (``D0_PLACE_FORM =
driven``) left the edge and cost 7 ps of the flow's setup slack, so it was not
kept. The edge is listed in ``signoff/pending`` with its bound, and detailed
routing ends with no marker.

.. table:: Flow figures after the ECO stage (SS setup, FF hold)

   ========  ===============  ===========  ===========  ================  ====================
   stepping  final DEF md5    setup (ps)   hold (ps)    overflow (edges)  spares stage util.
   ========  ===============  ===========  ===========  ================  ====================
   C0        7a004a9f...      +14.0        +8.4         0                 62.35 %
   C1        see sign-off     +7.7         +9.0         0                 62.82 %
   D0        74ebb28f...      +8.9         +12.7        0                 70.48 %
   D1        see sign-off     +8.5         +12.3        1 (listed)        71.01 %
   ========  ===============  ===========  ===========  ================  ====================

D1's netlist fills D0's core to 71.01 % at the spares stage, over D0's band
of 70 % +- 1 %, which was set from C0's netlist. D1's checks hold it to 71 %
+- 1 % by the same rule.

Every own check of both layouts passed, D1's overflow as its listed miss:
floorplan, P2 reserve, SLVT share, spares, utilization, scan shift of the
placed and final chains, overflow, vector decode of the synthesis and the
final layout, and the supply feeds. The direct proof of D1's layout netlist
against the RTL found no register relation in its 1,800 s, so D1 is proved
against C1's synthesis register by register (under a minute), and C1's
synthesis and layout netlist against the RTL.

Sign-offs
---------

Both layouts were signed off whole with ``--record``, one at a time, D1 at
commit 2a104b8 and C1 at 63abae9, which differ in documents and the tools'
table only. The first C1 sign-off read a copy of the C1 bench that no make
target had refreshed since the bench gained the rate stripes, so its bench
runs lacked them and its record lacked their figures. It was run again after
``make c1-tb``, and the figures below are of that run.

::

   SIGNOFF PASS vct-c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vct-d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures

   ==============================  ===================  ===================  ===================
   figure                          C1                   D1                   limit
   ==============================  ===================  ===================  ===================
   setup at SS, ``func``           +3.5 ps              +12.7 ps             0
   setup at SS, ``shift``          +6.97 ns             +6.97 ns             0
   hold at FF                      +8.4 ps              +8.7 ps              0
   static IR drop, worst rail      0.57 %               0.64 %               1.5 %
   power at TT, workload           125.7 mW             123.9 mW             140 mW
   port skew at SS                 17.2 ps              13.3 ps              30 ps
   mutants, all and control        29/30, 18/20         29/30, 19/20         85 %, 70 %
   coverage, lines and branches    99.75 %, 99.73 %     99.75 %, 99.73 %     90 %
   P2 select reserve (routed)      180.2 ps             169.1 ps             150 ps
   SRAM clocks against the mean    +4.5 to +23.6 ps     +2.9 to +25.6 ps     -5 to +30 ps
   ==============================  ===================  ===================  ===================

C1's worst setup path at SS is on the candidate input port, as C0's is, and
D1's is in a lane. The mutant survivors are the known lost reset of
``u_candidate_input.ready``, which ``make c1-mutant-proof`` proves invisible,
the read band's ``~fill_valid`` stuck at 1, whose equivalence proof is cut
short on a busy machine (C0 in r34, D0 in r41), and in C1's draw a new one:
the second slot's stripe-last flag loaded as 0 from the queue head. The C1
write-band unit bench gained cases that bring a stripe's last landing into
the second slot behind a waiting first slot and behind one that would pair
(commit 42eb98e), and it passes on the mutated band as on the real one:
admission sets a landing's stripe-last flag only with its row-last flag, and
the second slot's row-last term keeps it from passing. The mutant is argued
equivalent, with no proof, and only a landing that is stripe-last without
being row-last, which the block never forms, fails on it. The routed P2 reserve and
SRAM window checks ran on each sign-off's extraction and failed on their bad
inputs (the other layout's extraction, a window 10 ps short).

The views of C1 and D1 (``make views views-check VARIANT=c1`` and ``d1``)
were written and read back, and passed. A CI run on a clean checkout failed
once on the C1 bench's budget, 40.6 s by the clock against 40 s, while those
views were being written beside it, so the bench now times its runs by their
processor time: 37.2 s with the machine idle.

Not run: the release run with ``--release`` on a clean checkout, ``make
views-all`` of all six steppings in one build, and a bench of D1's netlist
other than the sign-off's.
