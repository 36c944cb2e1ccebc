r29: stepping C0 with paired banks and its own SRAM clock branches, whole sign-off
==================================================================================

C0 was laid out again from the floorplan on, with the floorplan of run r27
(write-band banks paired by their multiplexer groups) and the clock tree of
run r28 (each SRAM clock gate behind a buffer of its own, ``ce_in`` split from
the gate's enable), by ``make c0-final`` at 8 threads in the working build.
``signoff run signoff/vct-c0.toml --record`` then signed it off whole and
wrote C0's rows of runs/signoff.csv. It ended with SIGNOFF PASS vct-c0 (29
passed; not applicable: antenna, rebuilt, levels, faults, record) in about 15
minutes, with the new goal on the port registers passing at 19.5 ps.

::

   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=125.48 period_ns=0.667 setup_slack_ns=0.006779 hold_slack_ns=0.009108 ...
   SIGNOFF PASS vct-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Results
-------

.. table:: C0 before (r25) and after (sign-off figures unless stated)

   ================================================  =========================  =========================
   figure                                            r25                        r29
   ================================================  =========================  =========================
   setup SS / TT / FF, ``func``                      +13.8 / +78.2 / +107.5 ps  +6.8 / +67.8 / +98.9 ps
   setup SS, ``shift``                               +6.92 ns                   +6.91 ns
   hold FF / TT / SS                                 +7.8 / +12.8 / +22.4 ps    +9.1 / +15.9 / +29.5 ps
   ``clk`` insertion SS / TT / FF                    252.2 / 189.3 / 153.7 ps   264.3 / 196.9 / 158.8 ps
   ``pclk`` insertion SS / TT / FF                   121.0 / 90.2 / 72.6 ps     149.6 / 111.8 / 90.3 ps
   clock skew                                        44.2 ps                    28.9 ps
   port skew SS / TT / FF (``clk``)                  29.1 ps at SS              19.5 / 16.3 / 14.0 ps
   power at TT, workload run                         125.4 mW                   125.5 mW
   static drop, VDD / VSS                            0.66 / 0.96 %              0.61 / 0.57 %
   global-route overflow (project script)            1 edge, first route        3 edges, final routes
   router markers, DRC, LVS                          0, pass, pass              0, pass, pass
   P2 select reserve, placed / routed                210.6 / 177.0 ps           195.4 / 183.2 ps
   spares                                            1.92 %, 12.2 um            1.92 %, 11.7 um
   ================================================  =========================  =========================

The worst setup path at SS is now the candidate input port
(``candidate_data[237]`` into ``u_candidate_input/entry1[237]``, +6.8 ps),
whose budget counts from the mean clock arrival. r25's global-route figure
came from the router's first route, since its incremental route wrote no
report; the final routes of r25 had none over (run r27). The stage now states
the count of its last route (Own checks read only their own run, release
1.3), and by that count r29 has 3 edges over, each by one track, which
``c0_route_overflow`` lists with its bound.

SRAM clocks and enables
-----------------------

Read from the sign-off's own extraction at SS and FF with
``scripts/sram_clock_paths.tcl`` (``PATHS_ODB=build/signoff/vct-c0/layout/final.odb
PATHS_SPEF=build/signoff/vct-c0/parasitics/SS.spef PATHS_CORNER=SS``, and FF):

.. table:: SRAM clocks and the paths at the macros (ps)

   ===============================================  ===========================  ===========================
   figure                                           r25                          r29
   ===============================================  ===========================  ===========================
   macro clock against the register mean, SS        -0.4 to +29.8, mean +16.1    -1.7 to +19.1, mean +9.4
   macro clock against the register mean, FF        -1.1 to +19.5, mean +8.9     -4.5 to +13.7, mean +5.6
   gate enable setup, SS worst                      +62.5 (read bank 3)          +80.3 (read bank 2)
   setup into the macros, SS worst                  +48.4 (``wd_in``)            +79.9 (``wd_in``, bank 15)
   setup out of the macros, SS worst                +60.0 (drain register)       +31.3 (drain register, bank 4)
   read-modify-write into the read register, SS     +60.5 (write bank 4)         +40.8 (write bank 14)
   hold into the macros, FF worst                   +13.5 (``ce_in``)            +13.1 (``addr_in``, bank 5)
   ===============================================  ===========================  ===========================

Every macro lies inside the specification's window of 5 ps before to 30 ps
after the register mean at SS. The worst path out of a macro lost 29 ps
against r25, from bank 4 in the west pair into the drain register, although
the macros are clocked 7 ps earlier on average. Its cause was not analysed. Each of the 22 ``ce_in`` pins has its own
``sram_enable`` buffer, and no hold buffer lies ahead of a gate's enable.

Power
-----

.. table:: Power at TT on the workload run, by group (mW)

   ================  ========  ==========  ========  ========
   group             A0 (r20)  C0 budget   C0 (r25)  C0 (r29)
   ================  ========  ==========  ========  ========
   SRAMs             157.7     80.0        80.0      80.0
   registers         24.0      24.0        23.9      24.2
   clock tree        10.4      10.2        11.6      10.9
   combinational     9.9       9.9         9.9       10.4
   total             201.9     124.1       125.4     125.5
   ================  ========  ==========  ========  ========

The budget (``make c0-power-budget`` on this layout's netlist) now keeps
A0's 22 SRAM clock buffers, which drive the gates, and credits only the change
of their load.

Own checks
----------

Each from a make target in the working build, on this layout:

::

   check c0_floorplan, c0_p2_reserve, c0_slvt_share, c0_spare_check, c0_utilization: PASS
   utilization: pass  61.91 % in build/c0/spares/vct.def (61 to 63 %)
   check c0_scan_shift, c0_power_sources: PASS
   check c0_route_overflow: MISS (exit 1), listed in the pending list and within its bound:
   check c0_scan_shift_final: PASS   16 chains (91, 1,106 x 14, 1,107)
   check c0_p2_reserve_routed: PASS  setup slack 183.2 ps into the P2 select (at least 150 ps)
   check c0_equivalence: PASS        build/c0/final/vct.v is equal to the RTL

Not done or not met
-------------------

* ``c0_route_overflow`` is met only within its bound (3 edges), and the
  count is 0 with the gates two rows either way (run r27).
* ``pclk``'s insertion rose again, to 149.6 ps at SS against A0's 93.1 ps.
  From the same tree command, and with its 95 sinks over about the same
  area as in A0 (15 by 58 um above the south edge), the tree builder gave
  ``pclk`` seven levels and 33 buffers, most of them driving a single buffer
  within 10 um of the pin, where A0 got three levels and 10 buffers (r25:
  five levels, 26 buffers). The cause was not found. Its port registers lie
  within 0.8 ps of their mean, so port timing is unaffected, but a top that
  integrates C0 must balance ``pclk`` to C0's figure.
* The worst setup at SS fell from +13.8 to +6.8 ps, on a port path.
* The C0 bench, the access check and the four-state check were not rerun for
  this run: the C0 RTL did not change since r25. They run in the release.

Picture
-------

``doc/images/c0_routed_small.png`` is this routed layout, written by
``make c0-picture`` (``flow/picture.tcl`` from ``build/c0/final/vct.def`` at
a resolution of 0.6). r25's picture is kept as
``doc/images/c0_r25_routed_small.png``.

.. image:: ../doc/images/c0_routed_small.png
