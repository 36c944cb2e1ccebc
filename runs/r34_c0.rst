r34: stepping C0 with per-bank valid-vector decode, unpadded trees and a read margin, whole sign-off
====================================================================================================

C0 was laid out again from synthesis with the per-bank valid-vector decode of
run r31, the floorplan that pairs the banks where their read data first meet
(r31), the clock tree stage of run r32 (skew limit 35 ps, a delay buffer
ahead of any SRAM clocked before the register mean) and the 60 ps setup margin
of run r33 on the registers behind the write-band SRAMs, by ``make c0-final``
at 8 threads in the working build. ``signoff run signoff/vct-c0.toml
--record`` then signed it off whole and wrote C0's rows of runs/signoff.csv.
It ended with SIGNOFF PASS vct-c0 (29 passed; not applicable: antenna,
rebuilt, levels, faults, record) in 18 min 29 s. Every C0 project check
passes, ``c0_route_overflow`` among them, so its pending row is removed.

::

   figures: bench_cycles_per_block=2.01 synth_cells=76236 die_area_um2=46489 core_area_um2=45355 cell_area_um2=14074 wire_length_um=6.2023e+05 power_mw=126.41 period_ns=0.667 setup_slack_ns=0.008971 hold_slack_ns=0.008333 ...
   SIGNOFF PASS vct-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   check c0_floorplan, c0_p2_reserve, c0_slvt_share, c0_spare_check, c0_utilization: PASS
   check c0_scan_shift, c0_power_sources, c0_route_overflow: PASS
   route overflow: pass  no gcell edge over capacity
   check c0_scan_shift_final, c0_vector_decode, c0_vector_decode_final, c0_equivalence: PASS
   p2 reserve: pass  setup slack 186.7 ps into the P2 select (at least 150 ps)   (routed, sign-off extraction)

Results
-------

.. table:: C0 before (r29) and after (sign-off figures unless stated)

   ================================================  =========================  =========================
   figure                                            r29                        r34
   ================================================  =========================  =========================
   setup SS / TT / FF, ``func``                      +6.8 / +67.8 / +98.9 ps    +9.0 / +70.6 / +101.0 ps
   setup SS, ``shift``                               +6.91 ns                   +6.97 ns
   hold FF / TT / SS                                 +9.1 / +15.9 / +29.5 ps    +8.3 / +12.6 / +24.5 ps
   worst path out of an SRAM, SS                     +31.3 ps                   +76.4 ps
   ``clk`` insertion SS / TT / FF                    264.3 / 196.9 / 158.8 ps   229.0 / 170.9 / 138.5 ps
   ``pclk`` insertion SS / TT / FF                   149.6 / 111.8 / 90.3 ps    81.0 / 60.5 / 49.0 ps
   ``pclk`` buffers, levels (tree builder)           33, 7                      8, 3
   clock skew, port skew                             28.9, 19.5 ps              27.1, 18.1 ps
   SRAM clocks against the register mean, SS         -1.7 to +19.1 ps           +3.7 to +28.8 ps
   power at TT, workload run                         125.5 mW                   126.4 mW
   clock, sequential, combinational power            10.9, 24.2, 10.4 mW        11.5, 24.2, 10.7 mW
   static drop, VDD / VSS                            0.61 / 0.57 %              0.52 / 0.52 %
   global-route overflow, gates 2 / 4 / 6 rows       0 / 3 / 0 edges            0 / 0 / 0 edges
   router markers, DRC, LVS                          0, pass, pass              0, pass, pass
   P2 select reserve, placed / routed                195.4 / 183.2 ps           207.1 / 186.7 ps
   spares, farthest logic cell                       1.92 %, 11.7 um            1.88 %, 12.4 um
   cells synthesized / placed                        75,580 / 89,161            76,236 / 90,742
   flip-flops on the scan chains                     16,682                     16,826
   mutants caught, all / control                     29 of 30 / 20 of 20        29 of 30 / 19 of 20
   ================================================  =========================  =========================

The SRAM window and the paths out of the SRAMs were read with
``scripts/sram_clock_paths.tcl`` and ``scripts/sram_read_paths.tcl`` on the
extraction of a sign-off timing run of the same layout (its final DEF is byte
for byte this one's, 7a004a9f...). Every macro is clocked within the
specification's window, and the scan shift passes on 16 chains (91 flip-flops
on chain 0, 1,115 or 1,116 on chains 1 to 15, the same after the tree).

Margin
------

The worst setup path at SS is ``candidate_data[257]`` into
``u_candidate_input/entry0[257]``, +9.0 ps, and the candidate input port holds
the first 30 paths. It is not A0's +13.8 ps, and the paths show what holds
it. The sign-off launches a port at the late clock arrival of the register
nearest the mean (247.7 ps at SS) and captures at the endpoint's early
arrival (207.9 ps), so 40 ps of the budget go to the early and late derates
on a tree of about 230 ps, with no credit for the part both share. The same
spread falls on hold at FF, so each candidate input carries two hold
buffers ahead of its port buffer (23.7 and 29.6 ps on the worst path), and
the port path takes 145 ps of the remaining 192 ps. The layout without the read margin
had +11.9 ps (``C0_READ_MARGIN=0``), and on r29's placement
the tree of r32 gave +17.5 ps. In run r33 these paths moved by 3 to 14 ps
with every change of the repairs behind the tree, in their hold and input
buffers. A0's candidate paths were not read again.

Power
-----

Power rose by 0.9 mW against r29. The decode change saved 0.8 mW (r31:
124.7 mW), the unpadded tree costs 1.0 mW of clock power, because the tree
builder makes 681 leaf buffers for ``clk`` at a limit of 35 ps against 576 in
r29, and the read margin 0.5 mW of combinational power in the multiplexers
it sizes up. C0 stays under its goal of 140 mW.

.. table:: Power at TT on the workload run, sign-off (mW)

   ===========================================  ======  =======  =============  =====
   layout                                       total   clock    combinational  run
   ===========================================  ======  =======  =============  =====
   r29, as released in 1.3                      125.5   10.9     10.4           r29
   r31 decode, r29's tree                       124.7   10.6     9.9            r31
   r31 decode, r32's tree, no read margin       125.9   11.5     9.9            r34 trial
   r31 decode, r32's tree, read margin (kept)   126.4   11.5     10.7           r34
   ===========================================  ======  =======  =============  =====

Not done or not met
-------------------

* Setup at SS is +9.0 ps, under A0's +13.8 ps, on the candidate input port,
  for the reason above.
* Power rose by 0.9 mW instead of falling. The tree's leaf count was not
  tuned (the tree command's sink clustering settings were left at their
  defaults).
* In this whole run the mutant that holds ``~fill_valid`` at 1 in the read
  band's ``empty`` (control logic) ended as a survivor: its equivalence proof
  was cut short after about 13 s. In the sign-off's mutants group run alone
  (``make c0-mutants``, r31) the same mutant was proved equivalent. The
  mutants group passes (29 of 30 and 19 of 20).
* The valid vectors are still not beside their macros (run r31).
