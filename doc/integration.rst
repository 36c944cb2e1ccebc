Integration notes
=================

The tracker ``vct`` is one flat ASAP7 hard block with 22 single-port SRAMs
(``fakeram_256x64``), a core clock ``clk`` of 1.5 GHz and an APB slave on its
own clock ``pclk`` of 200 MHz. You place it as one macro, feed its M7 supply
pins from your M8 straps and connect four valid/ready streams, the APB bus and
the scan ports. What each port carries is given in *Tracker interface*,
section Ports, and what the block computes in *Tracker specification*.

The layout figures below come from run r17, the routed A0 layout, and from
run r19, the B0 ECO on it. Each other figure names the run that made it.

Outline
-------

The outline was frozen with the RTL and has not changed since run r06. The
figures are read from the final DEF of run r17.

.. table:: Outline

   ====================  ===========================================================
   item                  value
   ====================  ===========================================================
   die                   170.478 um x 272.7 um (46,489 um2), origin at the south-west corner
   core (rows)           168.318 um x 269.46 um, from (1.08, 1.62) to (169.398, 271.08)
   aspect                1.6, long edges east and west
   layers of the block   M1 to M7
   layers of the top     M8 and M9, also over the block
   ====================  ===========================================================

The block LEF obstructs M1 to M7 over the whole die, so your router crosses
the block only on M8 and M9.

Pins
----

Every signal pin sits on the die edge. Pins on the west and east edges are on
M4 (0.084 um deep, 0.024 um wide), and pins on the north and south edges are
on M5 (0.024 um wide, 0.084 um deep). The table gives the range of the pin
centres, in y on the west and east edges and in x on the north and south
edges, read from the PINS section of the r17 final DEF. The LEF that
``make views`` writes carries the same pins. Written from the r17 layout, its
579 pins (the supply pins included) match the DEF's shape for shape.

.. table:: Signal pins (run r17)

   ====================  ================================================================  =====  =====  ======================
   interface             pins                                                              edge   layer  centres (um)
   ====================  ================================================================  =====  =====  ======================
   core clock            ``clk``                                                           west   M4     y = 136.332
   core reset            ``rst_n``                                                         west   M4     y = 134.364
   candidates            ``candidate_data[289:0]``, ``candidate_valid``,                   west   M4     y = 11.532 to 80.940
                         ``candidate_ready``
   track read            ``track_read_data[63:0]``, ``track_read_valid``,                  north  M5     x = 34.380 to 40.620
                         ``track_read_ready``
   track write           ``track_write_data[63:0]``, ``track_write_valid``,                north  M5     x = 132.396 to 145.644
                         ``track_write_ready``
   vectors               ``vector_data[31:0]``, ``vector_valid``, ``vector_ready``         east   M4     y = 121.356 to 124.524
   APB                   ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,             south  M5     x = 85.452 to 93.708
                         ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_prdata[31:0]``,
                         ``apb_pready``, ``apb_pslverr``, ``apb_pwdata`` bits 11:0 and
                         26:16
   APB, unused bits      ``apb_pwdata`` bits 15:12 and 31:27                               south  M5     x = 10.092 to 10.860
   test mode             ``test_mode``                                                     south  M5     x = 102.348
   scan enable           ``scan_en``                                                       south  M5     x = 126.444
   scan input 0          ``scan_in[0]``                                                    south  M5     x = 102.444
   scan inputs 15 to 1   ``scan_in[15:1]``                                                 south  M5     x = 157.836 to 160.428
   scan outputs          ``scan_out[15:0]``                                                south  M5     x = 121.260 to 122.700
   ====================  ================================================================  =====  =====  ======================

Each interface faces its partner. The unused ``apb_pwdata`` bits reach no
logic inside the block, because no field of ``CONFIG`` or ``STATUS`` lies in
them.

Power
-----

The block's grid has rails on M1 and M2 along the rows, M5 straps every
2.7 um, M6 straps every 5.4 um and M7 straps running north to south, which are
the block's VDD and VSS pins. The SRAMs get their own M5 straps across their
M4 supply stripes.

