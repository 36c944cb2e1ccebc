r31: C0 valid vectors decoded at their own banks
================================================

In release 1.3 one decode of P3's column (``p3_column_decode``) fed the set
logic of all 18 valid vectors, so each of its 256 nets reached one bit in
every bank, 4,608 bits in all. Run r27 traced half of the crossings at C0's
hot spot to the vectors. C0 now gives each bank a column register of its own,
loaded from P2's column when a landing into that bank moves to P3 and clocked
through a gate that only that landing opens, and each vector predecodes its
copy into 16 group and 16 bit lines (Stepping C0, Sources and build, in the
specification). The function is unchanged. C0 was laid out again from
synthesis with the floorplan of r27 and the tree of r28 (``make c0-final``, 8
threads, in the working build), and timed with ``signoff run
signoff/vct-c0.toml --only timing,power,goals``. With the gates 2, 4 and 6
rows below the clock pin, global routing ends with no edge over.

Function and netlist
--------------------

On the new sources the C0 bench (12 runs, ``make c0-bench``), the write-band
unit bench, the four-state check and the access check (12 runs) pass, and
``make c0-equivalence`` proves the synthesis and layout netlists equal to the
C0 RTL. ``make c0-mutants`` catches 29 of 30 mutants and 20 of 20 in control
logic, with 2 more proved equivalent by the sign-off. The survivor is the one
that loses the reset of ``u_candidate_input.ready``, as before.

``scripts/vector_decode.tcl`` follows the data input of every valid-vector
flip-flop back to registers and ports, counts the loads of each net of those
cones and fails where a net or cell serves two banks' set logic. Only nets
whose registers are all the core reset or the drain's row-done term (which
every bank's clear takes) may do so. Synthesis gives 76,236 cells against
75,580.

.. table:: Valid-vector set logic (``scripts/vector_decode.tcl``)

   ========================================  ===============  ===============  ===============
   figure                                    A0 synthesis     r29 synthesis    r31 synthesis / layout
   ========================================  ===============  ===============  ===============
   nets reaching two banks' set logic        314              314              0 / 0
   cells serving two banks' set logic        306              306              0 / 0
   nets of the reset and row-done term       7                7                16 / 32
   ========================================  ===============  ===============  ===============

``make checks`` runs the script on A0's synthesis netlist, whose shared decode
is the one that release 1.3's C0 also had, and requires it to fail
(``scripts/vector_decode_bad.sh``). ``make c0-vector-decode`` runs it on C0's
synthesis netlist and final layout.

Layout
------

The vectors no longer pull on each other, but they have no wire to their
macros either. Their flip-flops follow their column and group-select
registers and the P0 and drain group multiplexers, which the RTL merges over
banks 0 to 5, 6 to 11 and 12 to 17, A0's pairs, while C0 pairs the banks by
their multiplexer gates. So the centroids did not come nearer their macros
(``scripts/vector_placement.tcl`` on the placed DEF), while the crossings in
r27's window fell by 40 % for the vectors and by 95 % for the bank read data.

.. table:: Distance from each bank's vector (centroid of its flip-flops) to its macro, um

   ====  =====  =====  ====  =====  =====  ====  =====  =====
   bank  r29    r31    bank  r29    r31    bank  r29    r31
   ====  =====  =====  ====  =====  =====  ====  =====  =====
   0     26.0   150.0  6     106.4  47.7   12    27.1   84.1
   1     36.0   33.8   7     111.9  66.4   13    70.2   62.0
   2     23.1   66.0   8     54.6   110.7  14    83.8   28.7
   3     10.3   67.5   9     68.3   53.8   15    60.9   63.0
   4     71.2   69.7   10    82.6   9.8    16    12.1   10.4
   5     29.9   53.6   11    118.3  7.7    17    13.7   67.9
   ====  =====  =====  ====  =====  =====  ====  =====  =====

Mean 55.9 um in r29 and 58.5 um in r31, worst 118.3 and 150.0 um. Every
vector's flip-flops lie within about 7 um of their centroid in both runs.

