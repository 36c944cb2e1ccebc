r32: C0 clock trees built without padding
=========================================

C0 was rebuilt from the clock-tree stage on, from the placement of run r29,
with a new ``c0/flow/clock_tree.tcl`` (``make c0-final``, 8 threads). The
stage now builds both trees with a skew limit of 35 ps instead of 25 ps, and
gives each SRAM that the placement estimate clocks before the register mean
a second clock buffer. The layout was timed with ``signoff run
signoff/vct-c0.toml --only timing,power,goals -D c0=build/c0 -D a0=build/vct
--out build/signoff/c0-timing``. Every timing group and the power check
passed (9 groups) in 16 minutes. The goals on power and port skew passed,
and the two goals whose figures come from other groups (bench cycles and die
area) could not be judged in that run. The paths were read from the same
extraction with ``scripts/candidate_port_paths.tcl`` (new) and
``scripts/sram_clock_paths.tcl``.

The pclk tree
-------------

The tree command is the same for both clocks and the same as A0's. Only its
skew limit decides the depth of the trees on the r29 placement. At 25 ps or
less the tree builder balances every tree of the command to a few
picoseconds of its own skew (clk 6.5 ps with 8 levels, pclk 4.6 ps with 7
levels). From 25.5 ps up to 60 ps it builds the same trees as it does for
A0 (clk 15.2 ps with 7 levels, pclk 5.0 ps with 4 levels). Each build below
started from the r29 placement and changed only the limit:

.. table:: Tree builder's own figures, SS, placement estimate

   =================  =======================  ==================================
   build, -max_skew   clk levels, latency      pclk levels, buffers, latency
   =================  =======================  ==================================
   C0, 20 to 25       8, 280.2 to 286.7 ps     7, 33, 152.9 to 157.5 ps
   C0, 25.5 to 60     7, 256.0 to 271.2 ps     4, 16, 107.9 to 112.8 ps
   A0, 24 and 25      7, 259.4 to 274.9 ps     3, 10, 97.7 to 99.9 ps
   =================  =======================  ==================================

The SRAM gate handling is not the cause, since the same build without taking
the gates off the tree gave pclk the same 7 levels. Building pclk alone with
``-clk_nets pclk`` gave 3 levels, but left the registers behind its three
clock gates without leaf buffers (65 ps of slew at SS). A second build of one
clock also changed the tree of the other, so both trees are still built by
one command. The limit of 35 ps lies in the middle of the range that builds
unpadded trees and below the 48 ps at which the tree builder would start to
use useful skew.

The candidate input paths
-------------------------

The port budget is taken from the register nearest the mean clock arrival.
Sign-off launches the input at that register's late clock arrival and
captures it at the endpoint's early arrival, with no credit for the part of
the tree that the two share. At SS the two differed by about 40 ps in r29,
although the endpoint of the worst path lay only 3.0 ps before the mean:

::

   candidate paths: register mean 264.3 ps, reference u_candidate_input/entry0[195]$_DFFE_PP_/CLK at 264.3 ps (early 244.2, late 284.4)
   candidate paths: worst setup slack 6.8 ps into u_candidate_input/entry1[237]$_DFFE_PP_/D, clocked -3.0 ps from the mean

The same spread falls on hold at FF, so the candidate inputs need hold delay
in front of their port buffers, and the setup at SS pays for it. The tree did
not clock those registers early (every candidate leaf lay within 7.2 ps of
the mean at SS). The padded tree was later by about 20 ps, which widened the
spread at both corners, so that r29 had 205 candidate ports with two or three
hold buffers against 95 in r28. With the unpadded tree the mean at SS is
242.5 ps and 141 ports have two or three (the port buffer is one of the
buffers that the script counts):

::

   candidate paths: register mean 242.5 ps, reference u_candidate_input/entry0[278]$_DFFE_PP_/CLK at 242.5 ps (early 221.9, late 263.2)
   candidate paths: 55 ports with 1 buffers ahead of the first gate
   candidate paths: 95 ports with 2 buffers ahead of the first gate
   candidate paths: 132 ports with 3 buffers ahead of the first gate
   candidate paths: 9 ports with 4 buffers ahead of the first gate
   candidate paths: worst setup slack 18.4 ps into u_candidate_input/entry1[235]$_DFFE_PP_/D, clocked +2.8 ps from the mean

