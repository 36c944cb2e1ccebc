r40: steppings C1 and D1, the freeze-off ECO on C0's and D0's routed layouts, whole sign-offs
=============================================================================================

``make c1 d1`` ran ``eco/flow/freeze_off_eco.tcl`` on C0's routed database
of run r34 (``build/c0/eco``) and on D0's of run r37 (``build/d0/eco``),
then filled and streamed both as their starts are, at 8 threads in the
working build (commits 648e962 and d7c1456). The script finds every cell and
net by query, wires spare cells only, and adds, moves and resizes no cell.
Both layouts rebuilt byte for byte in a second build (final DEF md5
2f4cebc7... for C1 and 197aff8a... for D1). The ECO stage took 10 s on C1 and
12 s on D1.

Before the script was written, a survey on both routed databases counted the
free spares that each change can reach and read the slack at every D pin that
it would touch. Every spare cluster was free, 126 on C0 and 111 on D0, each
with two SDFHx1, two XNOR2, three NAND2, three NOR2, two AOI21 and two INV.
Only the two dedicated APB clusters (``spare_004``, ``spare_005``) hold
flip-flops on ``pclk``, 3.6 um and 5.0 um from the ``CONFIG`` registers on C0.

What the ECO built
------------------

.. table:: Spare cells used, the same logic on both layouts

   ========================================  ======================================  =============  =============
   change                                    logic                                   C1 clusters    D1 clusters
   ========================================  ======================================  =============  =============
   ``CONFIG.FREEZE_OFF`` (1 SDFHx1, 5        not presetn and (enable ? pwdata[8] :   004            004
   gates)                                    bit), enable from ``u_config_gate``
   load data bit 8 (3 gates)                 old D or (config_pending and bit)       005            005
   ``CONFIG`` read bit 8 (3 gates)           old D or (local CONFIG read and bit)    003            003
   pending value (1 SDFHx1, 3 gates)         not reset and (arrival ? held[8] :      055            041
                                             pending)
   applied value (1 SDFHx1, 3 gates)         apply point ? new : applied             055, 056       041, 051
   ``s2_periodic`` (2 gates)                 old D and not applied                   046            042
   ========================================  ======================================  =============  =============

The change took 3 flip-flops and 19 gates on each layout, fewer than the
specification's estimate of about 43 gates. Three nets of the C0 netlist
served where the estimate had rebuilt logic:

* the ``CONFIG`` group's clock-gate enable (``config_write or apb_reset``),
  which loads the new flop through a hold mux on its D pin;
* the net that selects ``CONFIG`` bit 1 into the read data
  (``select_config and not transfer_error and not capture_acknowledge``),
  found as the partner of ``config_width_minus_one[1]`` at ``apb_prdata[1]``'s
  AO32, which gives bit 8 its read with one AOI21;
* the arrival (``pending_config_valid``) and apply (``apply_config or reset``)
  terms at the D pins of ``pending_width[0]`` and ``width_minus_one[0]``.
  The script checks that each term and its complement are an inverter pair
  before it uses them.

``apb_pwdata[8]`` passes two spare inverters before the new flop, because
wired straight in it left only +9.2 ps of hold at FF on D0.

Each used spare flip-flop keeps the ungated leaf of its own clock that the
tree builder gave it, and joins the scan chain just ahead of the nearest chain
flop of that clock. B0's rule, which moves a spare to the leaf whose driver is
nearest, moved C1's ``CONFIG`` flop from ``clknet_leaf_3_pclk`` to
``clknet_leaf_2_pclk`` in a trial. That failed the sign-off's frozen
``clock_tree`` check and cut the worst hold at FF to +7.2 ps
(``scan_in[0]`` to ``apb_pslverr``), so the leaf stays.

.. table:: Scan chain lengths (flip-flops), the others unchanged

   =====  =====  =====  =====  =====
   chain  C0     C1     D0     D1
   =====  =====  =====  =====  =====
   0      91     92     91     92
   9      1,116  1,118  1,116  1,116
   10     1,115  1,115  1,115  1,117
   =====  =====  =====  =====  =====

C1 routed 45 nets again and D1 46, with no marker after detailed routing.

.. figure:: ../doc/images/c1_eco.png
   :width: 45 %

   C1, with the nets that the ECO routed again (red) and the used spares
   (green). The APB part lies at the south edge, the admission part near the
   read band and the ``s2_periodic`` gate to its east. Written by
   ``make c1-picture``; ``make d1-picture`` writes D1's
   (``doc/images/d1_eco.png``).

Slack at the touched pins
-------------------------