.. table:: M7 supply pins (run r17)

   =====  =====  ========  =============================  ===========  ======================
   net    pins   width     x of the centres               pitch        y span
   =====  =====  ========  =============================  ===========  ======================
   VSS    31     0.544 um  3.080 um to 165.080 um         5.4 um       1.611 um to 271.089 um
   VDD    31     0.544 um  3.752 um to 165.752 um         5.4 um       1.611 um to 271.089 um
   =====  =====  ========  =============================  ===========  ======================

Every VDD pin lies 0.672 um east of a VSS pin (centre to centre), so each pair
repeats every 5.4 um across the die. The pins are no wider than 0.544 um,
because the kit allows M7 no wider than 0.64 um.

The static drop limit of 3 % per rail in the *Tracker specification*, section
Sizes and margins, is shared between the levels, because their drops add.
The block takes 1.5 % from its M7 pins to every cell, and you have the other
1.5 % from the bump to the block's M7 pins.

.. table:: Static drop per rail, each SRAM at 3 mW

   =======================================  =====  =========================  =========================
   level                                    limit  VDD                        VSS
   =======================================  =====  =========================  =========================
   block, M7 pins to cells (run r17)        1.5 %  0.83 % (5.81 mV)           1.04 % (7.28 mV)
   top, bump to the block's M7 pins         1.5 %  the top's own analysis     the top's own analysis
   =======================================  =====  =========================  =========================

The block's figures come from the sign-off's ``ir`` check on the r17 layout.
They are estimates, because every SRAM is taken at the assumed 3 mW. That
analysis feeds each rail only where an M8 strap of the top crosses one of its
M7 pins, with every crossing taken as an ideal supply. Your M8 grid must
therefore give the block these crossings, with vias down to the M7 pin at each
one.

.. table:: M8 straps that the top must place over the block

   =====  ===========================  ============================================  ======  ==============
   net    pitch of the net's straps    strap centres, above the block's south edge   straps  feed points
   =====  ===========================  ============================================  ======  ==============
   VDD    21.6 um                      5.4 um, then every 21.6 um up to 264.6 um     13      403
   VSS    21.6 um                      16.2 um, then every 21.6 um up to 253.8 um    12      372
   =====  ===========================  ============================================  ======  ==============

VDD and VSS straps therefore alternate every 10.8 um. A denser M8 grid that
keeps these straps can only lower the block's drop, while a coarser or shifted
one is not covered by the block's figure.

Clocks and port budgets
-----------------------

.. table:: Clocks

   ========  ============================  ===================  ===========================================
   clock     period, functional mode       period, scan shift   drives
   ========  ============================  ===================  ===========================================
   ``clk``   667 ps (1.5 GHz)              10 ns (100 MHz)      everything but the APB registers
   ``pclk``  5 ns (200 MHz)                10 ns (100 MHz)      the APB registers and scan chain 0
   ========  ============================  ===================  ===========================================

The two clocks are asynchronous, and the block needs no phase relation
between them. The reset lengths and the times given in *Tracker interface*
hold at the rated periods above or shorter ones. Where a clock runs slower,
hold the resets for the counts of its periods given under Resets.
``pclk`` can stop between APB transfers. A pending ``CONFIG`` load, and the
reload after a core reset that opens the stream ports, wait until it runs
again. Both carry 20 ps of setup and 8 ps of hold
uncertainty, and the block is timed with 5 % on-chip variation.

The clock insertion delay below is the mean clock arrival at the block's
registers, counted from the clock pin with the BUFx4_ASAP7_75t_L driver that
the constraints assume at every input. It was reported by the sign-off's
clocks check of run r17.

.. table:: Clock insertion delay (run r17)

   ========  ========  ========  ========
   clock     SS        TT        FF
   ========  ========  ========  ========
   ``clk``   245.5 ps  185.8 ps  152.1 ps
   ``pclk``  93.1 ps   69.3 ps   55.8 ps
   ========  ========  ========  ========

The sign-off reports the same figures in scan shift mode.

