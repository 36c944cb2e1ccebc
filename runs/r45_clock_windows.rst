r45: C0's port registers and SRAM clocks brought into their windows, and C0, C1 and D1 signed off
==================================================================================================

Run r44 left three steppings without a sign-off of their current layout: C0's
failed its port-skew goal (32.7 ps against 30 ps), D1 had none, and C1's
layout had been made again after its sign-off. This run changed C0's ECO
stage, which C1's layout also runs, laid C0 and C1 out again from their r44
detailed routes, and signed off C0, C1 and D1 whole with ``--record``, one at a
time, at 8 threads in the working build. A0, B0, D0 and D1 keep their r44
layouts.

The port-register measure
-------------------------

The sign-off's port-skew figure is the largest distance of a register on a
port path of ``clk`` from the mean late clock arrival of all 17,082 registers
of ``clk`` at SS (r44's C0: ``fill_data[21]`` at 269.0 ps, mean 236.3 ps).
Measured the same way in the layout tool on r44's C0 layout, with the flow's
own extraction, the port registers (the registers that an input port other
than a clock, the scan enable and test mode reaches, or that reach an output
port, found with the test controls at 0) were the same 1,009 as the sign-off's
port paths name, and the latest was ``fill_data[21]`` at +32.8 ps. The
absolute arrivals were about 18 ps later than the sign-off's, the same for
every register. r44's step that was taken back had measured against one
register near the mean and had found its registers from the failing input
paths alone.

Three leaf buffers (``clkbuf_leaf_141`` to ``143``), 40 to 56 um west of
their parent ``clkbuf_leaf_23`` at the track read ports, clocked 59 fill
registers at +28 to +33 ps; their parent drove eleven loads over 55 um.
Changes tried on r44's layout in the layout tool, with the flow's extraction
and estimates for the changed nets only (scratch scripts, not in the tree):

.. table:: Latest port register of C0, what-if on r44's layout

   ====================================================================  ===================================
   change                                                                latest (ps)
   ====================================================================  ===================================
   none                                                                  +32.8
   ``clkbuf_leaf_23`` as BUFx24                                          +36.0
   and its seven late leaves as BUFx24                                   +38.5
   and ``clkbuf_leaf_11`` as BUFx24                                      +39.9
   ``clkbuf_leaf_23`` fed one level up                                   its earliest port register at -29.0
   the three far leaves on a buffer of their own, from the parent's net  +25.3
   ====================================================================  ===================================

The last is the ECO stage's new step (``flow/port_leaves.tcl``): a group of
leaves that clock a port register more than 27 ps after the mean and lie more
than 30 um from their parent gets a buffer of the parent's cell, at the
group's centre, driven from the parent's input net.

C0's first layout of this run, with that step alone (final DEF md5
170214e7...), passed the whole sign-off: port skew 25.8 ps, setup +1.5 ps,
hold +5.9 ps. The project's SRAM-window check, which had targets only for C1
and D1 and had not run on C0 or D0 in r44, was given targets for C0 and D0 and
failed on that layout: ``u_write_band/bank[12]``'s macro at +30.5 ps (window
-5 to +30 ps). The clock-tree stage had put a second buffer ahead of that
macro's own because the placement estimate read it 0.7 ps early. On the same
layout the flow's extraction read the macros about 3 ps earlier than the
sign-off's (``bank[12]`` +27.4 against +30.3, ``bank[4]`` +27.5 against
+30.1, late arrivals), and C1's layout of r44 had two such macros at +33.8
and +36.7 ps on the flow's extraction.

The ECO stage now first takes out such a second buffer where a macro is
clocked more than 24 ps after the mean on its extraction, if the macro then
stays after -7 ps (``flow/sram_window.tcl``), and then splits the port-register
leaves. Both steps print what they do and what they leave, and the stage
reports the port registers' and the macros' range on its final extraction.

Layouts
-------

.. table:: Flow figures after the ECO stage (SS setup, FF hold)

   ========  =============  ==========  =========  ================================================  ===================  ================
   stepping  final DEF md5  setup (ps)  hold (ps)  changed in the clock tree                         port registers (ps)  SRAM clocks (ps)
   ========  =============  ==========  =========  ================================================  ===================  ================
   C0        e21f766d...    +4.7        +7.7       bank[12]'s second buffer out, 3 leaves split      -11.4 to +25.7       -2.7 to +27.5
   C1        fc8cf662...    +3.1        +5.1       banks 2 and 3's second buffers out, 1 leaf split  -13.9 to +21.6       -1.1 to +25.9
   ========  =============  ==========  =========  ================================================  ===================  ================

