r27: C0 hot spot, write-band pairs chosen by the multiplexer groups
===================================================================

The global route of C0 in run r25 ended with one gcell edge over its derated
capacity (capacity 21, usage 22, vertical, at 90.63, 181.83 um). That edge is
in the middle channel of the write band, just above the mouth between tiers 0
and 1. These runs measured what crosses that mouth, tried three changes to
the C0 floorplan, and kept the one that leaves no edge over: the write-band
banks are now placed in pairs chosen by the gates of the read and drain
multiplexers. Every run was judged at global route, 8 threads, and only the
kept floorplan went on to GDS (``make c0-final``, ``make c0-checks``).

Measurement
-----------

``scripts/route_hotspot.py build/c0/global_route/vct.odb`` dumps the routed
database in the layout tool and counts, for every gcell edge, the nets whose
route guide crosses it. The grid's usage is routes plus reduction, so the
derating and the blocked tracks of each edge follow from the guides. The
script fails on a missing, empty, cut or unrouted database. The figures
below are from the final routes of the global route stage, after the repair
and its incremental route. The congestion report of r25 was written by the
first route, which had the one edge over. After the repair that edge carried
21 of its 21 tracks.

.. table:: r25, the mouth between tiers 0 and 1 of the middle channel (x 74.20 to 96.23 um, y 179.28 to 182.64 um, 273 edges a layer)

   =====  ==============  ======  =================  ========  ===========  =============  =============
   layer  derated tracks  routes  edges at capacity  derating  macro edges  supply straps  other blocked
   =====  ==============  ======  =================  ========  ===========  =============  =============
   M2     2,264           1,574   41                 1,092     13           648            0
   M3     2,973           2,728   144                1,092     10           225            19
   M4     2,230           1,756   62                 817       12           0              178
   M5     2,040           1,844   144                819       0            371            11
   M6     1,638           1,133   4                  273       0            468            39
   M7     1,211           1,128   156                791       0            420            7
   =====  ==============  ======  =================  ========  ===========  =============  =============

.. table:: r25, edge crossings in the same window by net group

   ====================  =====  =====  =====  =====  =====  =====  =====  ====
   group                 M2     M3     M4     M5     M6     M7     total  nets
   ====================  =====  =====  =====  =====  =====  =====  =====  ====
   valid vectors         460    1,191  350    965    167    674    3,807  558
   bank read data        346    555    701    425    510    204    2,741  260
   read multiplexer      369    409    402    230    160    78     1,648  202
   drain multiplexer     299    343    230    129    227    92     1,320  159
   address and control   18     64     11     42     35     48     218    31
   clock tree            18     35     23     2      0      7      85     10
   SRAM clock gates      0      0      0      2      0      14     16     2
   other                 64     131    39     49     34     11     328    46
   ====================  =====  =====  =====  =====  =====  =====  =====  ====

Bank read data are the nets from a write-band macro's ``rd_out``, which feed
both multiplexers. The multiplexer groups are the nets in the fan-in of the
read register or the drain register alone, write data and address the nets
that reach the macros' inputs, and the valid vectors the nets that reach the
vectors' flip-flops or their group registers. The SRAM clock gates' own wiring
takes 16 crossings (2 nets) of the window, the supply straps block 2,132
tracks and the macro edges 35. Along the row of the hot spot, 847 routes
crossed the middle channel upwards: 394 valid vectors, 187 bank read data,
114 read multiplexer, 94 drain multiplexer and 58 others. The whole channel
was at 94 % of its vertical capacity there, while M5 and M7 over the macros on
both sides were mostly under a quarter full.

Two placements made this. First, synthesis builds both 18-to-1 multiplexers
from gates that take the read data of two or three banks, and for most bits it
groups them as banks {0, 1, 17}, {2, 3, 9}, {4, 5, 16}, {6, 7, 8},
{10, 11, 12} and {13, 14, 15}, with the two banks of each facing couple in
two-input gates. With bank k in pair k / 6, four of the six three-bank
groups spanned two pairs, so their gates sat in the middle channel (235 read
and 249 drain multiplexer cells within 10 um of the mouth) and every outer
bank's read data crossed to them. Second, the valid vectors' flip-flops have
no wire to their macro, and the placer put them wherever a channel had room:
the six vectors of the east pair lay in the middle channel, those of banks 6
to 8 and 11 below the write band.

Attempts
--------