Every port budget is counted from the mean clock arrival at the block's
registers, not from the clock pin. Balance your clock tree so that the
registers next to the block are clocked at the pin arrival plus the insertion
delay above. The budget is the part of the period that your logic and wires
take ahead of an input pin or after an output pin. Hold is checked with no
outside delay (0 ps) on every port. The budgets assume a BUFx4_ASAP7_75t_L
driving every input and a load of 5 fF on every output.

.. table:: Outside budgets

   ==========================  =========================================  =========  ============  ==============
   interface                   ports                                      clock      functional    scan shift
   ==========================  =========================================  =========  ============  ==============
   candidates                  ``candidate_*``                            ``clk``    435 ps        435 ps
   track streams               ``track_read_*``, ``track_write_*``        ``clk``    300 ps        300 ps
   vectors                     ``vector_*``                               ``clk``    265 ps        265 ps
   APB                         ``apb_*``                                  ``pclk``   2.5 ns        2.5 ns
   scan                        ``scan_in``, ``scan_out`` bits 15:1        ``clk``    130 ps        2 ns
   scan                        ``scan_in``, ``scan_out`` bit 0            ``pclk``   130 ps        2 ns
   ==========================  =========================================  =========  ============  ==============

The candidate port leaves only about 212 ps inside the block (667 ps less the
435 ps outside and 20 ps of setup uncertainty) for clock-to-output and the
output buffer. You must add no latency on that route, neither on the clock to
the ``clk`` pin nor on the candidate wires, which carry repeaters only.

``rst_n`` and ``presetn`` are asynchronous at the pins and need no timing
relation to either clock. Inside the block each is bounded to one period of
its own clock, and the paths between ``clk`` and ``pclk`` to one ``clk``
period, all without a hold check.

Neighbours
----------

A word is transferred at a rising edge of ``clk`` when valid and ready were
both 1 in the cycle that the edge ends. The block can lower ready without a
transfer, and where it is the source, valid and data stay unchanged until the
transfer, except in a core reset. Never make one of the block's ports wait
for a transfer on another, because the streams depend on each other inside.
See *Tracker interface*, section Handshake.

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
sure that the stripe uses it. Write it only once the stripe before has
started, which is certain once one of its records has been taken on
``track_read``, one of its vectors has been sent, or more than two of its
candidate words have been taken.

Resets
------

``rst_n`` (west, beside ``clk``) resets the core, and ``presetn`` (south, with
the APB pins) resets the APB registers. Both are active low and can be
asserted at any time, asynchronously to the clocks, because each is
synchronized inside on its own clock, for assertion as well as release. Both
clocks must run while either reset is held, because the flip-flops reset
synchronously. Hold each reset for at least 20 ns, and for at least 4
``pclk`` periods and 6 ``clk`` periods where a clock is slower than its rated
frequency. Either can be used alone,
and they can overlap in any way. What each one does at the ports is given in
*Tracker interface*, section Resets, and the minimum length is derived in
*Tracker specification*, section Clocks and resets.

After ``rst_n`` alone the block reloads ``CONFIG`` from its APB side, so
firmware need not write it again. After ``presetn``, ``CONFIG`` returns to a
stripe of 256 by 1080 blocks, and firmware must write it before a stripe of
any other size. In ``test_mode`` the synchronizers are bypassed and the
resets act at once.

Views
-----

``make views`` writes the hand-off views of a finished layout into
``build/vct/views/a0``. Each file is its own make target, so a changed input
rebuilds only the views that depend on it. ``CORNER`` is ``ss``, ``tt`` or
``ff``, and ``MODE`` is ``func`` or ``shift``.

.. table:: Views

   ==============================  ===========================================================  ==========================
   file                            content                                                      written by
   ==============================  ===========================================================  ==========================
   ``vct.gds``                     layout stream of the finished block                          copy of the final stream
   ``vct.lef``                     outline, pins, obstruction of M1 to M7                       ``flow/view_abstract.tcl``
   ``vct.v``, ``vct.pg.v``         netlist without fill and taps, without and with supply pins  ``flow/view_abstract.tcl``
   ``vct_CORNER.spef``             parasitics of the routed block                               ``flow/view_parasitics.tcl``
   ``vct_MODE_CORNER.sdc``         stand-alone constraints of one mode at one corner            ``flow/view_constraints.tcl``
   ``vct_CORNER.lib``              timing model of the block as one cell, functional mode       ``flow/view_model.tcl``
   ==============================  ===========================================================  ==========================

