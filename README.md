# Pitchstone-VCT tracker

`vct` is the temporal vector-consistency tracker of an 8K frame-rate
converter. For each 4x4-pixel block of a stripe it scores the motion
estimator's eight candidate vectors against the tracks that the previous frame
of the same direction projected into the block's neighbourhood, keeps the most
consistent one, updates the block's track and projects it forward for the next
frame. It is one flat ASAP7 block at 1.5 GHz with 22 single-port SRAMs of
256 x 64 bits and eight evaluation lanes.

## Steppings

| stepping | what it is | sign-off with the release bars | signed off in full |
|---|---|---|---|
| A0 | the first layout, RTL frozen at commit 7b2d4c2 | SIGNOFF PASS (vct-a0) | no: `route_overflow` is a listed miss |
| B0 | a metal-only ECO of A0 that adds the flip-count tie-break and the sticky `STATUS.FROZEN` bit | SIGNOFF PASS (vct-b0) | no: B0 keeps A0's routes, and with them `route_overflow` |
| C0 | a full-layer respin in A0's footprint with B0's function as ordinary logic and a clock gate on every SRAM, 125.5 mW on the workload against A0's 201.9 mW | SIGNOFF PASS (vct-c0) | no: `c0_route_overflow` is a listed miss |

No stepping is signed off in full. Each passes the whole sign-off, and every
project check passes except the global-route overflow check of its layout:
A0's global routing leaves 2 gcell edges over their derated capacity by one
track each, C0's 3, none short of real tracks, and detailed routing of every
layout ends with no marker. Each of those checks stands in signoff/pending
and passes only within the bound at the start of its row. C0 is the stepping
for volume.

![Routed block](doc/images/routed_small.png)

## Targets and results

A0 figures are from run r20 and B0 figures from run r21 (see
[runs/](runs/runs.rst)), whole sign-offs of the same layouts that the release
runs r22, r24 and r26 rebuilt and signed off again, and C0 figures from run
r29, a whole sign-off of the C0 layout of release 1.3, unless the row says
otherwise.
Paths that touch an SRAM are timed with its typical view only, so those
slacks and the IR drop are estimates.

| target | limit | A0 | B0 | C0 |
|---|---|---|---|---|
| core clock at SS, setup (routed, extracted) | 667 ps, slack at least 0 | +13.8 ps (TT +79.1, FF +106.0) | +13.8 ps (TT +78.8, FF +106.4) | +6.8 ps (TT +67.8, FF +98.9) |
| shift mode at SS, setup | 10 ns | +6.96 ns | +6.96 ns | +6.91 ns |
| hold at FF, TT and SS, both modes | slack at least 0 | +6.0, +12.6, +19.1 ps | +6.4, +12.4, +19.7 ps | +9.1, +15.9, +29.5 ps |
| slew, capacitance, fanout at every corner and mode | Liberty and SDC limits | none over | none over | none over |
| throughput, sustained workload (bench `test=workload`) | at most 3 cycles a block | 2.01 | 2.01 | 2.01 |
| P2 select reserve (routed, SS, project script) | at least 150 ps in A0 | 195.3 ps (r22; 205.8 ps placed) | 104.1 ps left after the ECO (r19) | 183.2 ps with the tie-break in the select (195.4 ps placed) |
| outline | 46,490 um2, 1.6:1 | 170.478 x 272.7 um, 46,489 um2 | as A0 (frozen) | as A0 (frozen ports, pins, pin order, outline) |
| static IR drop per rail, fed at the top's M8 crossings | 1.5 % (the block's share of 3 %) | 0.83 % VDD, 1.04 % VSS | 0.83 % VDD, 1.04 % VSS | 0.61 % VDD, 0.57 % VSS |
| routing layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | as A0 | as A0 |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| global-route overflow (project script) | none | **2 edges, 1 track each (open, bound in the pending list)** | A0's routes | **3 edges, 1 track each (open, bound in the pending list)** |
| cells added, moved or resized by the ECO | none | | none (frozen check) |  |
| base layers against A0 (project XOR) | no difference | | equal on every layer below M1 (r19) |  |
| scan shift (project script) | 16 chains | 16 shift (91 and 15 of 1,106) | 16 shift, chain 10 now 1,107 (r19) | 16 shift after the tree, chain 15 now 1,107 |
| four-state check (project script) | no control output unknown | pass | pass (r19) | pass |
| equivalence with the RTL (project script) | proved | proved | synthesis and layout proved (r23, layout with the register map) | synthesis and layout proved |
| SLVT share of cells (project script) | at most 25 % | 0 % | as A0 | 0 % |
| spare clusters (project script) | 1.5 % of cell area, 20 um | 1.90 %, 11.4 um (r22, placed) | 1 flip-flop and 62 gates used (r19) | 1.92 %, 11.7 um (placed) |
| mutants caught, all / control logic | 85 % / 70 % | 29 of 30 / 20 of 20, the survivor proved invisible under full-length resets | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 |
| coverage, lines / branches | 90 % | 99.7 % / 99.7 % | 99.7 % / 99.7 % | 99.7 % / 99.7 % |
| port registers from the mean clock arrival, every corner (sign-off goal) | 30 ps | 16.7 ps | 16.7 ps | 19.5 ps |
| SRAM clocks against the register mean at SS (project script) | C0: 5 ps before to 30 ps after | | | -1.7 to +19.1 ps |
| power at TT on the workload run (sign-off) | C0 goal: at most 140 mW | 201.9 mW | 201.9 mW | 125.5 mW |
| SRAM enables held to their accesses (project script) | every access with its reason | | | 12 runs pass, a widened enable fails |

