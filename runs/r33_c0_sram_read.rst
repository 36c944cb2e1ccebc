r33: C0 paths out of the write-band SRAMs
=========================================

These runs read the worst setup paths out of the SRAMs of C0's r29 layout
again and tried a setup margin on the registers that take write-band read
data, in the repairs of C0's global route and ECO. Each trial laid C0 out
again from r29's tree stage, which did not change (``make c0-final``, 8
threads). Trials were judged first on the flow's own extraction after the
ECO, and two of them with ``signoff run signoff/vct-c0.toml --only timing -D
c0=build/c0 -D a0=build/vct --out build/signoff/c0-timing``. The paths were
read with ``scripts/sram_read_paths.tcl`` and ``scripts/sram_clock_paths.tcl``
on the sign-off's extraction at SS and TT. Every slack through an SRAM rests
on the macro's typical view and is an estimate.

No trial kept every C0 target, so ``C0_READ_MARGIN`` stays at 0, which gives
r29's final DEF byte for byte (f0f71eb8...). At that setting ``make c0-final
c0-checks c0-final-scan`` passed, with ``c0_route_overflow`` a listed miss
within its bound (3 edges, none short of real tracks), as in r29.

Cause
-----

The worst path out of an SRAM in r29 is the drain, from write bank 4 into
``drain_register[8]`` (+31.3 ps at SS). The worst read-modify-write path,
into the read register, comes second (+40.8 ps, from bank 14). Both
registers, with the rest of the P1 to P4 core, lie in the east channel
(x 122 to 144 um). The bank multiplexers have their first level in each
pair's channel and their later levels in the middle channel, so the data of
the west pair run down to the foot of the middle channel and back up to the
register in the east channel:

::

   u_write_band/bank[4].u_sram/u_macro/rd_out[8]  fakeram_256x64   +0.0 ps at  22.6, 230.4 um  span  58.8 um
   _087295_/Y                       AO332x2_ASAP7_75t_L      +94.9 ps  at  38.2, 187.0 um  span  97.1 um
   remap15793/A                     OR4x1_ASAP7_75t_L        +31.8 ps  at  94.0, 145.7 um
   remap15793/Y                     OR4x1_ASAP7_75t_L        +96.2 ps  at  93.7, 145.7 um  span  23.5 um
   remap13601/Y                     OR2x4_ASAP7_75t_L        +68.6 ps  at  93.8, 168.9 um  span 107.1 um
   u_write_band/drain_register[8]$_DFF_P_/D                  +24.3 ps  at 132.3, 237.5 um

The three gates take 304 ps (AO332x2 104.3, OR4x1 128.0 and OR2x4 71.5 ps
with their wires), and the data take 328 ps from the macro pin to the
register. The slow gate is the OR4x1, which drives 23.5 um and the OR2x4 with
a slew of 66 ps. At placement this level was an OR4x2 followed by an OR3x4.
The tree stage's repair rebuilt that cone into the OR4x1 and an OR2x2, and
the global route sized the OR2x2 up to the OR2x4. The path met every
repair's target (0 ps at the tree and the global route, 8 ps at the ECO) by
about 30 ps, and the global route's repair also sizes cells on met paths for
area, so nothing drove the multiplexer back up. No dont_touch lies on it.
Bank 4 is clocked 13.5 ps after the register mean and the drain register
5.5 ps before it, within the specification's SRAM clock window, and the
clocks were not changed.

The macro has a typical view only, which the constraints derate by 10 % at
SS (218 ps read time, 240 ps timed). In r29 the multiplexer on the same path
takes 244 ps at TT and 328 ps at SS, a ratio of 1.34. At that ratio the read
time would be 292 ps at SS, 52 ps more than it is timed, which is the case
for a margin of about 60 ps on these paths. r25 had +60.0 ps there.

The margin
----------

``c0/flow/read_margin.tcl`` finds the registers that take write-band read
data by a timing query from the macros' ``rd_out`` pins (128 registers: the
read register and the drain register) and adds ``C0_READ_MARGIN`` to the
20 ps of setup uncertainty at their clock pins. C0's own global route and
ECO scripts (``c0/flow/global_route.tcl`` and ``c0/flow/eco.tcl``, A0's
stages with that step added) source it before their repairs. The query names
no gate, so it holds for a changed netlist. At 60 ps, the last levels were
rebuilt beside their registers (an OR5x2 next to ``read_register[38]``, an
INVx4 driving the 130 um wire to ``drain_register[2]``).