.. table:: Global route of C0 (gates 4 rows below the clock pin unless stated)

   ====  =====================================================================  ==================  ==================  ==========
   run   floorplan                                                              edges over, first   edges over, final   setup (ps)
   ====  =====================================================================  ==================  ==================  ==========
   r25   as released                                                            1                   0                   +2.4
   A1a   a fence for each bank's valid vector over its channel tier             legalizer stopped   not routed          none
   A1b   one fence for each tier of a pair, as A1a                              122                 158                 not noted
   A1c   as A1b, guide regions, flip-flops swapped to scan in the floorplan     router stopped      not routed          none
   A1d   fences sized for the vectors' flip-flops alone                         97                  254                 +0.3
   A1e   fences for the flip-flops and the 9,611 gates that serve them alone    5                   71                  +4.8
   A2    A1e and a fence for the drain multiplexer in the east channel          133                 1,388               -82.7
   A3    banks paired by their multiplexer groups                               0                   0                   +6.1
   A3+1  A3 and the fences of A1e                                               10                  16                  +8.0
   A4    A3 and each vector's clock gate fixed in its bank's channel            not routed          not routed          none
   ====  =====================================================================  ==================  ==================  ==========

"First" counts the edges over their derated capacity after the first global
route, "final" after the repair and its incremental route, which is what the
congestion report holds when that route overflows. Setup is the flow's worst
SS slack at the end of the global route stage.

A1 kept each bank's valid vector in its own channel, level with its macro.
The scan swap stage rebuilds every plain flip-flop, and a rebuilt instance
belongs to no group, so in A1a and A1b only the vectors' clock gates stayed in
their fences, and A1a's two fences with one box stopped the legalizer. The
layout tool also keeps every other cell out of a region, guide regions too,
so fences over whole channels emptied them (A1b, A1c). Fences sized for the
flip-flops alone left their set and clear logic outside, at the fence edges
(A1d). With that logic inside (A1e) the channels held only the vector strips
and the multiplexers' first level, and the multiplexers crowded the mouth
again. A2 moved the drain multiplexer beside the ``track_write`` pins, which
brought all 1,152 read data nets into the east channel at one height. A3, the
kept floorplan, pairs the banks as synthesis grouped them: couples
{0, 1}, {16, 17}, {4, 5} from tier 0 up in the west pair, {2, 3}, {8, 9},
{6, 7} in the middle pair and {10, 11}, {12, 13}, {14, 15} in the east pair.
555 multiplexer gates now take only banks of one pair, against 188 in r25.
Adding A1e's fences to it (A3+1) made the route worse again, so the valid
vectors stay unfenced. A4 fixed each vector's clock gate in its bank's
channel, which shuts no cell out, but after global placement the flip-flops
had not followed their gates (bank 10's vector was centred about 60 um from
its gate), so it was not routed.

Margin
------

.. table:: Global route with the SRAM clock gates 2, 4 and 6 rows below the clock pin (``C0_GATE_ROWS``)

   ==================================  ======  ======  ======  ======  ======  ======
   figure                              r25 2   r25 4   r25 6   A3 2    A3 4    A3 6
   ==================================  ======  ======  ======  ======  ======  ======
   edges over, first route             25      1       1       0       0       2
   edges over, final routes            48      0       13      0       0       1
   2D edges at derated capacity        2,881   3,917   3,659   3,905   3,514   3,112
   layer edges at derated capacity     12,434  11,661  12,229  12,434  12,386  11,740
   setup SS at the global route (ps)   +9.9    +2.4    +9.4    +7.4    +6.1    +8.4
   ==================================  ======  ======  ======  ======  ======  ======

The r25 columns are the released floorplan with only the gates' row changed.
At four rows it gives r25's floorplan byte for byte. "2D" sums an edge over
the layers of its direction, as the congestion report does, and "layer
edges" counts each layer's edge alone. At the chosen four rows the mouth
between tiers 0 and 1 of the middle channel lost 60 % of its bank read data
(1,098 crossings against 2,741) and a third of the multiplexer cells near it
(157 and 156 against 235 and 249). Its hot edge now carries 19 of 21 tracks.
The 2D edges at capacity fell by 10 %, while the layer edges at capacity
rose by 6 %. Neither count moves steadily with the gates' row.

With the gates two rows further down (six rows), one edge is over by one
track after the repair (capacity 27, usage 28, vertical, at 34.20, 177.84
um), and the first route had two. The edge lies in the west channel at the
top of tier 0, beside the gates, and valid vectors take 7,130 of the 11,573
crossings of that channel between 176 and 183 um. The margin therefore holds
with the gates two rows up and not two rows down, where r25's floorplan had
13 edges over. The valid vectors' placement is the limit, and fences did not
serve it, because the layout tool keeps every other cell out of a region.

Kept layout
-----------

``make c0-final`` and ``make c0-checks`` on A3 (gates four rows below the pin):

::

   eco: ss setup worst 9.7 total 0.0, hold worst 29.8 total 0.0
   eco: ff setup worst 99.7 total 0.0, hold worst 8.6 total 0.0
   [INFO DRT-0199]   Number of violations = 0.        (detail_route and eco)
   check c0_floorplan: PASS
   p2 reserve: pass  setup slack 195.4 ps into the P2 select (at least 150 ps)
   slvt share: pass  0.00 % SLVT (at most 25 %)
   spare check: pass  spares 248.0 um2, 1.92 % of 12934.3 um2 of cells (at least 1.5 %)
   spare check: pass  0 of 80714 logic cells farther than 20 um from a spare cell, farthest 11.72 um
   utilization: pass  61.91 % in build/c0/spares/vct.def (61 to 63 %)
   check c0_scan_shift: PASS       16 chains (91, 1,106 x 14, 1,107)
   check c0_power_sources: PASS
   route overflow: pass  no gcell edge over capacity

