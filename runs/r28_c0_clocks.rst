r28: C0 SRAM clocks, gate enables and port registers
====================================================

This run rebuilt C0 from the clock-tree stage on, from the placement of run
r25, with a new ``c0/flow/clock_tree.tcl`` (``make c0-final``, 8 threads). The
layout was timed with ``signoff run signoff/vct-c0.toml --only timing -D
c0=build/c0 -D a0=build/vct --out build/signoff/c0-timing``, which ended with
SIGNOFF PARTIAL (8 groups passed: electrical, parasitics, corners, slack,
exceptions, constrained, clocks, sdc) in 14 minutes. The paths into and out of
the macros were read from the same extraction with
``scripts/sram_clock_paths.tcl`` at SS and FF, on r25's sign-off extraction
too.

Port registers
--------------

The tree builder balanced C0's registers to 7 ps on its own estimate, and the
22 SRAM clock gates were then hung straight on the nets that feed the leaf
buffers. An ICGx8DC clock
pin takes 5.7 fF, against 1.2 fF for the BUFx12 that A0 hung there, and six
gates (write banks 0 to 5) fell on one net, ``clknet_6_8__f_clk``, with six
leaf buffers, four (banks 10, 11, 16, 17) on ``clknet_6_5__f_clk``. Every
leaf below those nets was late, and among them were the leaves of the
``track_read`` and ``track_write`` port registers over the outer channels:

::

   clk port registers 1008, -8.0 to +29.1 ps from the mean                  (r25, SS)
   clk leaf clknet_leaf_143_clk at 33.2, 268.4 um, 21 port registers, +28.4 to +29.1 ps
   clk leaf clknet_leaf_123_clk at 136.3, 268.9 um, 30 port registers, +18.0 to +19.2 ps

Each gate is now driven by a buffer of its own, with the nearest leaf
buffer's cell and place, so that the tree sees a gate as one more leaf buffer,
as A0's tree saw its SRAM buffers.

SRAM clock target
-----------------

