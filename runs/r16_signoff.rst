r16: whole sign-off with the M8 feeds and the new limits
========================================================

r16 is the layout of run r08 to r16's changes (see *r08 to r16: global-route
overflow and the supply grid*), rebuilt from synthesis in ``build/vct`` at 8
threads (byte for byte the scratch run's DEF), with the whole sign-off run
with ``--record`` and the locked limits of a 1.5 % drop share and the frozen
outline. The verdict was SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1255 s
         fail rule/M7.W.2: 32 of 'Max. horizontal width of M7 : 640nm' at (78.68, 136.35) in vct,
         (79.90, 136.35) in vct, (89.48, 136.35) in vct and 29 more; stock blocks have none

The 32 markers are the 32 M7 supply pins, widened to 1.088 um in r08 for the
drop. The deck allows M7 no wider than 0.64 um. Run r17 keeps them at
0.544 um and places them every 5.4 um instead of every 10.8 um, which puts the
same metal on M7 in twice the number of pins.

Every other check passed (27 in all), among them:

.. table:: r16 sign-off figures

   ========================================  ==========================================
   figure                                    value
   ========================================  ==========================================
   setup slack, func, SS / TT / FF (ps)      +8.5 / +66.5 / +94.6
   setup slack, shift, SS (ns)               +6.94
   hold slack, FF / TT / SS (ps)             +8.5 / +14.2 / +24.5
   clock skew / port skew (ps)               27.7 / 18.1
   clock arrival, clk, SS / TT / FF (ps)     279.6 / 210.1 / 170.5
   clock arrival, pclk, SS / TT / FF (ps)    135.9 / 101.0 / 81.1
   static drop, VDD / VSS                    1.09 % / 1.22 %, fed at the M8 crossings
   placed cells (sign-off count)             88,544
   utilization (sign-off definition)         64.6 %
   power, workload at 667 ps                 203.1 mW (157.7 mW of it in the SRAMs)
   mutants caught, all / control logic       29 of 30 / 20 of 20
   coverage, lines / branches                99.7 % / 99.7 %
   router markers                            0
   ========================================  ==========================================

The project's own checks on the same build all passed (floorplan, P2 reserve
207.6 ps placed and 203.0 ps routed, SLVT share, spares, utilization, scan
shift through all 16 chains, the supply feeds, and equivalence), except
``route_overflow``, which stands in signoff/pending with one edge over by one
track.

The 20 worst setup ends of the ``clk`` group all lie between 7.4 and 13.0 ps
(run r15, ``scripts/worst_paths.tcl`` on the sign-off's extraction): the
candidate input registers ``u_candidate_input/entry0`` and ``entry1``, on the
435 ps input budget, and the write-band output buffer entries. No register to
register path in the lanes, the P2 select or the winner select is among them.
The ``pclk`` group's worst end has 1.92 ns, and the bounded crossings 262 ps.