.. table:: Targets

   ==================================================  ===============================================================
   command                                             result
   ==================================================  ===============================================================
   ``make views``                                      A0 views from ``build/vct/final`` into ``build/vct/views/a0``
   ``make views VARIANT=b0 VIEWS_FROM=folder``         B0 views from the folder that holds the B0 layout's ``vct.odb``
                                                       and ``vct.gds``, into ``build/vct/views/b0``
   ``make views-check``                                reads every view back (LEF and Liberty in a wrapper top, each
                                                       SDC with the netlist and SPEF) and fails on a warning while
                                                       reading or a loaded net without parasitics
   ``make views-bad``                                  shows the view check failing on edited copies of the views
   ``make views-all``                                  views of A0, B0 and C0 from one build, each read back
   ==================================================  ===============================================================

Note the following when you time the block from its views:

* The Liberty models carry nominal delays, without the constraints' 5 %
  derates. Apply 0.95 to early and 1.05 to late delays yourself. The SRAM's
  extra 5 % (0.90 and 1.10 in the block's constraints) is not carried either.
* The models hold no exception with ``-to`` or ``-through`` inside the block.
  The only such exceptions in the block's constraints are the bounds on the
  crossings between ``clk`` and ``pclk``, whose paths start and end inside the
  block.
* The three SPEF files are the same, because the kit has one extraction rule
  set. Only the libraries make the corners differ.
* Each corner's timing model is written in a session that loads only that
  corner's libraries, so the fast model never takes the slow clock-to-output,
  and from the functional constraints without their ``set_driving_cell``, so
  no outside driver is counted into its arcs.
* Each view SDC sources nothing. In place of the mean clock arrival it names a
  reference register for each clock, with that register's late and early
  clock arrival at its corner, and the port delays count from that register's
  clock pin. The view check requires the routed tree to reach it within
  0.5 ps of the stated arrival.
* With the kit's SEQ Liberty files, plain OpenSTA gives the registers behind a
  clock gate held open by ``SE`` = 1 no clock in shift mode, because it takes
  the condition of the gate's falling arc for the whole gate. A top that
  times shift mode must mend this, as the view check does. It copies the SEQ
  files (LVT and RVT) of the corner, removes the condition
  ``when : "(ENA) + (!ENA * SE)"`` from every clock gate's
  ``combinational_fall`` arc, and reads the copies in place of the kit's.

Scan
----

Scan uses 16 chains of SDFH flip-flops. Chain *i* runs from ``scan_in[i]``
to ``scan_out[i]``. Chain 0 holds every ``pclk`` flip-flop (the APB
registers) and shifts on ``pclk``. Chains 1 to 15 hold the ``clk``
flip-flops and shift on ``clk``, so no chain crosses clocks. The chains are
stitched by location after the first global placement, and after the clock
tree each chain is stitched again in order of clock leaf, keeping its
flip-flops and both ends. Both ends of every chain lie at the south edge, and
no chain ends on a synchronizer's first stage. Each flip-flop feeds the next
from its inverting output, so the test program must follow the inversions
along a chain. In the RTL ``scan_out`` is tied to 0, and the chains exist only
in the layout.

.. table:: Test controls by mode

   ==============  ============  ==============  ============================
   mode            ``scan_en``   ``test_mode``   clocks
   ==============  ============  ==============  ============================
   functional      0             0               ``clk`` 1.5 GHz, ``pclk`` 200 MHz
   scan shift      1             1               both at 100 MHz
   ==============  ============  ==============  ============================

``scan_en`` is the test enable of every clock gate, and ``test_mode`` bypasses
the reset synchronizers.

.. table:: Chain lengths in flip-flops (A0 from run r17, B0 from run r19)

   =====  ========  ======  ======
   chain  clock     A0      B0
   =====  ========  ======  ======
   0      ``pclk``  91      91
   1      ``clk``   1,106   1,106
   2      ``clk``   1,106   1,106
   3      ``clk``   1,106   1,106
   4      ``clk``   1,106   1,106
   5      ``clk``   1,106   1,106
   6      ``clk``   1,106   1,106
   7      ``clk``   1,106   1,106
   8      ``clk``   1,106   1,106
   9      ``clk``   1,106   1,106
   10     ``clk``   1,106   1,107
   11     ``clk``   1,106   1,106
   12     ``clk``   1,106   1,106
   13     ``clk``   1,106   1,106
   14     ``clk``   1,106   1,106
   15     ``clk``   1,106   1,106
   =====  ========  ======  ======

In B0 the ``FROZEN`` flip-flop joins chain 10 ahead of
``u_status_registers/status[1]``, so that chain is one flip-flop longer and
has one more inversion.

Spare cells and stepping B0
---------------------------

Stepping B0 is a metal-only change of this block on the spare cells that A0
places, with the outline, pins and port timing of A0. It makes
``STATUS.FROZEN`` readable and changes the tie-break of equal confidences (see
*Tracker specification*, section Stepping B0, and *Tracker interface*,
section Steppings).

Each spare cluster holds 15 cells: two SDFHx1 scan flip-flops, two XNOR2x1,
three NAND2x1, three NOR2x1, two AOI21x1, two INVx1 and one TIELOx1 that holds
their inputs low. The flip-flops are clocked and sit on the clock tree, and in
A0 they are on no scan chain. Six clusters are dedicated to the B0 changes:
two at the P2 select register for the tie-break, one at the track update, one
at the core status registers and two at the APB registers, whose flip-flops
run on ``pclk``. The others lie on a 16 um grid over the core outside the
macros. B0 uses one flip-flop and 62 gates of 11 clusters (run r19), so the
other clusters stay free for a later stepping.

.. table:: Spare cells (project spare check, run r16)

   ==================================  ===================  =====================  ===================
   item                                target               placed layout          final layout
   ==================================  ===================  =====================  ===================
   clusters                            at least 93          126 (1,890 cells)      126 (1,890 cells)
   spare area, share of cell area      at least 1.5 %       248.0 um2, 1.90 %      248.0 um2, 1.82 %
   farthest logic cell from a spare    at most 20 um        11.66 um               11.69 um
   ==================================  ===================  =====================  ===================

Stepping C0
-----------

C0 is a full-layer respin of this block with B0's function and clock gates
on the SRAMs (*Tracker specification*, section Stepping C0). It keeps A0's
footprint, so nothing at your top changes: outline, pin shapes, layers and
order, M7 supply pins, the M8 straps and feed points, the port budgets and
the constraints are those of A0. The sign-off's frozen check of C0 against
A0's final DEF passes for ports, pins, pin order and outline (run r34). The
following differ from A0, with C0 figures from the sign-off of run r34.

.. table:: C0 against A0

   ===================================  =====================  ========================
   item                                 A0 (r20)               C0 (r34)
   ===================================  =====================  ========================
   ``clk`` insertion, SS / TT / FF      245.5 / 185.8 / 152.1  229.0 / 170.9 / 138.5 ps
   ``pclk`` insertion, SS / TT / FF     93.1 / 69.3 / 55.8     81.0 / 60.5 / 49.0 ps
   port skew                            16.7 ps                18.1 ps
   power at TT, workload run            201.9 mW               126.4 mW
   static drop, worst rail              1.04 %                 0.52 %
   registers on the chains              16,681                 16,826
   ===================================  =====================  ========================

The chains are ordered by clock leaf as in A0, with 91 flip-flops on chain 0
(``pclk``) and 1,115 or 1,116 on chains 1 to 15. C0 adds the ``FROZEN``
register and a column register of 8 flip-flops in each write-band bank. The 22 SRAM clock gates hold no flip-flop and their
test enable is ``test_mode``, so in both test modes the macros are clocked on
every edge, as in A0. The spare clusters are A0's (1.92 % of cell area,
farthest logic cell 12.4 um on the placed C0 layout). C0's write-band banks
stand in other places than A0's (paired by their multiplexer gates), which
changes nothing at the block's pins.