## Release

Release 1.3 is commit 6f09fe0. Run r30 ran `make signoff` on a clean
checkout of that commit, beside the lock folder, with `build/` linked to an
empty folder: it rebuilt A0, B0 and C0 to GDS (A0 and B0 byte for byte the
layouts of r17 and r19, C0 that of r29), ran every project script and the
whole sign-off of each stepping with `--release`, and ended with exit 0 in
1 h 15 min 57 s, SIGNOFF PASS for vct-a0, vct-b0 and vct-c0. Every own check
passed except `route_overflow` and `c0_route_overflow`, each within the bound
of its pending row. `make views-all` in the same build then built and read
back the hand-off views of all three steppings (exit 0, 12 min 38 s). CI's
`.ci/run` on a clean clone of the same commit, with an empty environment,
passed in 24 min 28 s. Later commits add only documents and run records.

Release 1.2 was commit 2a0e1b6. Run r26 ran `make signoff` on a clean
checkout of that commit, with `build/` linked to an empty folder: it rebuilt
A0, B0 and C0 to GDS (byte for byte the layouts of r17, r19 and r25), ran
every project script and the whole sign-off of each stepping with
`--release`, and ended with exit 0 in 1 h 10 min 31 s, SIGNOFF PASS for
vct-a0, vct-b0 and vct-c0, with C0 at 125.4 mW against its 140 mW goal. Every
own check passed except `route_overflow` (A0, and B0 with A0's routes) and
`c0_route_overflow` (C0), each within the bound of its pending row. So each
stepping is signed off by the sign-off command, and none in full, because of
those listed misses.

Release 1.1 was commit 29ef9e7. Run r24 ran `make signoff` on a clean
checkout of that commit, with `build/` linked to an empty folder: it rebuilt
A0 and B0 to GDS (byte for byte the layouts of r17 and r19), ran every project
script and the whole sign-off of each stepping with `--release`, and ended
with exit 0 in 57 min 36 s, SIGNOFF PASS for vct-a0 and for vct-b0. Every own
check passed except `route_overflow`, which stayed within the bound of its
pending row.

Release 1.0 was commit 3c4df90 (run r22). CI's `.ci/run` passed on a clean
clone of d60547d with an empty HOME in 26 min 25 s.

## Steppings and their sources

The three steppings are built from one tree, each from its own sources, so
that make can rebuild A0 byte for byte while B0 and C0 change.

| stepping | sources | layout | sign-off configuration |
|---|---|---|---|
| A0 | `rtl/` (frozen), `design.json` | `flow/` from synthesis, in `build/vct` | `signoff/vct.toml` |
| B0 | a copy of `rtl/` with `eco/b0_rtl.patch` applied, `eco/b0.design.json` | `flow/b0_eco.tcl` on A0's routed database, in `build/b0` | `signoff/vct-b0.toml`, frozen against A0 |
| C0 | the files of `c0/rtl/` in place of theirs in `rtl/`, `c0/c0.design.json` | `flow/` with the floorplan and clock tree of `c0/flow/`, from synthesis, in `build/c0` | `signoff/vct-c0.toml`, with A0's boundary frozen |

B0 is a patch because it is a metal-only change of A0's layout, and the patch
is what the ECO implements. C0 is a full-layer respin, so it has real
sources. Only the six files that differ are in `c0/rtl/`, and
`c0/c0.design.json` takes the others from `rtl/`, so a reader sees C0's whole
change as a diff against A0. C0's make targets are in `c0/c0.mk` (bench,
access check, power budget, front sign-off) and `c0/c0_layout.mk` (layout and
own checks). B0 and C0 are judged by B0's bench and cases.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It checks the reference model and regenerates the committed cases, runs the
sign-off groups that need only the sources (lock, design, bench), the mutants
and coverage, builds the A0 layout at full size to the final database and
GDS, proves the last netlist equal to the RTL, runs the project's own layout
checks (floorplan, P2 reserve, SLVT share, spares, utilization, scan shift,
supply feeds, global-route overflow), the early sign-off on the placed DEF,
the routing and slack checks on the routed DEF, and the P2 reserve on the
routed layout.