From the ECO's own extraction, before and after the change in one session
(``build/c1/eco/freeze_off_record.txt`` and the D1 one), setup at SS and hold
at FF in ps. ``u1_alias_hit`` is not touched and is listed for review row E3.

.. table:: Slack before and after (ps)

   ========================================  ===============  ==============  ===============  ==============
   pin                                       C0 to C1 setup   C0 to C1 hold   D0 to D1 setup   D0 to D1 hold
   ========================================  ===============  ==============  ===============  ==============
   ``s2_periodic`` D                         336.1 to 287.2   45.3 to 43.1    322.8 to 274.2   41.9 to 39.2
   ``request_data[8]`` D                     2093.2 to        12.6 to 30.9    2090.7 to        13.1 to 30.6
                                             2051.8                           2050.7
   ``apb_prdata[8]`` D                       542.0 to 477.3   95.1 to 49.7    536.4 to 475.2   94.6 to 49.5
   ``u1_alias_hit`` D (not touched)          47.2 to 47.2     21.7 to 21.7    23.4 to 23.1     22.9 to 22.9
   ``CONFIG.FREEZE_OFF`` flop D              4712.6           20.0            4692.4           17.7
   pending flop D                            278.1            42.2            209.5            43.8
   applied flop D                            173.0            59.5            163.8            62.3
   ========================================  ===============  ==============  ===============  ==============

Sign-off
--------

``signoff run signoff/vct-c1.toml --record`` passed on the C1 layout in
26 min 18 s and wrote C1's rows of runs/signoff.csv. ``signoff run
signoff/vct-d1.toml --record`` on the D1 layout passed every check but
``size``, ``equiv`` and ``gatesim``, which found no ``build/d1/synth/vct.v``:
the ``d1`` target does not copy C1's netlist, and ``make signoff`` names the
copy itself. After ``make build/d1/synth/vct.v``, a run with ``--only
size,equiv,gatesim --record`` passed the three and added their figure.

::

   SIGNOFF PASS vct-c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed        (C1 and D1: cells added, removed, resized, moved 0, 0, 0, 0)
   SIGNOFF FAIL vct-d1 (not signed off): 26 passed; failed: gatesim, size, equiv
   PASS  size, equiv, gatesim (vct-d1, --only, --record)

.. table:: C1 against C0 and D1 against D0 (sign-off figures)

   ===========================================  =========================  =====================  =====================  =====================
   figure                                       C0, r34                    C1, r40                D0, r37                D1, r40
   ===========================================  =========================  =====================  =====================  =====================
   setup SS / TT / FF, ``func`` (ps)            +9.0 / +70.6 / +101.0      +9.2 / +70.5 / +101.0  +14.9 / +71.6 / +98.4  +14.4 / +71.3 / +98.6
   setup SS, ``shift``                          +6.97 ns                   +6.95 ns               +6.96 ns               +6.95 ns
   hold FF / TT / SS (ps)                       +8.3 / +12.6 / +24.5       +8.3 / +12.6 / +24.5   +11.0 / +18.1 / +23.8  +11.2 / +17.8 / +23.3
   power at TT, workload run                    126.4 mW                   126.4 mW               124.4 mW               124.4 mW
   static drop, worst rail                      0.52 %                     0.52 %                 0.67 %                 0.67 %
   port skew, clock skew                        18.1, 27.1 ps              18.1, 27.1 ps          12.3, 35.5 ps          12.3, 35.5 ps
   ``clk`` / ``pclk`` insertion, SS (ps)        229.0 / 81.0               229.0 / 81.0           238.6 / 63.0           238.6 / 63.0
   mutants, all / control logic                 29 of 30 / 20 of 20 (r35)  29 of 30 / 20 of 20    29 of 30 / 20 of 20    29 of 30 / 20 of 20
   coverage, lines / branches                   99.7 % / 99.7 %            99.7 % / 99.7 %        99.7 % / 99.7 %        99.7 % / 99.7 %
   nets routed again, router markers, DRC, LVS  full layout                45, 0, pass, pass      full layout            46, 0, pass, pass
   ===========================================  =========================  =====================  =====================  =====================

C1 keeps C0's margins. D1 loses 0.5 ps of setup at SS and gains 0.2 ps of
hold at FF. Its worst path is D0's, ``candidate_data[220]`` into
``u_candidate_input/entry0[220]``, which the ECO does not touch. The port is
timed from the register nearest the mean clock arrival, and the three sinks
that the ECO adds to the tree moved that mean, so the reference went from
``u_candidate_input/entry1[79]`` (256.2 ps) to
``u_landing_queue/head_entry[19]`` (256.7 ps), 0.5 ps later.

