r06: whole sign-off on the current RTL
======================================

r06 rebuilt every stage from the current RTL (8 threads) and ran the whole
sign-off with ``--record``. The verdict was SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 12 pins over; worst rebuffer3467/A 0.322 ns (at most 0.32)
         fail slew/shift/SS: 12 pins over; worst rebuffer3467/A 0.322 ns (at most 0.32)

All 12 pins sit on one net, where an INVx1 (rebuffer3464) drives 11
inverters. The flow's own timing of the same database and parasitics reads
about 15 ps of slew there, so neither repair_design in the ECO stage (tried
with margins of 5 % and 20 %, no change to the layout) nor the earlier stages
see a violation. A second finding came out of that search: once the fast
Liberty is read for the two scenes, the flow's own reports outside a scene
take the fast cells' delays (message STA-9719), so slew repair after that point
works on fast-corner slews. Moving the slew repair ahead of the fast Liberty
did not change the layout either. The cause of the difference on this net is
not found, and the miss stands in signoff/pending.

.. table:: r06 sign-off figures

   ========================================  ==========
   figure                                    value
   ========================================  ==========
   setup slack, func, SS / TT / FF (ps)      +1.7 / +62.3 / +93.9
   setup slack, shift, SS (ns)               +6.94
   hold slack, FF / SS (ps)                  +8.5 / +27.2
   clock skew / port skew (ps)               33.9 / 20.2
   clock latency at SS (ps)                  250
   clock slew at TT (ps)                     29.3
   placed cells (sign-off count)             90,112
   synthesized cells / registers             74,636 / 16,681
   utilization (sign-off definition)         64.8 %
   die / core (um)                           170.478 x 272.7 / 168.318 x 269.46
   static IR drop                            1.22 % (8.5 mV), ideal feeds over the M7 pins
   power, workload at 667 ps                 202.6 mW (157.7 mW of it in the SRAMs)
   coverage, lines / branches                99.7 % / 99.7 %
   mutants caught                            29 of 30, 19 of 20
   router markers / DRC violations           0 / 0
   ========================================  ==========

Global routing left 713 gcell edges over their derated capacity by 728 tracks,
all with free tracks, and detailed routing ended with no marker. The ECO stage
added 2,829 hold buffers; most sit on scan inputs, because the chains are
stitched by location and not by clock leaf.
