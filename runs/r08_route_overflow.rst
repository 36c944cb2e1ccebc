r08 to r16: global-route overflow and the supply grid
=====================================================

These runs rebuilt the layout from synthesis on each change (8 threads) and
judged it at global routing, then ran the sign-off's ``ir``, ``slack`` and
``electrical`` checks on the ones that looked closed. They decided the layer
derating, the tier spacing of the write band, the padding of the bank
multiplexers and the strength of the grid.

Overflow
--------

In r06 global routing ended with 713 gcell edges over their derated capacity,
none over its real track count. The congestion report put 636 of 801 tracks of
overflow on M6 at the edges of the middle channel, from y = 150 to 200 um.
Over the SRAM columns M2 to M4 are blocked by the macros, so M6 is the only
horizontal layer there, and every wire from an outer column pair to the
middle channel crosses on it: the outer banks' read data to the read and drain
registers, their write data, and the valid vectors.

.. table:: Overflow at the end of the global route stage

   =====  ====================================================================  ================  ==========
   run    change                                                                overflow (edges)  setup (ps)
   =====  ====================================================================  ================  ==========
   r06    layers M2 to M7 derated by a quarter                                  713               +1.7
   r07    also M5 to M7 cut by a tenth over the macros (taken back)             3,710             -4.1
   r08    M6 derated by a tenth, placement reads the same derating              23                +5.1
   r09    tiers 3.36 um apart instead of 1.2, halos keep the mouths free        8                 +7.6
   r10    up to 100 rounds of global routing                                    8                 +7.6
   r11    a 40 % density limit beside the mouths (stopped in placement)         not reached       none
   r12    tiers 5.52 um apart                                                   9                 +18.0
   r13    one free site right of each bank multiplexer cell                     9                 +11.3
   r14    one free site on each side                                            1                 +4.8
   r15    two free sites on each side                                           1                 +14.7
   r16    r15 with the denser M5 straps                                         1                 +7.2
   r17    M7 pins every 5.4 um instead of 1.088 um wide (rule M7.W.2)           2                 +8.1
   r18    also one free site on each side of the valid vectors' cells           3                 +12.3
   =====  ====================================================================  ================  ==========

Setup is the flow's own slack at SS after the ECO stage, except r06 and r07,
which are the sign-off's. The sign-off's slack check passed on r10, r15, r16
and r17. r18's padding of 8,302 more cells made the overflow worse and was
taken back.

The M6 derating follows from its use: no cell pin is reached on M6, so the
router needs room there only for the vias that pass through to M7, and a tenth
of its tracks covers that. The cut over the macros in r07 was a mistake, since
a region adjustment lowers capacity on top of the layer's. The density limit
of r11 was taken as a hard blockage by detailed placement, which failed on the
end caps under it.

With the derating fixed, the rest of the overflow sat where the read and
drain multiplexers meet, in the middle channel at the foot of the second tier:

.. code-block:: text

   cells in box 77-93 x 181-189 um: 564
   213 u_write_band/drain_register[]    (cells feeding)
   158 u_write_band/read_register[]
   155 u_write_band/bank[].u_valid_vector/valid[]

Padding the 1,126 cells of the two multiplexer trees spread them along the
channel. The one edge left (capacity 7, usage 8) lies on the west edge of the
middle channel, where the M6 wires over the third column turn down to the
macros' pins; it moves with each run. Detailed routing ends with no marker in
every run.

Supply grid
-----------

The drop analysis now feeds each rail only where the top's M8 straps cross
the block's M7 pins, every 21.6 um for each rail, VDD from 5.4 um and VSS
from 16.2 um above the south edge (``signoff/vct.sources.toml``, written by
``scripts/power_sources.py``). On r06's layout, with 0.544 um M7 pins, VSS
read 1.94 %, at the north edge, where its last strap lies 17 um short of the
pins' end and the SRAMs of the top tier draw their 3 mW each.

.. table:: Static drop with the M8 feeds (sign-off ``ir``)

   =====  ==========================================  ========  ========
   run    grid                                        VDD       VSS
   =====  ==========================================  ========  ========
   r06    M7 pins 0.544 um, M5 straps every 5.4 um    1.27 %    1.94 %
   r08    M7 pins 1.088 um                            1.23 %    1.41 %
   r15    as r08, on r15's placement                  1.51 %    1.55 %
   r16    M5 straps every 2.7 um                      1.09 %    1.22 %
   r17    M7 pins 0.544 um every 5.4 um               0.83 %    1.04 %
   =====  ==========================================  ========  ========

On r15 the worst VDD point was a row segment beside a read-band macro, whose
rail ran 5 um from the halo to the first M5 strap: the drop along that row
rose from 4 mV at the strap to 10.6 mV at the segment's end, while the rows
above and below read 3 mV. Straps every 2.7 um halve that distance.

The M7 pins of 1.088 um broke the deck's maximum M7 width of 0.64 um (rule
M7.W.2, 32 markers in the whole sign-off of r16). r17 puts the same metal in
twice as many pins, 0.544 um wide every 5.4 um, and its DRC check passed.