Project checks
--------------

Run in the working build on both layouts, the routed ones on the sign-off's
SS extraction:

::

   check c1_scan_shift, c1_xor, c1_spares_used, c1_spare_check, c1_slvt_share: PASS
   check c1_vector_decode, c1_vector_decode_final: PASS
   xor: PASS  base layers EQUAL (C1 against C0's stream, 77 s; D1 against D0's, 69 s)
   spares used: 22 wired as the record lists them, 1,742 still free (C1)
   spare check: 1.76 % of cell area, farthest logic cell 12.15 um (C1); 1.59 %, 12.28 um (D1)
   p2 reserve: 186.7 ps (C1, as C0) and 187.8 ps (D1, as D0), routed
   SRAM window: +3.7 to +28.8 ps (C1) and -2.1 to +21.7 ps (D1), inside -5 to +30 ps
   equivalence: C1 synthesis = C1 RTL (19.7 s); C1 layout = C1 synthesis, register by register (4.3 s); D1 layout (3.6 s)
   equivalence bad map (pending and applied bits exchanged): differs, as it must (C1 and D1)
   c1 bench: 12 runs, 0 failed; on C0's sources the 6 runs that use FREEZE_OFF fail
   candidate input (C1 sources): functional 4 s, test 3 s, reach 30 s, reach_test 5 s of 480 s; single-edge tasks fail

The D1 layout checks, the equivalence runs and the routed checks above were
run on the same layouts in a scratch build (DEFs equal byte for byte) before
``make signoff`` ran them all; run r41 gives the figures of the release run.

Every new check was seen failing on a bad input: the spares check on a record
with a used spare left out and with a free spare listed as used, scan shift
with the first spare flop's SI pin opened, the routed P2 check on the other
stepping's extraction, the SRAM window check held to a window 10 ps shorter
(a bad limit, not a bad layout), and the equivalence on the bad maps
(``make c1-bad-inputs d1-bad-inputs``, ``make c1-equivalence-bad``).

A second mutant draw
--------------------

Beside the sign-off's own draw, ``signoff run signoff/vct-c1.toml --only
bench,coverage,mutants --seed 2`` drew a second set of 30 mutants on the C1
RTL. With the first C1 bench the sign-off counted 26 of 30 (19 of 20 in
control logic) and listed five survivors, and C0's bench on C0's RTL leaves
the same five. Two got better tests in the C1 bench (commit 7bac0e3), and the
draw then counted 28 of 30 with three survivors:

.. table:: Survivors of the seed-2 draw

   ======================================================  ==================================================================
   mutant                                                  outcome
   ======================================================  ==================================================================
   ``vct_reset_synchronizer.v``: ``test_mode`` stuck at 1   killed: an ``ID`` read across the fall of ``presetn`` must complete,
   in the APB synchronizer's bypass                        since the APB end enters reset 3 ``pclk`` edges later (``resets``)
   ``vct_lane.v``: a negative difference one short in      killed: near-alias blocks for every lane, track, period sign and
   lane 6, track 3                                         axis in the ``changes`` case (``periodic``)
   ``vct_write_band_valid_vector.v``: bit 8 of the 9-bit   survives: the simulator keeps the 8 index bits that a 256-bit
   index into bank 12's valid vector flipped               vector needs, so no bench can show it
   ``vct_admission.v``: reset value of ``pending_width``   survives: argued invisible, since the ports open only after the
   253                                                     reload has overwritten it; no proof
   ``vct_candidate_input.v``: ``take`` stuck at 1 as the   survives: argued invisible, since every differing valid bit is
   load enable of ``stage1``                               rewritten at the next block's shift before a lane uses it; no proof
   ======================================================  ==================================================================

The sign-off's own draw catches 29 of 30 with the new bench, the one survivor
being the lost reset of ``u_candidate_input.ready``.

What was not done
-----------------

* The project's direct proof of a layout netlist against the C1 RTL
  (``make c1-equivalence-rtl``) found no relation between the registers within
  its 1,800 s budget, and ``d1-equivalence-rtl`` was not run. The project's
  checks therefore chain the synthesis-against-RTL proof with the
  register-by-register proof of each layout against the synthesis, and the
  sign-off's own ``rtl`` check proves each layout against the RTL directly
  (PASS on both).
* The register-by-register proof needs the clock gate of ``CONFIG`` taken for
  an enable, because the new flop runs on a free leaf with a hold mux where the
  RTL clocks it through the gate (tools/equivalence.mk,
  ``EQUIVALENCE_GATES_AS_ENABLES``).