``make views VARIANT=c0 VIEWS_FROM=build/c0/final`` writes C0's views into
``build/vct/views/c0`` with the same files as A0's, and ``make views-check``
with the same variables reads them back. ``make views-all`` builds and checks
the views of A0, B0 and C0 from one build. The views of C0 carry its own
insertion delays, so balance your tree to the C0 figures above when you
integrate C0.

Derivative D0
-------------

D0 is C0's block in a smaller outline, for a top that has less room for it
(*Tracker specification*, section Derivative D0). Its ports, pin layers and
shapes, pin order along each edge, port budgets and constraints are A0's, and
its function is C0's. The outline, the pins' places, the M7 supply pins and
the M8 straps that feed them are its own, so the top must place D0 by the
tables below rather than A0's. D0's figures come from its layout of run r37.

.. table:: D0 outline

   ====================  ===========================================================
   item                  value
   ====================  ===========================================================
   die                   160.38 um x 256.5 um (41,137.5 um2), origin at the south-west corner
   core (rows)           158.22 um x 253.26 um, from (1.08, 1.62) to (159.30, 254.88)
   aspect                1.5993, long edges east and west
   layers of the block   M1 to M7
   layers of the top     M8 and M9, also over the block
   ====================  ===========================================================

The pins have A0's layers and shapes: M4 on the west and east edges, M5 on the
north and south edges. Their windows follow D0's own tiers. ``clk`` and
``rst_n`` enter just below the lowest write-band tier, and ``vector_*`` beside
the read band.

