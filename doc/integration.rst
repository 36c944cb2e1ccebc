Integration notes
=================

The tracker ``vct`` is one flat hard block in ASAP7 with 22 single-port SRAMs
(``fakeram_256x64``), a core clock of 1.5 GHz and an APB slave at 200 MHz.
These notes give what the top must provide around it. What each port
carries, and the rules that a testbench checks, are given in *Tracker
interface*.

Outline and pins
----------------

The outline is a rectangle 1.6 times as tall as it is wide, with the long
edges east and west. Its size is fixed at RTL freeze from the measured cell
area, at 62 % utilization. The pins on the west and east edges are on M4, and
those on the north and south edges on M5. Each interface faces its partner.

.. table:: Pin groups

   =====  ================================================  ==========================================================
   edge   pins                                              position
   =====  ================================================  ==========================================================
   west   ``clk``, ``rst_n``                                mid-height, ``rst_n`` 2 um below ``clk``
   west   ``candidate_*``                                   from 10 um to 120 um above the south edge
   north  ``track_read_*``                                  above the west channel of the write band
   north  ``track_write_*``                                 above the east channel of the write band
   east   ``vector_*``                                      within 15 um of mid-height
   south  ``pclk``, ``presetn``, ``apb_*``                  from 10 um to 55 % of the width, counted from the west
   south  ``scan_en``, ``test_mode``, ``scan_in``,           from 60 % of the width to 10 um short of the east corner
          ``scan_out``
   =====  ================================================  ==========================================================

The coordinates will come with the block's LEF.

Clocks
------

.. table:: Clocks

   ========  ==========================  ==================  ==============================================
   clock     pin                         period              drives
   ========  ==========================  ==================  ==============================================
   ``clk``   west edge, mid-height       667 ps (1.5 GHz)    everything but the APB registers
   ``pclk``  south edge, with the APB    5 ns (200 MHz)      the APB registers and scan chain 0
   ========  ==========================  ==================  ==============================================

The two clocks are asynchronous, and the block needs no phase or frequency
relation between them. In scan shift both run at 100 MHz.

``clk`` enters on the west edge at mid-height, next to the candidate
registers. The candidate port leaves only about 212 ps inside the block
(667 ps less the 435 ps outside and 20 ps of setup uncertainty) for clock
insertion, clock-to-output and the output buffer, so that the block's clock
tree starts beside those registers. The port budgets are counted from the mean
clock arrival at the block's registers. The top must add no latency on that
route, neither on the clock to this pin nor on the candidate wires, which
carry repeaters only. The budgets of every port are listed in *Tracker
interface*, section Ports.

Resets
------

``rst_n`` (west, beside ``clk``) resets the core, and ``presetn`` (south, with
the APB pins) resets the APB registers. Both are active low and can be
asserted at any time, asynchronously to the clocks, because each is
synchronized inside on its own clock, for assertion as well as release. Both
clocks must run while either reset is held, because the flip-flops reset
synchronously. Hold each reset for at least 20 ns. Either can be used alone,
and they can overlap in any way. What each one does at the ports is given in
*Tracker interface*, section Resets.

After ``rst_n`` alone the block reloads ``CONFIG`` from its APB side, so
firmware need not write it again. After ``presetn``, ``CONFIG`` returns to a
stripe of 256 by 1080 blocks, and firmware must write it before a stripe of
any other size. In ``test_mode`` the synchronizers are bypassed and the
resets act at once.

Neighbours
----------

The motion estimator sends one 290-bit candidate word for each block on the
west port, ``W x H`` words a stripe in raster order, with the frame-start
flag set only at block (0, 0) and the row-start flag only in column 0. A wrong
flag sets ``STATUS.SYNC_ERROR``, and the tracker keeps its own count, so the
stream can be put back in step only with a core reset and a restart at a
stripe start. See *Tracker interface*, section Candidates.

The frame DMA serves the two 64-bit streams on the north edge. On
``track_read`` it returns, for each stripe, the ``W x H`` records that the
tracker drained during the previous field of the same direction, for the same
stripe, in raster order, and empty records where no such field exists. On
``track_write`` it takes ``W x H`` records a stripe, in raster order, with
every empty position as 64 zero bits, and stores them for the next field of
that direction. The tracker does not know the direction, so the DMA keeps the
forward and backward tracks apart. The two streams must progress
independently, because in a stripe of more than 9 rows the first drained
record leaves only after rows up to 9 have been read. See *Tracker interface*,
sections Landed records and Drained records.

The interpolator takes one 32-bit vector for each block on the east port, in
block order.

Firmware writes ``CONFIG`` before every stripe whose size differs from the
last one (the last 8K stripe is 128 blocks wide). A read of a core register
after the write, completed before the stripe's first word is offered, makes
sure that the stripe uses it.

Power
-----

The block draws on M1 to M7. M1 and M2 rails follow the rows, M5 and M6
straps form the grid, and M7 straps running north to south are its VDD and
VSS pins (0.544 um wide, at a pitch of 10.8 um for each net in the present
grid). M8 and M9 belong to the top, which can use them over the block for its
own grid.

The static drop limit of 3 % per rail is shared between the levels, because
their drops add. The block takes 1.5 %, from its M7 pins to every cell, and
the top has the other 1.5 %, from the bump to the block's M7 pins. The
block's analysis takes each SRAM at 3 mW and feeds the M7 pins where the
top's M8 straps cross them. The top must therefore place its M8 straps over
the block at a pitch no larger than the pitch given in the table below.

.. table:: Requirement on the top's grid (open)

   ===================================================  ======================================
   item                                                 value
   ===================================================  ======================================
   M8 strap pitch assumed by the block's drop analysis  open, to be fixed with the routed block
   ===================================================  ======================================

Scan
----

Scan uses 16 chains of scan flip-flops, swapped in after the floorplan and
stitched by location after the first global placement. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds every ``pclk`` flip-flop and
shifts on ``pclk``, and chains 1 to 15 hold the ``clk`` flip-flops and shift
on ``clk``, so no chain crosses clocks. Both ends of every chain lie at the
south edge, and no chain ends on a synchronizer's first stage. Each flip-flop
feeds the next from its inverting output, so the test program must follow the
inversions along a chain.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. ``scan_en`` is the test enable of every clock gate, and
``test_mode`` bypasses the reset synchronizers. In functional mode both are
held at 0. In the RTL ``scan_out`` is tied to 0, and the chains exist only in
the layout.

Stepping B0 is planned as a metal-only change of this block on pre-placed
spare cells, with the outline and ports of A0. It makes ``STATUS.FROZEN``
readable.

Not done yet
------------

These are not delivered yet, so these notes cannot give their figures.

* The LEF and the timing views (Liberty) at the slow and fast corners, and the
  SPEF. The routed block and its GDS exist (run r06), but the Makefile does not
  write the hand-off views yet. The pin positions above are the floorplan's
  placement rules, not final coordinates.
* The drop analysis with the top's feed points. Run r06 read 1.22 % with the
  M7 pins fed over their whole length, so the M8 strap pitch in the table above
  is still open.
* The chain definition for the tester (length, order and inversions of each
  chain). The scan shift check reads them from the database, but they are not
  written out as a hand-off file.
