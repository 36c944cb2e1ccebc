r25: stepping C0, layout and whole sign-off
===========================================

C0 was synthesized from the C0 sources and laid out from synthesis to GDS in
A0's footprint (``make c0-final``, 8 threads, about 6 minutes of layout), then
signed off whole with ``signoff run signoff/vct-c0.toml --record``, which
wrote C0's rows of runs/signoff.csv. The sign-off ended with SIGNOFF PASS
vct-c0 (29 passed; not applicable: antenna, rebuilt, levels, faults, record)
in about 17 minutes. The power goal of at most 140 mW passed at 125.4 mW.

Flow
----

Two stage scripts differ from A0's and lie in ``c0/flow``. The floorplan
takes A0's outline and every signal pin from A0's floorplan, upsizes the 22
SRAM clock gates to ICGx8DC_ASAP7_75t_L for the macro's clock pin load, and
fixes each gate four rows below its macro's clock pin. The clock tree script
takes the gates' clock inputs off the tree before it is built and hangs each
gate on the net that feeds its nearest leaf buffer, where A0 hung its SRAM
buffer. Every other stage runs A0's script. Global routing ends with one gcell
edge over its derated capacity by one track, at A0's hot spot above the mouth
between the first two tiers. The count moved between 1 and 45 edges as the
gates were placed 0 to 12 rows below the clock pins; four rows gave one edge.
It stands in signoff/pending as ``c0_route_overflow`` with its bound.

Results
-------

.. table:: C0 against A0 (sign-off figures)

   ====================================  =======================  ========================
   figure                                A0 (r20)                 C0 (r25)
   ====================================  =======================  ========================
   setup SS / TT / FF, ``func``          +13.8 / +79.1 / +106.0   +13.8 / +78.2 / +107.5 ps
   setup SS, ``shift``                   +6.96 ns                 +6.92 ns
   hold FF / TT / SS                     +6.0 / +12.6 / +19.1     +7.8 / +12.8 / +22.4 ps
   ``clk`` insertion SS                  245.5 ps                 252.2 ps
   ``pclk`` insertion SS                 93.1 ps                  121.0 ps
   clock skew, port skew                 32.0, 16.7 ps            44.2, 29.1 ps
   static drop, worst rail               1.04 %                   0.96 %
   placed cells                          85,845                   86,790
   global-route overflow                 2 edges                  1 edge
   router markers, DRC, LVS              0, pass, pass            0, pass, pass
   ====================================  =======================  ========================

.. table:: Power at TT on the workload run, by group (mW)

   ================  ========  ===============  ========
   group             A0 (r20)  C0 budget        C0 (r25)
   ================  ========  ===============  ========
   SRAMs             157.7     80.0             80.0
   registers         24.0      24.0             23.9
   clock tree        10.4      10.0             11.6
   combinational     9.9       9.9              9.9
   total             201.9     123.9            125.4
   ================  ========  ===============  ========

The SRAM group fell by 77.7 mW, as the access counts predicted: 66 mW of it
is the specification's fixed 3 mW a macro, and the clock pins cost 14.0 mW
instead of 91.7 mW. The clock tree came out 1.6 mW over the budget, because
C0's tree is its own and has more branches for the gates. Registers are now
the largest part that activity sets; the register files with a write enable
(landing queue store, vector output FIFO, candidate skid buffer) would save
about 4 mW more with gates of their own, which C0 does not build.

Own checks of the same layout, each from a make target in the working build:

::

   check c0_floorplan: PASS
   check c0_p2_reserve: PASS       placed 210.6 ps (the tie-break is in the P2 select)
   check c0_slvt_share: PASS       0 % SLVT
   check c0_spare_check: PASS      1.92 % of cell area, farthest 12.2 um
   check c0_utilization: PASS
   check c0_scan_shift: PASS       16 chains (placed)
   check c0_scan_shift_final: PASS 16 chains after the tree (91, 1,106 x 14, 1,107)
   check c0_power_sources: PASS
   check c0_route_overflow: MISS, listed in the pending list and within its bound (1 edge, 1 track)
   c0-xcheck: PASS                 no control output unknown
   c0 access check: PASS, 12 runs; the widened enable fails 5 runs that the bench passes
   equivalence: build/c0/synth/vct.v is equal to the RTL
   equivalence: build/c0/final/vct.v is equal to the RTL
   check views: PASS               every view of build/vct/views/c0 read back

The routed P2 select reserve on the sign-off's SS extraction was 177.0 ps
(``make c0-routed-checks``), against 195.3 ps in A0, because the tie-break
compare now sits in the select.

Review findings C1 and C2
-------------------------

The gates' enables were not given a branch of their own ahead of the hold
buffers (finding C1), and the gates still hang on the leaf buffers' feeding
net (finding C2), so the macros are clocked about 28 ps after the register
mean at SS (about 280 ps against 252 ps, the flow's own extraction after the
ECO stage). The worst enable setup at a gate was +53 ps at SS in the same
extraction. Both pass, and neither was changed; they are listed as open.

Picture
-------

``doc/images/c0_r25_routed_small.png`` is the routed C0 layout, written by
``flow/picture.tcl`` from ``build/c0/final/vct.def`` at a resolution of 0.6
(as ``make picture`` writes A0's small picture).

.. image:: ../doc/images/c0_r25_routed_small.png
