r37: derivative D0 with spaced south pins, its own leaf clusters and hold margin, whole sign-off
================================================================================================

D0 was laid out again from C0's synthesis netlist with three changes on r36
(``make d0-final`` at 8 threads in the working build, commits a7f7443 and
98610dd):

* The south pins stand in A0's order at least two tracks apart (review D3).
* The clock tree takes leaf clusters of up to 64 sinks within 50 um
  (``D0_SINK_CLUSTER_SIZE``, ``D0_SINK_CLUSTER_DIAMETER``). C0 left them to
  the tree builder.
* The ECO repairs hold to 10 ps (``D0_HOLD_MARGIN``). C0's keeps 3 ps, which
  left D0's APB inputs at +6.7 ps at FF in r36.

Global placement keeps the ``-skip_io`` form of r36. ``signoff run
signoff/vct-d0.toml`` signed the layout off whole and failed only ``record``,
and a second whole run with ``--record`` on the same layout (final DEF
74ebb28f...) wrote D0's rows of runs/signoff.csv and passed.

::

   figures: bench_cycles_per_block=2.01 synth_cells=76236 die_area_um2=41137 core_area_um2=40071 cell_area_um2=13753 wire_length_um=5.8667e+05 power_mw=124.37 period_ns=0.667 setup_slack_ns=0.014863 hold_slack_ns=0.011049 ...
   SIGNOFF FAIL vct-d0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vct-d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (--record, 13 min 51 s)

   check d0_floorplan, d0_p2_reserve, d0_slvt_share, d0_spare_check, d0_utilization: PASS
   check d0_scan_shift, d0_power_sources, d0_route_overflow: PASS
   utilization: pass  70.48 % in build/d0/spares/vct.def (69 to 71 %)
   check: pass  row density: south of the read band 66.2 % (under 75 %), north 60.4 % (under 80 %)
   check d0_scan_shift_final, d0_vector_decode, d0_vector_decode_final, d0_equivalence, d0_p2_reserve_routed: PASS
   p2 reserve: pass  setup slack 187.8 ps into the P2 select (at least 150 ps)   (routed, sign-off extraction)
   d0 bad input: every D0 value failed on its bad input, and A0's values pass on C0
   check views: PASS   (make views views-check VARIANT=d0 VIEWS_FROM=build/d0/final)

Results
-------

.. table:: D0 against C0 (sign-off figures unless stated)

   ================================================  =========================  =========================
   figure                                            C0, r34                    D0, r37
   ================================================  =========================  =========================
   die                                               46,489 um2                 41,137.5 um2
   utilization at the spares stage                   62.35 %                    70.48 %
   cells, spares and taps over the core less the     44.8 / 47.7 %              54.0 / 56.4 %
   macros, placed / global route
   row density placed, south / north of the read     56.1 / 49.7 %              66.2 / 60.4 %
   band (floorplan check)
   layer edges at / over derated capacity            3,690 / 0                  4,202 / 0
   setup SS / TT / FF, ``func``                      +9.0 / +70.6 / +101.0 ps   +14.9 / +71.6 / +98.4 ps
   setup SS, ``shift``                               +6.97 ns                   +6.96 ns
   hold FF / TT / SS                                 +8.3 / +12.6 / +24.5 ps    +11.0 / +18.1 / +23.8 ps
   worst path out of an SRAM, SS (project script)    +76.4 ps                   +66.4 ps
   ``clk`` insertion SS / TT / FF                    229.0 / 170.9 / 138.5 ps   238.6 / 178.4 / 144.4 ps
   ``pclk`` insertion SS / TT / FF                   81.0 / 60.5 / 49.0 ps      63.0 / 47.1 / 38.1 ps
   ``clk`` leaf buffers, clock buffers (builder)     681, 758                   473, 509
   clock skew, port skew                             27.1, 18.1 ps              35.5, 12.3 ps
   SRAM clocks against the register mean, SS         +3.7 to +28.8 ps           -2.1 to +21.7 ps
   power at TT, workload run                         126.4 mW                   124.4 mW
   clock, sequential, combinational power            11.5, 24.2, 10.7 mW        9.4, 24.8, 10.2 mW
   static drop, VDD / VSS                            0.52 / 0.52 %              0.59 / 0.67 %
   global-route edges over derated capacity          0                          0
   router markers, DRC, LVS                          0, pass, pass              0, pass, pass
   P2 select reserve, placed / routed                207.1 / 186.7 ps           216.1 / 187.8 ps
   spares, farthest logic cell (placed)              1.88 %, 12.4 um            1.69 %, 12.3 um
   cells synthesized / placed                        76,236 / 90,742            76,236 / 87,599
   mutants caught, all / control                     29 of 30 / 20 of 20 (r35)  29 of 30 / 20 of 20
   ================================================  =========================  =========================