.. table:: D0 signal pins (run r37)

   ====================  ================================================================  =====  =====  ======================
   interface             pins                                                              edge   layer  centres (um)
   ====================  ================================================================  =====  =====  ======================
   core clock            ``clk``                                                           west   M4     y = 119.052
   core reset            ``rst_n``                                                         west   M4     y = 117.084
   candidates            ``candidate_data[289:0]``, ``candidate_valid``,                   west   M4     y = 11.532 to 80.940
                         ``candidate_ready``
   track read            ``track_read_data[63:0]``, ``track_read_valid``,                  north  M5     x = 29.580 to 35.820
                         ``track_read_ready``
   track write           ``track_write_data[63:0]``, ``track_write_valid``,                north  M5     x = 127.164 to 140.412
                         ``track_write_ready``
   vectors               ``vector_data[31:0]``, ``vector_valid``, ``vector_ready``         east   M4     y = 104.076 to 107.244
   APB                   ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,             south  M5     x = 80.412 to 88.572
                         ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_prdata[31:0]``,
                         ``apb_pready``, ``apb_pslverr``, ``apb_pwdata`` bits 11:0 and
                         26:16
   APB, unused bits      ``apb_pwdata`` bits 15:12 and 31:27                               south  M5     x = 9.516 to 10.284
   test mode             ``test_mode``                                                     south  M5     x = 96.300
   scan enable           ``scan_en``                                                       south  M5     x = 118.956
   scan input 0          ``scan_in[0]``                                                    south  M5     x = 96.396
   scan inputs 15 to 1   ``scan_in[15:1]``                                                 south  M5     x = 148.476 to 151.020
   scan outputs          ``scan_out[15:0]``                                                south  M5     x = 114.108 to 115.548
   ====================  ================================================================  =====  =====  ======================

The grid is A0's on the smaller die: M1 and M2 rails, M5 straps every 2.7 um,
M6 straps every 5.4 um and the M7 pins every 5.4 um, which the top feeds from
its M8 straps at A0's pitch and offsets.

.. table:: D0 M7 supply pins (run r37)

   =====  =====  ========  =============================  ===========  ======================
   net    pins   width     x of the centres               pitch        y span
   =====  =====  ========  =============================  ===========  ======================
   VSS    29     0.544 um  3.080 um to 154.280 um         5.4 um       1.611 um to 254.889 um
   VDD    29     0.544 um  3.752 um to 154.952 um         5.4 um       1.611 um to 254.889 um
   =====  =====  ========  =============================  ===========  ======================

