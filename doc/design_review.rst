Design review
=============

The plan was reviewed independently before design work, from the
requirements and the plan alone. Each finding below was
shown with a failing case, and the plan was fixed before the RTL. A second
set of cases (S1 to S6) came from a later reading of the plan and the
requirements, with nothing run. The last column names the test or run that
covers each finding, and says so where none exists yet. The rows of derivative
D0 (D1 to D3) were worked from D0's floorplan, the plan and the first
placement of run r36, while that run's layouts were being built, and before
any of them was judged.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Port use counted by stage: a landing two cycles behind reads before the older store and finds nothing to forward (confidence 900 lost to 500).
     - high
     - Port rule in edges (P0 waits while an older same-bank landing is in P3); bypass from P3, then P4, then the read register; match flags in P1.
     - Murphi pipeline model (landings 1, 2 and 3 cycles apart); bench run ``collisions``; write-band unit bench
   * - R2
     - The valid vector was read only in P1: a cleaned bank drained stale words, and a forward kept a stale empty bit.
     - high
     - The drain reads the valid bit with each word and sends zeros for an empty position. Every forward carries valid.
     - Murphi models; bench run ``collisions`` (498 empty positions of reused banks drain as empty)
   * - R3
     - At a stripe end the last 8 rows never drained, out-of-field landings were kept, and the next stripe deadlocked.
     - high
     - H is a register, out-of-field landings are dropped and counted, the remaining rows drain in order, and the next stripe starts once the stripe has drained.
     - Murphi protocol model; bench run ``stripes``
   * - R4
     - A one-domain reset depended on earlier handshake traffic, and a write reported with an error took effect.
     - high
     - Both ends of the handshake reset on either reset; the core reloads the configuration after either reset; an access that ends in an error has no effect; minimum reset length 20 ns.
     - bench run ``resets`` (three seeds, one from a random start state); APB unit bench (2,412 reset scenarios a seed)
   * - R5
     - B0's spare gates in the P2 select need about 140 ps against a reserve of 40 ps.
     - high
     - Select formed as greater or (equal and hook) with a kept tie-low hook, single-load select net, 150 ps reserve in A0, dedicated spare cluster.
     - project script ``p2_reserve`` on the placed layout (207.6 ps, r16) and on the routed layout with the sign-off's extraction (203.0 ps at SS, r16); after the B0 ECO the select keeps 104.1 ps at SS with eight spare gates in its path (r19).
   * - R6
     - 14 um write-band channels lost every row to halos, and the valid-vector flops spilled 100 um away.
     - high
     - Channels of 18 um and 22 um, pairs back to back with halos only.
     - floorplan check in CI
   * - R7
     - The whole 3 % static drop was given to the block, though the top's drop adds to it.
     - high
     - The block takes 1.5 % and the top 1.5 %, stated in the integration notes.
     - sign-off ``ir`` at the 1.5 % limit, fed only where the top's M8 straps cross the M7 pins (every 21.6 um a rail): 0.83 % on VDD and 1.04 % on VSS in r17, after the M7 pins were doubled in number and the M5 straps in density. The M8 pitch and offset stand in the integration notes.
   * - R8
     - The clean-bank wait at admission cost 272 cycles a row.
     - medium
     - The clean-bank check sits at P0, and the landing queue covers the wait.
     - bench run ``workload`` (2.01 cycles a block)
   * - R9
     - L = 5 to 7 gives 2 cycles a block, not 8/L.
     - medium
     - Only L = 4 and L = 8 are built, chosen by the placed cell count.
     - run record r01
   * - R10
     - The window of column 0 held the previous row's column 255, and rows -1 and H read stale banks.
     - medium
     - A read-only slot loads column 0 at each row start; neighbours outside the stripe are marked empty from the block's position.
     - bench run ``stripes``
   * - R11
     - A 28 um spare grid gave 0.95 % of cell area against 1.5 %.
     - medium
     - Cluster count from area, grid of at most 16 um.
     - project script ``spare_check`` (1.93 %, 12.2 um, r06)
   * - R12
     - The south region held 63 % of the cells while the rest of the core stood at 18 %.
     - medium
     - Select, update and vector FIFO east of the read band; lane rows at 55 % at synthesis.
     - floorplan check in CI (row density 50.8 % south of the read band)
   * - S1
     - Forward and backward fields alternate, so a backward candidate (-32) was scored against the forward track (+32).
     - high
     - The DMA returns the records of the previous field of the same direction; the specification says so.
     - bench run ``directions``
   * - S2
     - The last 8K stripe is 128 blocks wide, but the width was fixed at 256, so rows were misread.
     - high
     - Stripe width is a field of ``CONFIG``, used for the column count, edge neighbours, landing limits, fill and drain.
     - bench run ``stripes`` (a 128-column stripe between two of 256)
   * - S3
     - A period of (0,0) marked every exact match as an alias.
     - high
     - Period (0,0) turns the alias test and the freeze off; a match within 2 quarter-pels is never an alias.
     - bench run ``periodic``
   * - S4
     - A configuration load, or ``presetn`` alone, changed H in mid-stripe, so the last rows never drained.
     - high
     - The configuration is pending until the next stripe start, and the stream ports stay closed after a core reset until the reload.
     - bench runs ``resets`` and ``stripes``
   * - S5
     - An asynchronous reset assertion reached the data inputs of synchronous-reset flops at any time, so flops reset on different edges during a drain.
     - medium
     - The reset synchronizer synchronizes assertion as well as release, and the synchronized reset is timed to every flop.
     - sign-off ``slack`` and ``crossings`` (r06)
   * - S6
     - The ``candidate_ready`` budget (212 ps) left out a clock tree that started on the far edge.
     - high
     - ``clk`` enters on the west edge beside the candidate registers, and the budget counts from the mean clock arrival.
     - sign-off ``slack`` and ``clocks`` on the routed layout (r06: port skew 20.2 ps)