.. table:: C0 before and after (the flow's own figures)

   ===================================  ================  ================
   figure                               r25               A3
   ===================================  ================  ================
   setup / hold SS after the ECO stage  +8.0 / +27.6 ps   +9.7 / +29.8 ps
   setup / hold FF after the ECO stage  +98.6 / +7.9 ps   +99.7 / +8.6 ps
   P2 select reserve, placed            210.6 ps          195.4 ps
   global-route wire length             866,070 um        859,057 um
   router markers                       0                 0
   ===================================  ================  ================

``signoff run signoff/vct-c0.toml --only slack,routing`` on A3 passed both
groups (36 and 6 items). Its worst setup at SS is +2.6 ps, against +13.8 ps
in r25, on ``candidate_data[39]`` into ``u_candidate_input/entry0[39]``: the
port's budget is counted from the tree's arrival at
``u_candidate_input/stage1[234]``, which the new tree clocks 39 ps later than
the skid-buffer register, and the path also carries two hold buffers. Hold is
+8.7 ps at FF, against +7.8 ps. The write band is not on either worst path.

::

   setup/func/SS  0.002649 ns, candidate_data[39] to u_candidate_input/entry0[39]$_DFFE_PP_/D
   hold/func/FF   0.00866 ns, u_write_band/p0_record[29]$_DFFE_PP_/QN to u_write_band/p1_record[11]$_DFF_P_/SI
   SIGNOFF PARTIAL vct-c0 (not signed off): 2 passed

The rest of the sign-off was not run on A3, nor the routed P2 reserve, the
final scan shift, the equivalence check or the power. A0's final DEF is still
r17's (md5 0d06e192...).

With the clock tree of run r28
------------------------------

The kept floorplan was then laid out with the clock tree of run r28 (each
SRAM clock gate behind a buffer of its own, ``ce_in`` split from the gate's
enable), which is what C0 now builds (run r29). The placement up to the tree
is the same, and about 1,000 cells lie near the mouth in both layouts, yet the
global route of the shipped layout ends with 3 edges over their derated
capacity by one track each. Two of them are horizontal (capacity 27, usage
28) at the west end of the mouth between tiers 0 and 1, at 72.96 and 73.53,
179.55 um, and one vertical (capacity 21, usage 22) at 78.66, 180.12 um in
the middle channel just below it. Valid vectors make 4,678 of the 9,664
crossings in the window from 70, 177 to 82, 184 um, and the bank read data
853.

.. table:: Global route of C0 with the r28 tree and the gates moved (``make c0-global-route C0_GATE_ROWS=N``)

   =====================================  ======  ======  ======
   figure                                 2 rows  4 rows  6 rows
   =====================================  ======  ======  ======
   edges over, final routes               0       3       0
   2D edges at derated capacity           3,356   3,307   2,681
   layer edges at derated capacity        11,956  12,782  11,527
   =====================================  ======  ======  ======

The count therefore still depends on where repair and the tree leave a few
cells, and the channel has no margin. The gates stay four rows below the
clock pin, the place chosen before these runs, since choosing the count that
routes clean would fix nothing. ``c0_route_overflow`` stays in the pending
list with a bound of 3 edges, one track each and none short of real tracks.
What limits it is the valid vectors' placement: nothing ties a bank's vector
to its macro, the layout tool keeps every other cell out of a fence, and with
fences the channels overflowed more (A1, A3+1).

Two more attempts were made on the shipped floorplan and tree, each with a C0
copy of the global placement script, and both were taken back.

.. table:: Global placement attempts with the r28 tree (gates four rows below the pin)

   ====  ================================================================  ===========  ==============  ================
   run   global placement                                                  edges over   2D at capacity  setup at GR (ps)
   ====  ================================================================  ===========  ==============  ================
   A3    as A0 (``-skip_io``)                                              3            3,307           +14.2
   A5    without ``-skip_io``, which the layout tool's help says turns     3            3,971           +4.8
         the timing and routability aims off; C0's pins are fixed
   A6    as A3, then each valid vector spread beside its bank and the      5            4,664           +0.6
         placement continued incrementally
   ====  ================================================================  ===========  ==============  ================

A5 did turn both aims on: the log shows timing-driven repair (456.8 um2,
3.75 % of the cell area) and routing estimates, yet three edges at the mouths
of the east channel came out over, by up to three tracks. In A6 the
incremental placement drew most vectors back to where A3 had them, toward the
write band's centre, with more wire and more edges at capacity. The vectors'
own connections, not a want of a pull toward their banks, set their place.