With the gate behind its own buffer on the leaf buffers' net, the placement
estimate clocked every macro 31 ps to 49 ps after the register mean. A macro
later than 25 ps on that estimate takes its buffer from the net one level up
the tree, and in this floorplan all 22 did. The specification now asks for
each macro clock between 5 ps before and 30 ps after the register mean at SS.
The worst paths on both sides, timed as if every macro were clocked at the
mean (slack minus the macro's offset into it, plus the offset out of it):

.. table:: Worst SS slack at the macros, each macro moved to the register mean (ps)

   ==============================  =====================  =========================
   layout                          into a macro           out of a macro
   ==============================  =====================  =========================
   r25                             +34.0 (write bank 17)  +77.9 (write bank 17)
   first build of this run         +31.1 (write bank 10)  +72.4 (write bank 17)
   this run                        +81.8 (write bank 17)  +64.9 (write bank 0)
   ==============================  =====================  =========================

The balance point moves by up to 30 ps between layouts, because repair
reshapes both sides (the worst path into a macro is the P3 write data from
``p3_replace``, which fans out to every bank). Over the three, a macro clock
about 17 ps after the mean balances the worst sides, and the window keeps
both positive at its ends.

Gate enables
------------

In r25 the hold repair for ``ce_in`` of write banks 2, 6, 9, 10, 11, 13, 14 and
16 put its buffers ahead of the inverter that drives both ``ce_in`` and the
gate's ENA, for example on bank 11:

::

   ce_in: INVx1 (_104904_) <- BUFx2 (hold84189) <- BUFx4 (hold82971) <- OA211x2 (_104903_)
   ENA  : INVx1 (_104904_) <- BUFx2 (hold84189) <- BUFx4 (hold82971) <- OA211x2 (_104903_)

The repair put its delay on the one-load net ahead of the shared inverter,
which the enable's setup pays for too. Before repair, the flow now gives
every ``ce_in`` a buffer of its own (``sram_enable``, kept through repair) and
adds buffers in front of the pin until its hold at FF has 15 ps on the
placement estimate. In this run all 22 macros have the split, and each of the
7 hold buffers on an enable lies behind it, for example:

::

   ce_in: BUFx2 (hold59622) <- BUFx2 (hold53162) <- BUFx2 (sram_enable8604) <- INVx1 (_104904_) <- OA211x2 (_104903_)
   ENA  : INVx1 (_104904_) <- OA211x2 (_104903_)

The enable and ``ce_in`` stay one signal: ``make c0-equivalence`` proved the
C0 synthesis and the final layout netlist equal to the C0 RTL, with the
macros compared at their pins.

Results
-------

.. table:: r25 against this run (sign-off extraction)

   ===============================================  =========================  =========================
   figure                                           r25                        this run
   ===============================================  =========================  =========================
   gate enable setup, SS worst                      +62.5 (read bank 3)        +83.9 (read bank 0)
   gate enable setup, SS worst in the write band    +80.3 (bank 11)            +92.2 (bank 4)
   macro clock against the register mean, SS        -0.4 to +29.8, mean +16.1  -3.8 to +25.5, mean +11.6
   macro clock against the register mean, FF        -1.1 to +19.5, mean +8.9   -2.8 to +17.6, mean +6.0
   setup into the macros, SS worst                  +48.4 (``wd_in``)          +96.6 (``addr_in``)
   setup out of the macros, SS worst                +60.0 (drain register)     +45.3 (read register)
   read-modify-write into the read register, SS     +60.5 (write bank 4)       +45.3 (write bank 0)
   hold into the macros, FF worst                   +13.5 (``ce_in``)          +15.3 (``addr_in``)
   ``clk`` insertion, SS                            252.2 ps                   252.4 ps
   ``pclk`` insertion, SS                           121.0 ps                   120.9 ps
   clock skew (``clock_skew_ns``)                   44.2 ps                    29.0 ps
   port skew (``port_skew_ns``)                     29.1 ps                    15.9 ps
   setup SS / TT / FF, ``func``                     +13.8 / +78.2 / +107.5     +14.2 / +78.4 / +105.3 ps
   hold FF / TT / SS                                +7.8 / +12.8 / +22.4       +7.4 / +12.3 / +17.2 ps
   clock-pin slew, TT                               23.7 ps                    23.1 ps
   ===============================================  =========================  =========================

The r25 record gave +53 ps for the worst enable from the flow's own extraction
after the ECO stage; the table reads both layouts on the sign-off's extraction.
A0 (r20) had a port skew of 16.7 ps and a clock skew of 32.0 ps.

Own checks of the same layout (``make c0-final c0-checks c0-final-scan``,
then ``make c0-equivalence`` and ``make c0-routed-checks`` with this run's SS
extraction):

::

   check c0_floorplan, c0_p2_reserve, c0_slvt_share, c0_spare_check, c0_utilization: PASS
   check c0_scan_shift, c0_power_sources: PASS
   check c0_route_overflow: MISS (exit 1), listed in the pending list and within its bound (1 edge, 1 track)
   check c0_scan_shift_final: PASS
   check c0_equivalence: PASS
   check c0_p2_reserve_routed: PASS   178.3 ps (r25 177.0)

The router ended with 0 markers after the ECO stage.

Failed and not checked
----------------------

* The first build of this run, without the split buffer kept through repair,
  lost the split on read bank 1 and ended global routing with 2 edges over
  their derated capacity, outside ``c0_route_overflow``'s bound of 1. Its
  timing passed (port skew 16.8 ps, clock skew 30.9 ps, setup +13.5 ps at SS,
  hold +6.7 ps at FF). The second build ended with 1 edge (capacity 22, usage
  23, at 95.8, 187.5 um), at the same hot spot, so the count is still set by
  chance.
* The read-modify-write path from write bank 0 lost 18 ps against r25 although
  the bank is clocked 10 ps earlier. Its bank multiplexer (AO332x2, OR4x1,
  OR3x2) takes 300 ps and was left unrepaired at that slack, so the clock was
  not the cause.
* ``pclk`` insertion stays at 120.9 ps against A0's 93.1 ps. The tree builder
  gives C0's ``pclk`` five levels of mostly single-load buffers within 10 um of
  the pin, from the same command and sinks over the same area as A0, where it
  gave three. Its port skew is 2.0 ps, so this was not changed.
* Power was not measured. The 22 ``sram_clock`` buffers are back in C0, and
  the power budget still credits A0's buffers as removed (0.596 mW).
* The whole C0 sign-off was not run.