.. table:: Edge crossings by net group in r27's window (x 74.20 to 96.23 um, y 179.28 to 182.64 um), ``scripts/route_hotspot.py``

   ====================  =====  =====
   group                 r29    r31
   ====================  =====  =====
   valid vectors         4,244  2,530
   drain multiplexer     1,400  1,410
   read multiplexer      1,332  1,309
   bank read data        1,156  53
   write data            0      450
   address and control   365    391
   clock tree            171    117
   SRAM clock gates      13     0
   other                 866    749
   edges at capacity     519    78
   ====================  =====  =====

.. table:: Global route with the SRAM clock gates 2, 4 and 6 rows below the clock pin

   ====================================  ======  ======  ======  ======  ======  ======
   figure                                r29 2   r29 4   r29 6   r31 2   r31 4   r31 6
   ====================================  ======  ======  ======  ======  ======  ======
   edges over, final routes              0       3       0       0       0       0
   layer edges at derated capacity               12,782          3,425   3,374   3,071
   2D edges at derated capacity                  3,307           454     469     465
   setup SS at the global route (ps)                             +10.8   +7.6    +4.1
   ====================================  ======  ======  ======  ======  ======  ======

r29's rows 2 and 6 are those of r28 and r29 as recorded there. Its edge
counts at capacity are from its row-4 layout alone.

The pairing
-----------

With the per-bank decode, synthesis starts every read and drain multiplexer
bit with gates that take one bank alone, so the floorplan of r27 found no
gate shared by two couples and silently fell back to A0's order (banks k in
pair k / 6). The floorplan now follows each macro's read data through up to
four gate levels and counts the gates where two couples' data first meet
(368 within pairs against 129 in A0's order), and it stops with an error when
there are none. It puts the couples {2, 3}, {0, 1}, {16, 17} in the west
pair, {4, 5}, {6, 7}, {8, 9} in the middle and {10, 11}, {12, 13}, {14, 15}
in the east.

Timing and power
----------------

.. table:: C0 before and after (sign-off figures, ``--only timing,power,goals``)

   ==================================  ==========================  ==========================
   figure                              r29                         r31
   ==================================  ==========================  ==========================
   setup SS / TT / FF, ``func``        +6.8 / +67.8 / +98.9 ps     +6.5 / +69.0 / +100.9 ps
   setup SS, ``shift``                 +6.91 ns                    +6.94 ns
   hold FF / TT / SS                   +9.1 / +15.9 / +29.5 ps     +9.5 / +15.5 / +24.8 ps
   ``clk`` insertion SS                264.3 ps                    246.1 ps
   ``pclk`` insertion SS               149.6 ps                    142.3 ps
   clock skew, port skew               28.9, 19.5 ps               27.6, 18.5 ps
   power at TT, workload run           125.5 mW                    124.7 mW
   clock, sequential, combinational    10.9, 24.2, 10.4 mW         10.6, 24.3, 9.9 mW
   ==================================  ==========================  ==========================

The goals group failed in these runs only because ``--only`` leaves the bench
and area figures unmeasured. Runs r32 and later change the tree and the
repair, so these are the figures of the decode change alone.

Attempts
--------

.. table:: Attempts on the way (gates 4 rows below the pin unless stated)

   ====  =======================================================================  ============  ==================
   run   change                                                                   edges over    power, setup SS
   ====  =======================================================================  ============  ==================
   r31a  per-bank copies on the core clock, A0's bank order (pairing found none)  0 at 2, 4, 6  126.6 mW, +13.8 ps
   r31b  as r31a, banks paired by first-meeting gates                             0 at 2, 4, 6  not timed
   r31   as r31b, each copy behind a clock gate of its own (kept)                 0 at 2, 4, 6  124.7 mW, +6.5 ps
   ====  =======================================================================  ============  ==================

r31a's 144 copy flip-flops on the ungated clock raised power by 1.1 mW (clock
+1.2 mW, sequential +0.4 mW), which the gated copies took back with 656
fewer cells. The setup difference between r31a and r31 lies on the candidate
input port, which run r32 treats.

Not done
--------

* The vectors were not brought beside their macros. Nothing in C0's RTL wires
  a vector to its macro, and the P0 and drain group multiplexers merge banks
  by A0's pairs, not C0's.
* The per-bank table and the crossings are read from the placed DEF and the
  global-route database of the row-4 layout, not from the detailed routes.
