Runs
====

Each row is one run of the flow at full size (L = 8 unless stated). Slacks are
at the slow corner (SS) in ``func`` unless stated. Placed slacks use ideal
clocks and placement wire estimates; routed slacks come from the sign-off
command's own extraction. The SRAM has only a typical timing view, so every
slack that reaches an SRAM pin is an estimate.

Each release, with its commit and release run, is described in `Releases <releases.rst>`_.

.. table:: Runs

   =====  ========================================  ================  ==========  ==========  =============  =============  ==========  ==================  ===========
   run    what changed                              stage reached     WNS (ps)    TNS (ns)    hold (ps)      overflow       DRC         cells               area (um2)
   =====  ========================================  ================  ==========  ==========  =============  =============  ==========  ==================  ===========
   r01    first full netlist                        placement         -143.4      -10.6       not timed      not routed     not routed  72,577 synthesized  45,148
   r02    L = 4, synthesis only                     synthesis         none        none        none           none           none        56,179 synthesized  23,503
   r03    trial routing of r01                      final, GDS        -42.5       -3.3        +5.8 (FF)      229 edges      6 router    87,524 placed       45,148
   r04    landing queue, hook cell                  placement         -119.1      -10.4       not timed      not routed     not routed  73,675 synthesized  45,148
   r05    P0 register, valid read                   whole sign-off    +5.5        0           +7.6 (FF)      194 edges      0 router    89,592 placed       45,340
   r06    stripe-height register                    whole sign-off    +1.7        0           +8.5 (FF)      713 edges      0 router    90,112 placed       45,355
   r07    test controls free, scan order by leaf    slack, electr.    -4.1        -0.022      +8.9 (FF)      3,710 edges    0 router    not counted         45,355
   r08    M6 derating, M7 pins 1.088 um             IR                +5.1 flow   0           +8.3 (FF)      23 edges       0 router    not counted         45,355
   r09    mouths of 3.36 um between tiers           final, GDS        +7.6 flow   0           +9.7 (FF)      8 edges        0 router    not counted         45,355
   r10    100 global-route rounds                   slack, electr.    pass        0           pass           8 edges        0 router    not counted         45,355
   r11    density limit at the mouths               placement (fail)  none        none        none           not routed     not routed  not counted         45,355
   r12    mouths of 5.52 um                         final, GDS        +18.0 flow  0           +8.5 (FF)      9 edges        0 router    not counted         45,355
   r13    multiplexer cells padded, right           final, GDS        +11.3 flow  0           +8.1 (FF)      9 edges        0 router    not counted         45,355
   r14    padded on both sides                      final, GDS        +4.8 flow   0           +9.1 (FF)      1 edge         0 router    not counted         45,355
   r15    two sites on both sides                   slack, IR         pass        0           pass           1 edge         0 router    not counted         45,355
   r16    M5 straps every 2.7 um                    whole sign-off    +8.5        0           +8.5 (FF)      1 edge         0 router    88,544 placed       45,355
   r17    M7 pins 0.544 um every 5.4 um             DRC, IR, slack    +13.8       0           +6.0 (FF)      2 edges        0 router    not counted         45,355
   r18    valid-vector cells padded too             final, GDS        +12.3 flow  0           +7.7 (FF)      3 edges        0 router    not counted         45,355
   r19    B0 ECO on r17                             whole sign-off    +13.8       0           +6.4 (FF)      A0's routes    0 router    85,845 placed       45,355
   r20    A0 of r17, record written                 whole sign-off    +13.8       0           +6.0 (FF)      2 edges        0 router    85,845 placed       45,355
   r21    B0 of r19, record written                 whole sign-off    +13.8       0           +6.4 (FF)      A0's routes    0 router    85,845 placed       45,355
   r22    release 1.0, clean checkout, --release    A0 and B0         +13.8       0           +6.0 (FF)      2 edges        0 router    85,845 placed       45,355
   r23    B0 layout proved with register map        equivalence       as r21      as r21      as r21         A0's routes    as r21      85,845 placed       45,355
   r24    release 1.1, clean checkout, --release    A0 and B0         +13.8       0           +6.0 (FF)      2 edges        0 router    85,845 placed       45,355
   r25    C0, SRAM clock gates, --record            whole sign-off    +13.8       0           +7.8 (FF)      1 edge         0 router    86,790 placed       45,355
   r26    release 1.2, clean checkout, --release    A0, B0 and C0     +13.8       0           +6.0 (FF)      2 and 1 edges  0 router    as r17, r25         45,355
   r27    C0 banks paired by multiplexer groups     slack, routing    +2.6        0           +8.7 (FF)      0 edges        0 router    not counted         45,355
   r28    C0 gates on own buffers, ce_in split      timing groups     +14.2       0           +7.4 (FF)      1 edge         0 router    not counted         45,355
   r29    C0 with r27 floorplan and r28 tree        whole sign-off    +6.8        0           +9.1 (FF)      3 edges        0 router    89,161 placed       45,355
   r30    release 1.3, clean checkout, --release    A0, B0 and C0     +13.8       0           +6.0 (FF)      2 and 3 edges  0 router    as r17, r29         45,355
   r31    C0 valid vectors decoded per bank         timing groups     +6.5        0           +9.5 (FF)      0 edges        0 router    76,236 synthesized  45,355
   r32    C0 trees unpadded (r29 placement)         timing groups     +17.5       0           +6.0 (FF)      2 edges        0 router    not counted         45,355
   r33    C0 SRAM read margin (r29 placement)       timing groups     +3.9        0           +9.4 (FF)      2 edges        0 router    88,237 placed       45,355
   r34    C0 with r31 decode, r32 tree, margin      whole sign-off    +9.0        0           +8.3 (FF)      0 edges        0 router    90,742 placed       45,355
   r35    release 1.4, clean checkout, --release    A0, B0 and C0     +13.8       0           +6.0 (FF)      2 and 0 edges  0 router    as r17, r34         45,355
   r36    D0 outline, placement forms compared      whole sign-off    +11.5       0           +6.7 (FF)      0 edges        0 router    86,591 placed       40,071
   r37    D0 pins spaced, leaf clusters, hold       whole sign-off    +14.9       0           +11.0 (FF)     0 edges        0 router    87,599 placed       40,071
   r38    release 1.5, clean checkout, --release    A0, B0, C0, D0    +13.8       0           +6.0 (FF)      2 and 0 edges  0 router    as r17, r34, r37    45,355 and 40,071
   r39    release 1.5 check elsewhere, failed       A0, B0, C0, D0    as r38      as r38      as r38         as r38         as r38      as r17, r34, r37    45,355 and 40,071
   r40    C1 and D1, freeze-off ECO on r34, r37     whole sign-off    +9.2/+14.4  0           +8.3, +11.2    as r34, r37    0 router    as r34, r37         45,355 and 40,071
   r41    release 1.6 candidate, stopped            A0 to D0 signed   +13.8       0           +6.0 (FF)      2 and 0 edges  0 router    as r17 to r40       45,355 and 40,071
   r42    C1, D1 two-slot P0, own layouts           whole sign-off    +3.5/+12.7  0           +8.4, +8.7     0 and 1 edges  0 router    77,716 (C1)         45,355 and 40,071
   r43    landing-rate runs on every stepping       bench             n/a         n/a         n/a            n/a            n/a         n/a                 n/a
   r44    mended landing path, all six laid out     whole sign-off    +0.3 (C1)   0           +6.9 (B0)      0 edges        0 router    71,744 (A0)         45,355 and 40,071
   r45    C0, C1 clock windows; D1 signed off       whole sign-off    +0.2 (C1)   0           +4.4 (C1)      0 edges        0 router    as r44              45,355 and 40,071
   r46    C0, C1 benches built at -O1               bench             n/a         n/a         n/a            n/a            n/a         n/a                 n/a
   r47    make signoff on 763ceea, exit 2           A0 to D1 signed   +0.2 (C1)   0           +4.4 (C1)      0 edges        0 router    as r44, r45         45,355 and 40,071
   r48    release 1.6, make signoff on f290dcb      A0 to D1 signed   +0.2 (C1)   0           +4.4 (C1)      0 edges        0 router    as r44, r45         45,355 and 40,071
   =====  ========================================  ================  ==========  ==========  =============  =============  ==========  ==================  ===========

Area is the core area where the run reached a floorplan, and the synthesized
area (cells and SRAMs) where it did not.

Overflow counts global-route edges over their derated capacity; no edge of
r03 or of r05 to r18 was over its real track count. Up to r26 the count is
that of the router's report, which its incremental route rewrote only when it
still overflowed, so r25's edge came from the first route. From r27 on it is
the global-route stage's own count of its last route. r28's count is of the
old kind. Slacks are the sign-off
command's, at SS in ``func``, except where marked ``flow`` (the flow's own
extraction after the ECO stage) and where only ``pass`` of the slack check was
noted. "slack, electr." and the like name the sign-off groups that were run.
DRC counts the router's markers; the sign-off routing check on r03 counted 0
violations, 0 opens and 0 shorts.
