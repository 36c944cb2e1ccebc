r19: stepping B0 as a metal-only ECO on r17
===========================================

r19 ran ``make b0`` on A0's routed database of run r17 (``build/vct/eco``):
``flow/b0_eco.tcl`` rewired the spares, routed the changed nets again, and
``flow/finish.tcl`` and ``flow/gds.py`` filled and streamed the result as they
do for A0. The ECO adds, moves and resizes no cell. The project's B0 checks
and the whole B0 sign-off were run on it.

What the ECO built
------------------

.. table:: Spare cells used

   ==================================  =====================================  ======================
   change                              cells                                  clusters
   ==================================  =====================================  ======================
   resident flip count, from the       24 NAND2, NOR2 and INV                 000, 001, 097, 101, 105
   registers of the P2 bypass
   4-bit compare and hook              14 NAND2, NOR2, XNOR2, AOI21 and INV   000, 001, 092, 101, 105
   ``STATUS.FROZEN`` and its read      1 SDFHx1 and 24 NAND2, NOR2 and INV    003, 004, 005, 012
   ==================================  =====================================  ======================

The patch's own mapping (11 gates on the bypass multiplexer's output) missed
setup at SS by 63 to 74 ps in trial placements, because that multiplexer lies
about 70 um from the P2 clusters and its match flags arrive late. The ECO
therefore forms the resident's flip count again from the bypass registers
themselves, next to the select. The A0 netlist keeps no named status-read
select or write strobe, so the ``FROZEN`` read and clear decode is rebuilt
from registers too. Both parts need more gates than the requirements'
estimates (about 15, and under 20 with 4 flops), and both fit the spares.

The ``FROZEN`` flop keeps its clock leaf (``clknet_leaf_106_clk``, driver
1.2 um away) and joins scan chain 10 ahead of ``u_status_registers/status[1]``,
0.8 um away, so chain 10 grows from 1,106 to 1,107 flip-flops. The other 15
chains keep their lengths. 112 nets were routed again, and detailed routing
ended with no marker.

Changed nets
------------

These 112 nets had their wires taken off and routed again (from the ECO's
own record, ``build/b0/eco/b0_record.txt``):

.. code-block:: text

   _000085_ _000134_ _000135_ _000136_ _000137_ _000138_ _000139_ _000140_ _000141_
   _000142_ _000143_ _000144_ _000145_ _004088_ _004089_ _004090_ _004091_ _004152_
   _004153_ _004154_ _004155_ _004216_ _004217_ _004218_ _004219_ _011084_ _011085_
   _016315_ _016322_ _016323_ _016364_ _016365_ _018630_ _018632_ _018633_ _019110_ net2005
   net39856 net5455 spare_000_low spare_001_low spare_003_low spare_004_low spare_005_low
   spare_012_low spare_092_low spare_097_low spare_101_low spare_105_low
   u_status_registers/answer_next u_status_registers/answer_old_n
   u_status_registers/frozen_clear_1 u_status_registers/frozen_clear_2
   u_status_registers/frozen_clear_3 u_status_registers/frozen_event_1
   u_status_registers/frozen_idle u_status_registers/frozen_keep_1
   u_status_registers/frozen_n u_status_registers/frozen_next
   u_status_registers/frozen_read_1 u_status_registers/frozen_read_10
   u_status_registers/frozen_read_11 u_status_registers/frozen_read_12
   u_status_registers/frozen_read_13 u_status_registers/frozen_read_14
   u_status_registers/frozen_read_15 u_status_registers/frozen_read_2
   u_status_registers/frozen_read_3 u_status_registers/frozen_read_4
   u_status_registers/frozen_read_5 u_status_registers/frozen_read_6
   u_status_registers/frozen_read_7 u_status_registers/frozen_read_8
   u_status_registers/frozen_read_9 u_write_band/flip_above[1] u_write_band/flip_above[3]
   u_write_band/flip_below_high u_write_band/flip_below_high_n u_write_band/flip_below_low
   u_write_band/flip_below_low_n u_write_band/flip_below_n[0] u_write_band/flip_below_n[1]
   u_write_band/flip_below_n[2] u_write_band/flip_below_n[3] u_write_band/flip_differ[2]
   u_write_band/flip_differ[3] u_write_band/flip_equal_high u_write_band/flip_from_held[0]
   u_write_band/flip_from_held[1] u_write_band/flip_from_held[2]
   u_write_band/flip_from_held[3] u_write_band/flip_from_read[0]
   u_write_band/flip_from_read[1] u_write_band/flip_from_read[2]
   u_write_band/flip_from_read[3] u_write_band/flip_from_write_n[0]
   u_write_band/flip_from_write_n[1] u_write_band/flip_from_write_n[2]
   u_write_band/flip_from_write_n[3] u_write_band/flip_match_hold
   u_write_band/flip_match_write u_write_band/flip_older_n[0] u_write_band/flip_older_n[1]
   u_write_band/flip_older_n[2] u_write_band/flip_older_n[3] u_write_band/flip_resident[0]
   u_write_band/flip_resident[1] u_write_band/flip_resident[2]
   u_write_band/flip_resident[3] u_write_band/flip_take_held_n
   u_write_band/flip_take_read_n u_write_band/select_hook