.. table:: r29 against a margin of 60 ps at the global route and the ECO (sign-off extraction)

   ============================================  =================================  ================================
   figure                                        r29                                margin 60 ps
   ============================================  =================================  ================================
   worst path out of any SRAM, SS                +31.3 ps (bank 4, drain register)  +69.8 ps (bank 5, read register)
   worst path out of any SRAM, TT                +128.0 ps                          +160.5 ps
   into the read register, SS worst              +40.8 ps (bank 14)                 +69.8 ps (bank 5)
   into the drain register, SS worst             +31.3 ps (bank 4)                  +82.5 ps (bank 4)
   multiplexer on those paths, SS (read, drain)  303.0, 328.1 ps                    283.0, 272.6 ps
   read and drain register ends under 75 ps, SS  13 and 15 of 64                    1 and 0 of 64
   setup SS / TT / FF, ``func``                  +6.8 / +67.8 / +98.9 ps            +3.9 / +65.6 / +98.7 ps
   hold FF / TT / SS                             +9.1 / +15.9 / +29.5 ps            +9.4 / +16.3 / +26.3 ps
   clock skew, port skew                         28.9, 19.5 ps                      33.5, 20.5 ps
   macro clocks against the register mean, SS    -1.7 to +19.1 ps                   -2.4 to +21.1 ps
   P2 select reserve, placed / routed            195.4 / 183.2 ps                   195.4 / 177.3 ps
   global-route overflow (project script)        3 edges, none short of real        2 edges, 2 short of real
   cells, buffers                                89,161, 7,061                      88,237, 7,239
   cell area at the ECO stage                    29,360 um2                         29,274 um2
   ============================================  =================================  ================================

The sign-off's timing groups passed at 60 ps (SIGNOFF PARTIAL, 8 groups),
but ``c0_route_overflow`` failed outside its bound:

::

   route overflow: FAIL  2 gcell edges over their derated capacity, by up to 1 tracks, 2 perhaps short of real tracks (derating at least 0.10)
       comment: capacity:8 usage:9 congestion:1   bbox = (40.4700, 170.4300) - (41.0400, 171.0000) on Layer -
       comment: capacity:8 usage:9 congestion:1   bbox = (73.5300, 170.4300) - (74.1000, 171.0000) on Layer -
   check c0_route_overflow: FAIL (exit 1), listed in the pending list but outside its bound: edges_short_of_real 2 against = 0

Power was not measured for any trial.

Trials
------

.. table:: Trials from r29's tree stage (flow's extraction after the ECO unless stated, SS)

   ==========================================================  ===============  ==============  ========================
   trial                                                       out of an SRAM   worst setup     overflow, short of real
   ==========================================================  ===============  ==============  ========================
   r29 as built                                                +31.5 ps         +7.7 ps         3 edges, 0
   40 ps at the global route, 22 macros                        +35.6 ps         not read        1 edge, not read
   40 ps at the global route and the ECO, 22 macros            +58.3 ps         not read        1 edge, not read
   60 ps at the global route and the ECO, 22 macros            +79.6 ps         +3.6 ps         2 edges, not read
   60 ps at the global route and the ECO, write band           +69.8 sign-off   +3.9 sign-off   2 edges, 2
   50 ps at the global route and the ECO, write band           not read         not read        3 edges, 1
   40 ps at the global route and the ECO, write band           not read         not read        2 edges, 1
   60 ps at the ECO alone, 22 macros                           +43.8 ps         not read        3 edges, 0
   60 ps at the ECO alone, write band                          not read         -7.5 sign-off   3 edges, 0
   0 ps (the committed setting)                                as r29           as r29          as r29
   ==========================================================  ===============  ==============  ========================

"Worst setup" is the worst slack at SS over the whole layout, on the
candidate port each time. With the margin at the global route alone, the
routed drain multiplexer came out at least 16 ps slower than the global
route had estimated it, so the ECO keeps the margin too. The read band's
paths had +89 ps already, so the margin was limited to the write band, where
it touches 128 registers instead of 507. With the margin at the ECO alone
the global route is r29's and the overflow too, but the ECO's repair changed
only 3 cells, routed 896 nets again against r29's 490, and left
``candidate_data[168]`` into ``u_candidate_input/entry1[168]`` at -7.5 ps
(the sign-off's slack group failed). ``make c0-checks c0-final-scan`` passed
on that layout.

Not done or not met
-------------------

* No margin was kept. Every trial with the margin at the global route left
  one or two gcell edges beside the write band's macros (x 40.5 and 73.5 um,
  y 168 to 185 um, capacity 7 or 8) over what may be their real tracks, which
  ``c0_route_overflow`` does not allow. The margin at the ECO alone broke
  setup on the candidate port.
* The candidate port paths moved by 3 to 14 ps with every change of the
  repairs behind the tree, in their hold and input buffers. They are set by
  the early clock of the candidate registers, which these runs did not
  change.
* Power was not measured. The trial at 60 ps had 924 fewer cells and 86 um2
  less cell area than r29.
* The margin of 60 ps rests on the TT to SS ratio of the logic, not on a
  slow view of the macro, which the kit does not have.

On the netlist of run r31, whose valid vectors no longer crowd the channel
mouths, the margin of 60 ps at the global route and the ECO routes with no
edge over at 2, 4 and 6 rows, so run r34 keeps it (``C0_READ_MARGIN ?= 60``).