Release 1.0 was read again after it landed, and three weaknesses were found
in its own checks. They changed no design file.

.. list-table:: Findings after release 1.0
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A listed miss passed at any figure: ``route_overflow`` would have passed with 700 edges, or with an edge short of its real tracks.
     - medium
     - Each pending row starts with its bound, the check prints its figures, and a miss passes only within the bound.
     - ``scripts/pending_bounds_bad.sh`` in ``make checks`` (one more edge, two tracks over, short of real tracks, no bound, no figure: each fails)
   * - V2
     - The B0 layout netlist had no equivalence proof: two registers carried names that the B0 synthesis did not know, and the search gave no answer.
     - medium
     - The check renames a copy of the netlist from ``eco/b0_register_map.txt`` and proves it against the B0 RTL and, paired by name, against the B0 synthesis.
     - ``make b0-equivalence`` (exit 0, r23) and ``make b0-equivalence-bad`` (a wrong map ends in a difference)
   * - V3
     - The claim that the lost-ready mutant is invisible under full-length resets rested on a proof outside the repository.
     - low
     - The proof is committed with the real reset synchronizer, status registers and admission in the miter.
     - ``tests/unit/candidate_input/run.sh`` (PASS by induction over 4 steps, each task's time printed against its 480 s limit) and ``run.sh --bad`` (fails at steps 5 and 4 with single-edge resets), in ``make mutant-proof``. Until release 1.6 the proof ran abc pdr and timed out on a slower machine (run r39).

Stepping C0's plan and RTL were reviewed independently, from the
requirements, the C0 plan and the change. Three findings were
shown by runs: C1 and C2 by static timing of a C0 layout from before sign-off,
at SS and FF, and C3 by the twelve bench runs of the C0 design file, on the C0
sources and on a copy with a widened SRAM enable. C4 and C5 come from
reasoning only, C4 with figures read from the Liberty and from A0's power
report. No finding was of high severity, and no functional fault was found in
the change.

.. list-table:: Findings of the C0 review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The SRAM gate's enable pin had less than half the setup margin of A0's ``ce_in``: +40.7 ps at SS on write bank 6, against +85.9 ps in A0. Two hold buffers of 46 ps, inserted for the macro's ``ce_in``, sat ahead of the inverter that drives both pins, while the enable pin itself had at least +87 ps of hold at FF.
     - low
     - The clock tree stage gives every ``ce_in`` a buffer of its own (``sram_enable``), kept through repair, and puts the macro's hold delay behind it, so no hold buffer lies ahead of a gate's enable. The enable and ``ce_in`` stay one signal. Closed.
     - runs r28 and r29 (worst enable setup at SS +62.5 ps in r25, +80.3 ps in r29, sign-off extraction); ``make c0-equivalence`` (layout netlist equal to the C0 RTL)
   * - C2
     - The plan said that the macro's clock arrives as in A0. Each gate hangs on the net that feeds the nearest leaf buffer, and the macros were clocked about 20 ps later than in A0 at SS (287 to 317 ps against 266 to 294 ps). The worst path from ``rd_out`` fell from +68.3 ps to +42.3 ps.
     - low
     - The specification sets the macro clock window at 5 ps before to 30 ps after the register mean at SS, from the worst paths into and out of the macros (Clocks and resets, and SRAM clock gate under Stepping C0). Each gate has a buffer of its own, moved one level up the tree where the placement estimate clocks its macro more than 25 ps late. Closed.
     - runs r28 and r29 (r29: macros -1.7 to +19.1 ps from the register mean at SS, worst setup into a macro +79.9 ps and out of one +31.3 ps, worst hold into one +13.1 ps at FF)
   * - C3
     - An SRAM enable wider than the accesses changes no output. With the drain term clocking a draining bank in every cycle of back-pressure, all twelve runs passed, and run ``stalls`` (seed 1) read 2,167 words in the write band where 1,325 are needed.
     - medium
     - A checker holds every chip-enable cycle of every bank to its reason (landing read, store, drain read, fill or window read) and fails the run on any other, and on an access that is due but not enabled.
     - ``make c0-access-check`` (12 runs pass, 41,928 accesses on the workload, each with its reason) and ``make c0-access-check-bad`` (the widened enable fails 5 of the 12 runs, which the bench passes)
   * - C4
     - The power budget costed the gates as ``ICGx1_ASAP7_75t_R``, though the layout builds ``ICGx8DC_ASAP7_75t_L``, and left out both the gated clock net's switching and A0's 22 ``sram_clock`` buffers, which C0 removes.
     - low
     - ``c0/power_budget.py`` reads the gates' cell from the C0 layout netlist, or names the floorplan's cell where no netlist is given, costs it from the Liberty, charges each macro clock net on its accessed edges only and credits A0's buffers (0.596 mW). Since run r29 the layout keeps the buffers in front of the gates, and the script then credits only the change of their load (0.309 mW on the r45 netlist).
     - ``make c0-power-budget-check`` (saving 77.86 mW, C0 expected 124.6 mW on the r45 netlist and A0's r47 power report); the power by group of runs r25 and r29
   * - C5
     - The SRAM gates' test enable is ``test_mode``, so their enables and latches are open in every test mode, and scan cannot find a fault there, such as an enable stuck at 0. The plan did not say so.
     - low
     - The plan states that these enables are covered by the functional bench and the access check only (Clock gating and scan).
     - ``make c0-bench`` and ``make c0-access-check``

Derivative D0 changes the outline, the floorplan, the pin windows and the
supply feeds, so its plan was reviewed again with concrete cases: pin counts
against each edge at the layer pitch, the candidate port's 212 ps, the P2
select reserve, the static drop with fewer feed points, spare reach, the rows
beside the read band and the south region's density. The cases were counted on
the D0 floorplan and on the first D0 placement, with the project's own checks
and the static timer at SS on placement parasitics. Most cases held, and the
three that failed are below. Only D3 needed a change of the floorplan. The
static drop was estimated, not run, until run r36's sign-off.

.. list-table:: Findings of the D0 review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - D0's sign-off configuration takes its supply feeds from ``signoff/vct-d0.sources.toml``, which the project neither holds nor writes. The only rule writes A0's list from A0's layout, whose 31 pins a rail (x up to 165.75 um) and VDD straps up to 264.6 um lie partly outside D0's die of 160.38 um x 256.5 um. D0's own pins with the same straps give 29 M7 pins and 12 M8 straps a rail, 348 feed points on VDD and 348 on VSS (A0: 403 and 372).
     - medium
     - A D0 rule writes D0's list from D0's placed layout with the same strap pitch and offsets, and D0's checks compare the committed list with it, as A0's checks do.
     - power sources check on D0's placed layout (``make d0-checks``) and sign-off ``ir``, runs r36 and r37 (0.59 % VDD, 0.67 % VSS in r37)
   * - D2
     - The floorplan check's scan enable rule fails on D0's placed layout: ``scan_en`` reaches 16,590 of 16,878 shift pins. Timing-driven global placement put a ``CKINVDCx20_ASAP7_75t_L`` into the ``scan_en`` tree ahead of 288 shift pins (valid vector of write bank 12 and the landing queue), and the rule follows only ``BUF``, ``INV`` and ``HB`` cells. The same placement of C0 has no such cell there and passes.
     - low
     - The rule also follows clock buffers and inverters. D0 keeps the ``-skip_io`` placement (run r36), whose layouts have no clock cell in the ``scan_en`` tree. The rule compares the shift pins reached with the flip-flop count, and spares and clock gates add 52 pins, so it does not fail on a layout with a few shift pins cut; the scan shift check does, since every chain must shift.
     - D0's floorplan check (``scan_en`` reaches 16,878 shift pins in r37) and the scan shift check on the placed and final layouts, runs r36 and r37
   * - D3
     - The south pins take A0's x scaled by 160.38 / 170.478 and rounded to M5 tracks each on its own, which sets 13 pairs one track apart (0.048 um, such as ``apb_pwdata[14]`` and ``apb_pwdata[15]``, ``scan_out[1]`` and ``scan_out[12]``), while no two pins of A0 on any edge stand closer than 0.096 um. The pairs meet the M5 spacing of 0.024 um, but the top and the block's router see a denser pin row than A0's.
     - low
     - The floorplan places the south pins in A0's order at least two tracks apart, moving a pin by one track where the rounding closes a pair.
     - D0's floorplan check (pins closer than 0.096 um along an edge: 0 in r37, 13 on r36's floorplan; a pin moved one track toward its neighbour fails it in ``make d0-bad-inputs``), run r37

The plan of steppings C1 and D1 was reviewed before the change was built,
from the plan, the C0 RTL and the C0 run records. Its four findings are
below.

.. list-table:: Findings of the C1 and D1 review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A write to a core address leaves the APB end as a read request unless it is a ``STATUS`` clear, so a new core register would never receive its data, and sending the write as a clear would clear ``SYNC_ERROR``.
     - high
     - The bit is carried in ``CONFIG``, on registers that exist at both ends of the configuration load.
     - C1 bench runs ``periodic`` and ``apb`` (the bit written, read back and seen by the core, ``STATUS`` unchanged by a ``CONFIG`` write), which fail on C0's sources (``make c1-bench-bad``), and the equivalence of each layout netlist with the C1 RTL, runs r40 to r42
   * - E2
     - 0x014 is unlisted and the bench writes all ones there and expects 0, so a register there would change C0's visible behaviour.
     - medium
     - 0x014 stays unlisted. The C1 bench adds bit 8 to ``CONFIG``'s mask and runs the periodic cases with the bit at 0 and at 1.
     - C1 bench on the C1 sources (0x014 written with ones reads 0 in every run; periodic cases at 0 and at 1) and the sign-off's mutants of the C1 RTL (29 of 30, the survivor proved by ``make c1-mutant-proof``), runs r40 to r42
   * - E3
     - ``u1_alias_hit`` in the track update was C0's worst path in run r32 (+17.5 ps at SS), and B0's patch cost 76 ps in run r19, so a spare gate there misses setup.
     - medium
     - The gate goes at the D input of ``s2_periodic``, which feeds only the freeze term.
     - slack into ``s2_periodic``'s D pin before and after the ECO, run r40 (C1: 336.1 to 287.2 ps at SS, 45.3 to 43.1 ps hold at FF; D1: 322.8 to 274.2 ps, 41.9 to 39.2 ps; ``u1_alias_hit`` unchanged), and the sign-off timing of C1 and D1 (runs r40 and r42)
   * - E4
     - A bit reset by ``rst_n`` would turn freezing back on after a core reset before firmware could write it again.
     - low
     - The bit lives in ``CONFIG`` and returns to the core with the reload.
     - C1 bench run ``periodic`` (``rst_n`` alone while the bit is 1, then a periodic stripe with no frozen vector; ``presetn`` alone, after which the bit reads 0 in the first cycle) and the ``resets`` runs with the bit at 1, runs r40 to r42

The two-slot P0 that C1 and D1 had first, in which the second slot's landing
could leave ahead of the first, was reviewed from the requirements and the
plan alone, with a cycle model and a functional model of the write band of the
reviewer's own, while its RTL was being written. L1 to L3 are its findings. L4
was found by a directed case of the write-band unit testbench while the RTL
was written. L5 and L6 were shown later with the project's cycle model, and
the landing path of every stepping was changed at commit d8497b4 for them.
Since then P0 keeps two slots in every stepping, landings leave it in block
order, and the first slot's landing can be held for a cycle (*Tracker
specification*, sections Write band and the read-modify-write, and
Throughput).

