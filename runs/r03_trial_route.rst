r03: first routed run
=====================

r03 took the r01 placement through the clock tree, global and detailed
routing, the ECO stage, fill and the GDS stream, in a build folder of its own.
The sign-off command then ran ``slack``, ``clocks``, ``electrical``,
``placement``, ``grid``, ``macros``, ``routing``, ``lvs`` and ``drc`` on its
final DEF and GDS. Everything passed but setup at SS.

.. table:: Stages

   ====================  ========  =============  ===========  ============  ===========
   stage                 wall (s)  SS setup (ps)  SS hold      FF setup      FF hold
   ====================  ========  =============  ===========  ============  ===========
   placed                          -143.4         +7.3         +104.7        -0.3
   clock tree            137       -147.0         +14.3        +87.2         +0.7
   global route, repair  34        -70.2          +22.2        +93.7         +5.7
   detailed route        11
   ECO, extracted        16        -45.0          +25.4        +95.9         +6.2
   sign-off                        -42.5                       +95.1         +5.8
   ====================  ========  =============  ===========  ============  ===========

The sign-off slack check failed on 121 of 34,704 endpoints, all inside the
landing queue (r04 gives the cause and the fix). The clocks check passed with
28.4 ps of skew, 15.6 ps of port skew, 23.7 ps of clock slew and 249 ps of
latency at SS.

The router left 6 markers, all M4 spacing between the obstructions of
back-to-back write-band macros, which stood 0.040 um apart where the
technology asks 0.072 um for wide metal. The sign-off routing check counted 0
violations, since it reads the macros by their LEF. The floorplan now leaves
0.094 um between the backs.

Global routing left 229 edges over their derated capacity, none over its real
track count, at the east edge of the middle channel beside the macro pins.
Six other layer adjustments were tried; the best left 6 edges, but every one of
them made the detailed-routing estimate worse.

The ECO stage added 326 hold buffers. In all 5,383 hold buffers stand in the
final layout, 2,772 of them on scan inputs, because the chains are stitched by
location and not by clock leaf. Placed cells rose from 80,588 to 87,524.