.. table:: M8 straps that the top must place over D0

   =====  ===========================  ============================================  ======  ==============
   net    pitch of the net's straps    strap centres, above the block's south edge   straps  feed points
   =====  ===========================  ============================================  ======  ==============
   VDD    21.6 um                      5.4 um, then every 21.6 um up to 243.0 um     12      348
   VSS    21.6 um                      16.2 um, then every 21.6 um up to 253.8 um    12      348
   =====  ===========================  ============================================  ======  ==============

The block's share of the static drop stays 1.5 % per rail, and the sign-off's
``ir`` check feeds D0 only at these 348 crossings a rail, against A0's 403 and
372. The scan chains are C0's: 91 flip-flops on chain 0 (``pclk``) and 1,115
or 1,116 on chains 1 to 15, 16,826 in all on the placed layout of run r37.

.. table:: D0 against C0

   ===================================  ========================  ========================
   item                                 C0 (r34)                  D0 (r37)
   ===================================  ========================  ========================
   die                                  46,489 um2                41,137.5 um2
   ``clk`` insertion, SS / TT / FF      229.0 / 170.9 / 138.5 ps  238.6 / 178.4 / 144.4 ps
   ``pclk`` insertion, SS / TT / FF     81.0 / 60.5 / 49.0 ps     63.0 / 47.1 / 38.1 ps
   port skew                            18.1 ps                   12.3 ps
   power at TT, workload run            126.4 mW                  124.4 mW
   static drop, VDD / VSS               0.52 / 0.52 %             0.59 / 0.67 %
   registers on the chains              16,826                    16,826
   ===================================  ========================  ========================

Steppings C1 and D1
-------------------

C1 and D1 are respins of C0 and D0 with ``CONFIG.FREEZE_OFF`` (*Tracker
specification*, section Steppings C1 and D1). C1 is laid out in C0's footprint and D1 in D0's outline, each from C1's
netlist with its start's floorplan and flow. Your top sees the start's
outline, pins, pin order, M7 supply pins, feed points, port budgets,
constraints and scan ports. The sign-off's frozen check holds C1 against C0's
final layout and D1 against D0's for ports, pins, pin order and outline.

.. table:: What changes for the top

   ==================================  ==============================================================
   item                                C1 against C0, D1 against D0
   ==================================  ==============================================================
   masks                               all layers: a new layout, with the macros in C0's order
   clock insertion, scan chains        from C1's and D1's own trees and chains; take them from the
                                       sign-off of the layout that you receive
   worst setup and hold, power         C1: +3.5 ps at SS, +8.4 ps at FF, 125.7 mW; D1: +12.7 ps,
                                       +8.7 ps, 123.9 mW (run r42)
   views                               written from the C1 and D1 layouts by ``make views-all``
   ==================================  ==============================================================

Firmware
~~~~~~~~

``FREEZE_OFF`` is bit 8 of ``CONFIG`` (0x004). It is 0 after ``presetn``,
survives ``rst_n`` and reads back at once. Write it together with the
stripe's width and height, since a ``CONFIG`` write sets every field. It
takes effect in the core at the next stripe start, as the width and height
do, so a stripe always runs with one value:

1. Write ``CONFIG`` with bit 8 set and the width and height of the stripe.
2. Read ``STATUS`` (or any core register). Once the read completes, the core
   holds the new configuration.
3. Offer the stripe's first candidate word and record. Every block of the
   stripe is then tracked with freezing off, and no vector has bit 23 set.

Without step 2, a write made shortly before a stripe starts can apply to that
stripe or to the next one, never to part of a stripe. A write during a stripe
applies from the next one. After ``presetn`` the bit reads 0, and the core
applies 0 from its next stripe start. Write ``CONFIG`` again before that
stripe if you want freezing to stay off. In C0 and D0 the bit reads 0 and a
write to it has no effect, so firmware can read bit 8 back after writing it
to tell a C1 or D1 block from a C0 or D0 one.

Open items
----------

* C0's ``pclk`` insertion (81.0 ps at SS in run r34) was 12 ps shorter than
  A0's, and its ``clk`` insertion 16 ps shorter. Balance both clocks to the
  figures of the stepping that you integrate.
* The insertion delays move by some tens of ps from one layout to the next.
  Take them from the sign-off of the layout that you receive, whose view SDC
  also states its own arrival at a reference register.
