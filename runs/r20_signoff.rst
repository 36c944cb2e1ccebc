r20 and r21: whole sign-offs of A0 and B0 with the record written
=================================================================

r20 ran the whole A0 sign-off with ``--record`` on the layout of run r17
(``build/vct``, rebuilt from the committed scripts and byte for byte r17's
DEF), and r21 the whole B0 sign-off with ``--record`` on the ECO of run r19.
They write runs/signoff.csv, which the release run compares with.

A0, run r20
-----------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vct-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: r20 sign-off figures (A0)

   ========================================  ==========================================
   figure                                    value
   ========================================  ==========================================
   setup slack, func, SS / TT / FF (ps)      +13.8 / +79.1 / +106.0
   setup slack, shift, SS (ns)               +6.96
   hold slack, FF / TT / SS (ps)             +6.0 / +12.6 / +19.1
   clock skew / port skew (ps)               32.0 / 16.7
   clock arrival, clk, SS / TT / FF (ps)     245.5 / 185.8 / 152.1
   clock arrival, pclk, SS / TT / FF (ps)    93.1 / 69.3 / 55.8
   clock slew at TT (ps)                     28.5
   static drop, VDD / VSS                    0.83 % / 1.04 %, fed at the M8 crossings
   placed cells (sign-off count)             85,845
   utilization (sign-off definition)         63.9 %
   power, workload at 667 ps                 201.9 mW (157.7 mW of it in the SRAMs)
   mutants caught, all / control logic       29 of 30 / 20 of 20
   coverage, lines / branches                99.7 % / 99.7 %
   router markers, DRC markers               0, 0
   ========================================  ==========================================

Worst setup paths
-----------------

``scripts/worst_paths.tcl`` on r20's DEF and the sign-off's SS extraction
lists the 20 worst setup ends of each path group. All 20 of the ``clk``
group are candidate input registers on the 435 ps input budget, from 5.3 to
10.7 ps (the sign-off's own slack check reads +13.8 ps for the worst, with its
own choice of reference register for the port budget):

.. code-block:: text

   u_candidate_input/entry1[261]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  854.15  848.81    5.34 (MET)
   u_candidate_input/entry0[261]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  854.31  847.91    6.39 (MET)
   u_candidate_input/entry0[225]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  856.45  848.22    8.23 (MET)
   ...
   u_candidate_input/entry0[279]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  858.06  847.36   10.71 (MET)

No path between registers of the lanes, the winner select or the P2 select is
among them, and the P2 select keeps 203 ps at SS in A0 (run r16) and 104 ps
after the B0 ECO (run r19). The ``pclk`` group's worst end has 1.98 ns, and
the bounded crossings 466 ps. B0's reroutes therefore had the margin that
design review R5 asks for.

B0, run r21
-----------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vct-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal run r19's (setup +13.8 ps and hold +6.4 ps, drop 0.83 % and
1.04 %), since the layout is the same.
