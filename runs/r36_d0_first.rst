r36: derivative D0, first layouts and the form of global placement
===================================================================

D0 lays out C0's synthesis netlist in a compact outline: a die of 160.38 um
x 256.5 um (41,137.5 um2, a ratio of 1.5993), under the cap of 41,200 um2.
The write band fills the core's width, with the outer macros flush with the
core's edges, outer channels of 18.036 um and a middle channel of 21.6 um
(Derivative D0 in the specification). The pins keep A0's layers, shapes and
order by edge, with ``clk``, ``rst_n`` and ``vector_*`` moved with the bands.
Two layouts of commit 7e6e2d5 were built side by side to global route at 8
threads, one with each form of global placement (``make d0-global-route``,
``D0_PLACE_FORM=driven`` and ``skip_io``), and the ``skip_io`` layout was
finished to GDS and signed off whole (``signoff run signoff/vct-d0.toml
-D d0=build/d0-skip``).

Placement forms
---------------

A0 and C0 place with ``-skip_io``, which leaves the pins out of global
placement and turns its timing- and routability-driven aims off. The driven
form keeps both aims and reads the fixed pins. On this floorplan it lost on
every count at global route:

.. table:: Global route of the two forms on r36's floorplan (flow's own timing, ``scripts/route_hotspot.py``)

   =========================================================  ================  ================
   figure                                                     driven            skip_io
   =========================================================  ================  ================
   setup at SS / hold at FF                                   +0.8 / +6.4 ps    +11.0 / +5.6 ps
   layer edges at / over derated capacity                     4,445 / 1         2,947 / 0
   2D edges at / over derated capacity                        460 / 1           107 / 0
   crossings in the middle channel (x 69.39 to 80.0 um,       27,836            24,785
   y 130 to 160 um, the densest window of both)
   of those: read / drain multiplexer                         8,964 / 7,588     6,493 / 4,517
   of those: valid vectors                                    3,203             2,797
   cells at the spares stage                                  12,712.8 um2      12,398.8 um2
   utilization at the spares stage                            71.27 %           70.48 %
   row density placed, south / north of the read band         63.9 / 61.3 %     64.4 / 61.8 %
   =========================================================  ================  ================

Power was not compared here, because the sign-off's workload power needs a
routed layout; r37 compares both forms at sign-off. The driven form also added 314 um2 of cells before the spares stage, which
put the spares stage at 71.27 % and outside D0's 69 to 71 % (the utilization
check fails on it). The ``skip_io`` form was kept. Run r37 compared the two
forms again on its own floorplan.

Sign-off of the skip_io layout
------------------------------

::

   figures: bench_cycles_per_block=2.01 synth_cells=76236 die_area_um2=41137 core_area_um2=40071 cell_area_um2=13616 wire_length_um=5.8361e+05 power_mw=125.17 period_ns=0.667 setup_slack_ns=0.011543 hold_slack_ns=0.006683 ...
   SIGNOFF FAIL vct-d0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every group passed except ``record``, because runs/signoff.csv had no D0 row
yet. Setup at SS was +11.5 ps, power 125.2 mW (clock 11.1 mW), the drop
0.57 %, port skew 17.7 ps. Hold at FF was +6.7 ps, under C0's +8.3 ps, on
``apb_pwdata[17]`` into ``u_apb_registers/request_data[17]``: the input is
launched at 0 ps after the mean clock, and C0's ECO repairs hold to 3 ps only.
The tree builder made 661 leaf buffers for ``clk`` (C0 r34: 681).

Review
------

The review of D0's plan (rows D1 to D3 of the design review) was worked from
this run's floorplan and its first placement, which was the driven form's.
D1 asked for D0's own supply feeds (``signoff/vct-d0.sources.toml``, written
from D0's placed layout), D2 for the floorplan check to follow the clock
inverter that the driven form's repair put into the ``scan_en`` tree, and D3
for the south pins, 13 pairs of which stood one track apart. D3 is fixed in
r37.