.. list-table:: Findings on the landing path
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A second slot that holds its valid-vector group from the cycle it was loaded misses a store to the same word: A (bank P, word w, confidence 5), then four landings into bank Q, then B (P, w, confidence 3) passing a waiting Q landing 4 cycles after A. B reads a held 0 and replaces A, and B is drained.
     - medium
     - The group is read from the flip-flops in the cycle in which a landing leaves P0, at its own bank and column, and no slot holds a group. Since d8497b4 every landing leaves from the first slot.
     - The data check of the Murphi landing-pipeline model, the bench runs ``collisions`` and ``workload``, and the write-band unit bench
   * - L2
     - Passing on every port wait pairs a passed landing with the next one into its bank: X Y X Y Z Y in turn, which one slot runs at one landing a cycle, takes 5 cycles for 4, and the bench's rate stripes with odd columns one row down take 76 and 321 cycles a row against 61 and 257.
     - medium
     - C1's second slot went first on a port wait of the first, and also where the first would leave right behind a single landing into its bank. That rule was replaced at d8497b4 (L6), and no landing passes another.
     - ``make landing-model`` and the bench's landing-rate runs on every stepping, with odd columns one row down in one phase and even columns in the other
   * - L3
     - The plan gave no value for the row registers at a stripe start: after H = 1080 bank 0 holds 1080, so block (0, 0) of the next stripe would wait for a clean bank forever.
     - low
     - Every row register returns to its bank number once the stripe's last row has drained, as after a reset, which C0's RTL does.
     - C1 bench run ``stripes``, with its own case and then the rate stripes (several stripes in a row each)
   * - L4
     - On a short stripe sent straight after another, the next stripe's landing into row 3 passed the waiting stripe-last landing and was stored in the bank that still held the old row 3, so a wrong word was drained.
     - high
     - A stripe-last landing in the first slot was never passed. Since d8497b4 no landing passes another.
     - The write-band unit bench, which checks that landings leave P0 in block order
   * - L5
     - A landing that reached the landing queue in the cycle in which the head was taken went into the store, so the head stood empty for a cycle. At a stripe start that gap put a landing 3 cycles behind another into its bank, and in A0 to D0 every later landing then waited in turn: stripes with even columns one row down took 89.5 and 383.5 cycles a row at W = 60 and 256, against 61 and 257.
     - medium
     - The queue passes such a landing straight to its head when the store is empty, in every stepping, and P0 issues with the hold (L6).
     - The bench's landing-rate runs on the A0, B0, C0 and C1 sources, and ``make landing-model``
   * - L6
     - C1's second slot could go first only with a landing that was ready. Where it held a drop, a row-last landing or a landing into the first slot's bank, the first slot's wait moved every later landing and the waits repeated: stripes of one row down, own row, one row down and a drop in turn took 73 and 318 cycles a row, where C0 took 62 and 258.
     - medium
     - C1's pass rule is gone. Every stepping issues from P0 in block order and holds the first slot's landing for a cycle under the four conditions of the hold (*Tracker specification*, section Write band and the read-modify-write).
     - The bench's landing-rate runs on every stepping's sources (W + 1 cycles a row for both stripes above, 69 at W = 60 for a stream with 8 port waits a row), the write-band unit bench's hold cases (a hold where all four conditions are met, and none where one fails), and ``make landing-model``