SRAM clocks
-----------

A tree level is about 38 ps on the unpadded tree, so the first build with the
new limit moved write bank 12 from 28.6 ps after the mean to 9.6 ps before it
on the placement estimate, and sign-off read 5.1 ps before the mean, outside
the window. The stage now gives every macro that the estimate clocks before
the register mean a second buffer of the same cell ahead of its own (banks 3,
12 and 13 in r32). Sign-off then reads every macro between 7.4 ps and
28.7 ps after the mean.

Results
-------

.. table:: r29 against r32 (sign-off figures unless stated)

   =========================================  ==================================  =========================================================
   figure                                     r29                                 r32
   =========================================  ==================================  =========================================================
   ``clk`` insertion SS / TT / FF             264.3 / 196.9 / 158.8 ps            242.5 / 182.0 / 147.4 ps
   ``pclk`` insertion SS / TT / FF            149.6 / 111.8 / 90.3 ps             104.6 / 78.1 / 63.0 ps
   ``pclk`` buffers, levels                   33, 7                               16, 4
   clock skew (``clock_skew_ns``)             28.9 ps                             37.1 ps
   port skew (``port_skew_ns``, goal 30 ps)   19.5 ps                             22.8 ps
   setup SS, ``func``                         +6.8 ps (candidate port)            +17.5 ps (``winner_vector[12]`` to ``u1_alias_hit``)
   setup SS, candidate ports                  +6.8 ps (``entry1[237]``)           +18.4 ps (``entry1[235]``)
   setup TT / FF, ``func``                    +67.8 / +98.9 ps                    +79.4 / +108.2 ps (candidate ports)
   hold FF / TT / SS                          +9.1 / +15.9 / +29.5 ps             +6.0 / +15.5 / +23.5 ps
   worst hold path at FF                      ``entry1[239]`` to ``stage1[199]``  ``candidate_data[254]`` to ``entry0[254]``
   macro clock against the register mean, SS  -1.7 to +19.1 ps                    +7.4 to +28.7 ps
   P2 select reserve, routed                  183.2 ps                            179.2 ps
   power at TT, workload run                  125.5 mW                            124.8 mW
   clock tree power                           10.9 mW                             10.3 mW
   global-route overflow (project script)     3 edges                             2 edges
   =========================================  ==================================  =========================================================

The ``pclk`` buffers and levels were counted on the final database from the
port to each register, and r29's come from its record. Own checks of this
layout, each from its make target in the same build:

::

   check c0_floorplan, c0_p2_reserve, c0_slvt_share, c0_spare_check, c0_utilization: PASS
   check c0_scan_shift, c0_power_sources: PASS
   check c0_route_overflow: MISS (exit 1), listed in the pending list and within its bound (2 edges, 1 track)
   check c0_scan_shift_final: PASS
   check c0_p2_reserve_routed: PASS   179.2 ps
   check c0_equivalence: PASS

The router ended with 0 markers after the ECO stage.

Failed and not checked
----------------------

* A first try against the window stepped the moved SRAM buffers down to
  weaker cells. The placement estimate gave no steady delay for it, and it
  was taken back.
* Hold at FF fell from +9.1 to +6.0 ps, now on a candidate port, and clock
  skew rose to 37.1 ps. Both pass their checks.
* Write bank 7 is clocked 28.7 ps after the mean, 1.3 ps inside the window.
  The stage holds the window on the placement estimate, which sign-off read
  from 2.8 ps earlier to 6.7 ps later for single macros in r32.
* The whole C0 sign-off and the C0 bench were not run. The layout starts
  from r29's placement, so the RTL change of the valid-vector decode is not
  in it.

Run r34 builds this tree on the placement of run r31's netlist. There ``pclk``
gets 8 buffers in 3 levels, and two read-band macros get the second buffer.