Both were made from their r44 databases up to detailed routing, whose stages
did not change; the ECO and final stages ran again. C0's ECO stage, run a
second time from the committed script, wrote the same DEF. A whole sign-off of
C1's layout with the leaf split alone (cbbb0b8a...) was stopped after 15
minutes, once the flow's extraction had shown its two late macros; it gave no
verdict.

Project checks
--------------

On the new C0 and C1 layouts every own layout check passed (floorplan, P2
reserve, SLVT share, spares, utilization, scan shift on the placed and the
final chains, overflow, vector decode of the synthesis and final netlists,
power sources), and the equivalence proofs of C0's and C1's synthesis and
layout netlists against their RTL passed (2 to 3 minutes each).

.. table:: Routed checks on each sign-off's SS extraction

   ========  ========================  ==================================
   stepping  P2 select reserve         SRAM clocks against the mean
   ========  ========================  ==================================
   C0        192.4 ps                  -1.1 to +29.1 ps, pass
   D0 (r44)  179.3 ps                  +2.5 to +23.6 ps, pass
   C1        179.3 ps                  -0.2 to +25.6 ps, pass
   D1        202.9 ps                  -4.6 to +26.2 ps, pass
   ========  ========================  ==================================

The four-state checks (``make bench-xcheck``, ``c0-xcheck``, ``c1-xcheck``)
passed, each failing as it must with ``presetn`` left undriven. ``make
c0-access-check`` passed its 12 runs, and its bad input (the enable widened to
every cycle of a draining bank) failed 5 runs that the bench passed. ``make
c1-access-check`` failed in all 12 runs: its copy of C0's checker still took
a read from the second P0 slot (``p0_second_advance``), which C0's band, now
also C1's, does not have, and its bad input (C0's terms) passed. It now runs
C0's checker unchanged and passes 12 runs; its bad input widens C1's enable
as C0's does and fails 5 runs that the bench passed. ``make c1-bad-inputs
d1-bad-inputs`` showed the routed checks failing as they must: the P2 reserve
on the other layout's extraction, and the SRAM window shortened to +20 ps
(9 macros of C1 and 6 of D1 outside it).

Sign-offs
---------

::

   SIGNOFF PASS vct-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vct-c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vct-d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures

   ==========================  ========  ========  ========  ======
   figure                      C0        C1        D1        limit
   ==========================  ========  ========  ========  ======
   setup at SS, ``func``       +1.7 ps   +0.2 ps   +3.5 ps   0
   setup at SS, ``shift``      +6.91 ns  +6.98 ns  +6.99 ns  0
   hold at FF                  +5.9 ps   +4.4 ps   +7.4 ps   0
   static IR drop, worst rail  0.53 %    0.52 %    0.74 %    1.5 %
   power at TT, workload       125.2 mW  125.2 mW  123.4 mW  140 mW
   port skew at SS             26.1 ps   19.9 ps   26.9 ps   30 ps
   mutants, all                29/30     29/30     29/30     85 %
   mutants, control            18/20     18/20     18/20     70 %
   coverage, lines             99.75 %   99.75 %   99.75 %   90 %
   ==========================  ========  ========  ========  ======

The worst setup path is still the candidate port in each: C0's into
``u_candidate_input/entry1[10]``, C1's into ``entry1[266]`` (+0.2 ps) and D1's
into ``entry1[262]``, as in r44. The worst hold at FF is into
``u_write_band/bank[6]``'s macro in C0 (+5.9 ps), between two candidate
registers in C1 (+4.4 ps) and inside the track update in D1 (+7.4 ps). The
mutant survivors are those of r44.

D1's whole sign-off ran once on its r44 layout (766f4845...), passed, and
wrote its figures to ``runs/signoff.csv``; those rows were then lost from the
working copy before they were committed, and a second whole run with
``--record`` wrote them again, with the same figures.

CI
--

``.ci/run`` on a clean clone of a490630, with an empty HOME and build folder,
passed in 61.6 minutes while the equivalence proofs above shared the machine.
The C1 bench's twelve runs took 39.27 s of processor time against their 40 s
budget.

Not run
-------

* The release run with ``--release`` on a clean checkout, and ``make
  views-all``.
* The project's equivalence proofs of B0's and D0's layout netlists on an idle
  machine. Both ran again beside D1's second sign-off (``make -k
  d0-equivalence b0-equivalence b0-equivalence-bad``, 54 minutes in all): B0's
  synthesis netlist was proved equal to the RTL, but D0's and B0's layout
  netlists ended without an answer in their 1,800 s (exit 2), and so did B0's
  bad map, which must end in a difference. All three count as not passed.
* ``make port-skew-bad`` on the new C0 layout.