The SRAM window and the paths out of the SRAMs were read with
``scripts/sram_clock_paths.tcl`` and ``scripts/sram_read_paths.tcl`` on this
run's layout and SS extraction. Every macro is clocked within the
specification's window of 5 ps before to 30 ps after the register mean.

Leaf clusters
-------------

The tree builder's own clusters gave 661 leaf buffers for ``clk`` on r36's
placement and 539 on this one, against C0's 681. Three trees were built on
this placement and compared at global route, with clock power from a
vectorless estimate at SS (the same for all three):

.. table:: Leaf clusters on r37's placement (global route, flow's timing)

   ==============================  ==========  =========  =========  ===========
   clusters                        leaf bufs   skew       setup SS   clock power
   ==============================  ==========  =========  =========  ===========
   the builder's own               539         15.3 ps    +7.2 ps    9.69 mW
   up to 48 sinks within 35 um     483         22.4 ps    +2.0 ps    8.94 mW
   up to 64 sinks within 50 um     473         27.3 ps    +7.6 ps    8.90 mW
   ==============================  ==========  =========  =========  ===========

The last was kept. At sign-off its clock power is 9.4 mW against C0's
11.5 mW and r36's 11.1 mW. The registers see slower clock edges (38.7 ps of
clock slew against 25.5 ps in r36), so sequential power rose by 0.6 mW.

Placement forms again
---------------------

On this floorplan both forms were laid out to global route and the driven one
to GDS, and its layout was timed with ``signoff run signoff/vct-d0.toml
--only timing,power``:

.. table:: Placement forms on r37's floorplan

   =========================================================  ====================  ================
   figure                                                     driven                skip_io (kept)
   =========================================================  ====================  ================
   setup at SS, global route (flow)                           +6.3 ps               +7.6 ps
   layer / 2D edges at derated capacity                       3,314 / 203           4,202 / 378
   edges over derated capacity                                0                     0
   crossings in the east channel (x 124.52 to 135.0 um,       23,740                21,805
   y 130 to 162 um, the densest window of both)
   setup at SS, sign-off                                      -3.4 ps (32 ends)     +14.9 ps
   hold at FF, sign-off                                       +12.3 ps              +11.0 ps
   power at TT, sign-off                                      123.9 mW              124.4 mW
   electrical, sign-off                                       fails (port buffer)   passes
   =========================================================  ====================  ================

The driven form leaves fewer edges at capacity on this floorplan, but it
misses setup on the candidate input port and repair took the buffer off
``candidate_valid``, so ``-skip_io`` stays. The maps show where each form
fills its edges (red at capacity, white over):

.. image:: ../doc/images/d0_r37_route_map_driven.png
   :width: 45 %

.. image:: ../doc/images/d0_r37_route_map_skip_io.png
   :width: 45 %

Margins
-------

Setup at SS (+14.9 ps), hold at FF (+11.0 ps) and the routed P2 reserve
(187.8 ps) are at least C0's. The worst path out of an SRAM is +66.4 ps,
10 ps under C0's +76.4 ps. The path shows what holds it: ``bank[11]``, at the
core's east edge in the lowest tier, to ``drain_register[23]`` at (79.1,
224.0) um. The macro is clocked 27 ps after the register mean, within the
window, while the drain register's leaf is 18 ps before it. The larger leaf
clusters widen those arrivals (clock skew 35.5 ps against 27.1). The last
multiplexer gate drives the register's D pin with a 97.5 ps slew over 10.9 ps
of wire, which raises the setup time to 33.8 ps. A read margin of 75 ps in
the global route and ECO (``D0_READ_MARGIN=75``, timed with ``--only
timing``) left the worst path at +66.8 ps and missed setup at SS by 3.2 ps on
the candidate port, so 60 ps stays. The path is still above that margin.

Not done or not met
-------------------

* The worst path out of an SRAM is under C0's by 10 ps, for the reason above.
* The RTL still merges the P0 and drain group multiplexers over A0's pairs.
  D0 routes with no edge over and meets every margin but that one, so D0 uses
  C0's files as they are.
* Vectorless clock power at global route was the measure for the clusters;
  only the kept tree was signed off.