Timing before and after
-----------------------

.. table:: The flow's extracted timing (ps)

   ===============================================  ==========  ==========  ==========  ==========
   endpoint or figure                               A0 setup    A0 hold     B0 setup    B0 hold
   ===============================================  ==========  ==========  ==========  ==========
   whole design, SS                                 +8.1        +25.3       +8.1        +25.3
   whole design, FF                                 +98.0       +8.2        +98.0       +8.2
   ``u_write_band/p3_replace/D``                    +180.0      +63.3       +104.1      +62.8
   ``u_status_registers/acknowledge_data[2]/D``     +160.3      +46.0       +93.4       +52.4
   ``FROZEN`` flop D                                none        none        +172.5      +50.9
   ===============================================  ==========  ==========  ==========  ==========

The select path after the ECO (``build/b0/eco/select_path.rpt``) runs from
``u_write_band/p2_match_write`` through eight spare gates and the A0 AO21 into
``p3_replace``, with 104.1 ps of slack at SS. Of the 150 ps that A0 kept in
hand for it (203.0 ps measured on the routed A0, run r16), 76 ps were used.

Checks
------

.. code-block:: text

   check b0_scan_shift: PASS    scan shift: all 16 chains passed
   check b0_xcheck: PASS        xcheck: PASS
   check b0_xor: PASS           xor: PASS  base layers EQUAL (72.5 s)

The base-layer XOR compared A0's and B0's streams, flattened, on every layer
below M1 (``build/b0/xor/base_xor.rpt``):

.. code-block:: text

   layer    name                shapes first  shapes second       texts  XOR shapes    XOR um2   result
   1/0      well drawing              497548         497548         0/0           0     0.0000    equal
   2/0      fin drawing              4981020        4981020         0/0           0     0.0000    equal
   7/0      Gate drawing             1740927        1740927         0/0           0     0.0000    equal

Sign-off
--------

The whole B0 sign-off (``signoff/vct-b0.toml``, with a ``[frozen]`` table on
A0's final DEF) passed 29 checks and failed one:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 240 s     16682 of 16682 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed            16682 of 16682 registers' next states proved equal to the RTL
   PASS  drc          3 of 3 items passed, 1260 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for vct-b0: run once with --record, and commit it
   SIGNOFF FAIL vct-b0 (not signed off): 29 passed; failed: record

The record check fails only because runs/signoff.csv held no B0 row yet; the
next B0 run (r21) writes it. The B0 figures match A0's where the ECO leaves
them alone.

.. table:: r19 B0 sign-off figures

   ========================================  ==========================================
   figure                                    value
   ========================================  ==========================================
   setup slack, func, SS / TT / FF (ps)      +13.8 / +78.8 / +106.4
   setup slack, shift, SS (ns)               +6.96
   hold slack, FF / TT / SS (ps)             +6.4 / +12.4 / +19.7
   static drop, VDD / VSS                    0.83 % / 1.04 %
   placed cells (sign-off count)             85,845
   power, workload at 667 ps                 201.9 mW
   mutants caught, all / control logic       29 of 30 / 20 of 20
   coverage, lines / branches                99.7 % / 99.7 %
   frozen: cells added, moved, resized       0, 0, 0
   ========================================  ==========================================

The equivalence check proved the B0 synthesis equal to the B0 RTL in 22 s.
On the B0 layout netlist against the B0 RTL it gave no answer within its
1,800 s budget (exit 2), with the B0 synthesis stages as hints and, in a
second attempt, with A0's. A third attempt compared the B0 layout netlist with
the B0 synthesized netlist instead of the RTL and also gave no answer: the
checker pairs registers by name, and the ``FROZEN`` flip-flop is the spare
cell ``spare_012_sdfhx1_1``, with no register of that name in the synthesis.
That item stands in signoff/pending.
