Runs
====

Each row is one run of the flow at full size (L = 8 unless stated). Slacks are
at the slow corner (SS) in ``func`` unless stated. Placed slacks use ideal
clocks and placement wire estimates; routed slacks come from the sign-off
command's own extraction. The SRAM has only a typical timing view, so every
slack that reaches an SRAM pin is an estimate.

.. table:: Runs

   =====  ==========================  ================  =========  ==========  =============  =============  ==========  ==================  ===========
   run    what changed                stage reached     WNS (ps)   TNS (ns)    hold (ps)      overflow       DRC         cells               area (um2)
   =====  ==========================  ================  =========  ==========  =============  =============  ==========  ==================  ===========
   r01    first full netlist          placement         -143.4     -10.6       not timed      not routed     not routed  72,577 synthesized  45,148    
   r02    L = 4, synthesis only       synthesis         none       none        none           none           none        56,179 synthesized  23,503
   r03    trial routing of r01        final, GDS        -42.5      -3.3        +5.8 (FF)      229 edges      6 router    87,524 placed       45,148    
   r04    landing queue, hook cell    placement         -119.1     -10.4       not timed      not routed     not routed  73,675 synthesized  45,148    
   r05    P0 register, valid read     whole sign-off    +5.5       0           +7.6 (FF)      194 edges      0 router    89,592 placed       45,340    
   r06    stripe-height register      whole sign-off    +1.7       0           +8.5 (FF)      713 edges      0 router    90,112 placed       45,355    
   =====  ==========================  ================  =========  ==========  =============  =============  ==========  ==================  ===========

Area is the core area where the run reached a floorplan, and the synthesized
area (cells and SRAMs) where it did not.

Overflow counts global-route edges over their derated capacity; no edge of
r03, r05 or r06 was over its real track count. r05 and r06 slacks are the
sign-off command's, at SS in ``func``. DRC counts the router's markers; the sign-off
routing check on r03 counted 0 violations, 0 opens and 0 shorts.