CI lays out A0 only, because A0 is the stepping that B0 and C0 are frozen
against and its layout with every own check fits CI's time limit. B0 and C0
are laid out and signed off by `make signoff`, which took 76 minutes in run
r30.

`make signoff` rebuilds A0, B0 and C0 and runs the whole sign-off of each with
every project script. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make place`, `make final` | A0 to synthesis, placement, GDS |
| `make b0` | the B0 ECO on A0's routed database, to GDS |
| `make b0-rtl`, `make b0-tb`, `make b0-bench` | the B0 copies of RTL and bench, and the B0 bench runs |
| `make views`, `make views VARIANT=b0 VIEWS_FROM=build/b0/final` | hand-off views: GDS, LEF, netlists, Liberty and SPEF at SS, TT and FF, SDC per mode and corner |
| `make views-check`, `make views-bad` | the views read back, and that check failing on bad inputs |
| `make xor XOR_B=build/b0/final/vct.gds` | base-layer XOR of two streams |
| `make checks`, `make bench-xcheck`, `make equivalence` | the project's own checks of A0 |
| `make b0-equivalence`, `make b0-equivalence-bad` | the B0 synthesis and layout netlists against the B0 RTL, and the layout check failing with a wrong register map |
| `make c0-final`, `make c0-checks`, `make c0-equivalence` | C0 to GDS, its own layout checks, its netlists against the C0 RTL |
| `make c0-bench`, `make c0-access-check`, `make c0-access-check-bad` | B0's bench runs on the C0 sources, every SRAM access held to its reason, and that check failing on a widened enable |
| `make c0-power-budget`, `make c0-power-budget-check` | the expected power of C0 from the access counts, written into the specification |
| `make views VARIANT=c0 VIEWS_FROM=build/c0/final` | C0's hand-off views |
| `make views-all` | the views of A0, B0 and C0 from one build, each read back |
| `make port-skew-bad` | the sign-off's port-register goal failing on a copy of C0 with one port register clocked late |
| `make mutant-proof` | the proof for the surviving mutant, and that proof failing with single-edge resets |
| `make picture`, `make model`, `make bad-inputs` | layout pictures, the Murphi models, each layout check on a bad input |
| `python3 scripts/route_hotspot.py DB` | global-route edges at and over their derated capacity, and the net groups through a window |

`tests/unit/evaluation/run.sh` proves an evaluation lane's total with all
nine tracks valid, split at each track's term and at each level of the adder
tree (about 8 minutes), and `run.sh --bad` shows that proof failing on a lane
with one adder input dropped.

A miss of an own check passes only where signoff/pending lists its key with a
bound at the start of the row, such as `{edges <= 2}`, and the check's printed
figures stay within it (`scripts/run_check.sh`).

Each layout stage removes the databases and reports that it writes before it
runs, and the global-route stage writes `overflow.rpt` with its count of
edges over, 0 included, since the router writes its own report only on
overflow. The overflow check fails on a missing report and on one older than
the clock tree's database, and the routed P2 check on an extraction that
another run or another layout made. `scripts/stale_reports_bad.sh` (run by
`make checks`) shows each of these failing.

A stage is redone when the content of its inputs changes. The project needs
the installed `signoff` command (the sign-off), Verilator, OpenROAD, KLayout,
Python 3, SymbiYosys with z3 and Yices, and the team's synthesis, layout, simulation and
equivalence tools. [tools/](tools/README.rst) names them, their versions and
which step each runs. There is one level, so no flat-timing script is needed.

## Documents

- [Tracker specification](doc/plan.rst): units, pipeline, formats, rules,
  registers, clocks, resets and stepping B0.
- [Tracker interface](doc/interface.rst): ports, handshakes and the outcome
  wherever requests meet.
- [Integration notes](doc/integration.rst): outline, pins, clocks, power
  (with the M8 straps the top must place), scan, spares and views.
- [Design review](doc/design_review.rst): findings and what covers them.
- [Runs](runs/runs.rst): the table of runs and a record of each that decided
  something.

## Open items

- Global routing ends with 2 gcell edges over their derated capacity by one
  track each (r17), where the read and drain multiplexers meet in the middle
  channel. None is short of real tracks, and detailed routing ends with no
  marker. Six attempts are recorded in runs/r08_route_overflow.rst. The row
  in signoff/pending passes only at or under its bound, and
  `scripts/pending_bounds_bad.sh` (run by `make checks`) shows the check
  failing on a report with one more edge.
- The mutant that loses the reset of `u_candidate_input.ready` survives the
  bench and stays in the mutant list. `tests/unit/candidate_input/run.sh`
  (`make mutant-proof`, about 3 minutes) proves that it changes nothing that
  leaves admission and the candidate input while every `rst_n` lasts the
  specification's 20 ns (28 `clk` edges, or 2 edges in test mode), and
  `run.sh --bad` shows it visible after a core reset of a single edge. The
  step from those outputs to the block's ports is reasoned, not proved: they
  are read only inside the compared units.
- C0's global routing ends with 3 gcell edges over their derated capacity by
  one track each (`c0_route_overflow`, bound in signoff/pending), at the west
  end of the mouth between the first two tiers of the middle channel. Six
  floorplan and placement attempts are recorded in runs/r27_c0_hotspot.rst:
  pairing the banks by their multiplexer groups (kept) took 60 % of the bank
  read data out of that mouth, but valid vectors make half of its crossings,
  and with the SRAM clock gates two rows either way the count is 0, so the
  count is set by chance and the channel has no margin.
- C0's `pclk` insertion is 149.6 ps at SS against A0's 93.1 ps: from the same
  tree command, the tree builder gave it seven levels where A0 got three. Its
  port registers lie within 0.8 ps of their mean. The cause was not found.
- C0's worst setup at SS is +6.8 ps (r25: +13.8 ps), on the candidate input
  port, and its worst path out of an SRAM fell from +60.0 to +31.3 ps.
- The global placement of A0 and C0 runs with `-skip_io`, which the layout
  tool's own help says turns its timing and routability aims off. A0 keeps it
  to rebuild as released; a C0 run without it (r27, A5) routed no better.
- The layout checks judge a report's freshness by file times against the
  stage's database. The checks of the placed DEF have no freshness test of
  their own and rely on each stage removing its old files before it runs.
- The B0 tie-break took 38 spare gates and the `FROZEN` bit one flop and 24
  gates, more than the requirements' estimates; both fit the spare clusters.
