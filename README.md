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
| C0 | a full-layer respin in A0's footprint with B0's function as ordinary logic, a clock gate on every SRAM and a valid-vector decode in each write-band bank, 126.4 mW on the workload against A0's 201.9 mW | SIGNOFF PASS (vct-c0) | yes: every project check passes, none is pending |
| D0 | C0's design in a compact outline of 41,137.5 um2 (11.5 % less than C0) at 70.5 % utilization, with A0's ports and pin order | SIGNOFF PASS (vct-d0) | yes: every project check passes, none is pending |

C0, the stepping for volume, and D0, its derivative for a smaller top, are
signed off in full. A0 and B0 pass the whole
sign-off and every project check except A0's global-route overflow check,
which stands in signoff/pending and passes only within the bound at the start
of its row, `{edges <= 2, ...}` (see Open items).

![Routed block, A0](doc/images/routed_small.png) ![Routed block, C0](doc/images/c0_routed_small.png) ![Routed block, D0](doc/images/d0_routed_small.png)

## Targets and results

A0 figures are from run r20, B0 figures from r21, C0 figures from r34 and D0
figures from r37 ([runs](runs/runs.rst)), whole sign-offs of the layouts that
the release runs rebuilt byte for byte (A0 and B0 in r22, r24, r26, r30, r35
and r38, C0 in r35 and r38, D0 in r38), unless the row says otherwise. Paths that touch an SRAM are timed with its typical
view only, so those slacks and the IR drop are estimates.

| target | limit | A0 | B0 | C0 | D0 |
|---|---|---|---|---|---|
| core clock at SS, setup (routed, extracted) | 667 ps, slack at least 0 | +13.8 ps (TT +79.1, FF +106.0) | +13.8 ps (TT +78.8, FF +106.4) | +9.0 ps (TT +70.6, FF +101.0) | +14.9 ps (TT +71.6, FF +98.4) |
| shift mode at SS, setup | 10 ns | +6.96 ns | +6.96 ns | +6.97 ns | +6.96 ns |
| hold at FF, TT and SS, both modes | slack at least 0 | +6.0, +12.6, +19.1 ps | +6.4, +12.4, +19.7 ps | +8.3, +12.6, +24.5 ps | +11.0, +18.1, +23.8 ps |
| slew, capacitance, fanout at every corner and mode | Liberty and SDC limits | none over | none over | none over | none over |
| throughput, sustained workload (bench `test=workload`) | at most 3 cycles a block | 2.01 | 2.01 | 2.01 | 2.01 |
| P2 select reserve (routed, SS, project script) | at least 150 ps in A0 | 195.3 ps (r22; 205.8 ps placed) | 104.1 ps left after the ECO (r19) | 186.7 ps with the tie-break in the select (207.1 ps placed) | 187.8 ps (216.1 ps placed) |
| outline | 1.6:1; 46,490 um2 (D0: 41,200 um2) | 170.478 x 272.7 um, 46,489 um2 | as A0 (frozen) | as A0 (frozen ports, pins, pin order, outline) | 160.38 x 256.5 um, 41,137.5 um2 (limit 41,200), A0's ports and pin order |
| static IR drop per rail, fed at the top's M8 crossings | 1.5 % (the block's share of 3 %) | 0.83 % VDD, 1.04 % VSS | 0.83 % VDD, 1.04 % VSS | 0.52 % VDD, 0.52 % VSS | 0.59 % VDD, 0.67 % VSS |
| routing layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | as A0 | as A0 | as A0 |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| global-route overflow (project script) | none | **2 edges, 1 track each (open, within its pending bound)** | A0's routes | none, with the SRAM clock gates 2, 4 or 6 rows below the clock pin | none |
| cells added, moved or resized by the ECO | none | | none (frozen check) |  | |
| base layers against A0 (project XOR) | no difference | | equal on every layer below M1 (r19) |  | |
| scan shift (project script) | 16 chains | 16 shift (91 and 15 of 1,106) | 16 shift, chain 10 now 1,107 (r19) | 16 shift after the tree, 91 and 15 of 1,115 or 1,116 | 16 shift after the tree, as C0 |
| four-state check (project script) | no control output unknown | pass | pass (r19) | pass | C0's RTL |
| equivalence with the RTL (project script) | proved | proved | synthesis and layout proved (r23, with the register map) | synthesis and layout proved | layout netlist proved against C0's RTL |
| SLVT share of cells (project script) | at most 25 % | 0 % | as A0 | 0 % | 0 % |
| spare clusters (project script) | 1.5 % of cell area, 20 um | 1.90 %, 11.4 um (r22, placed) | 1 flip-flop and 62 gates used (r19) | 1.88 %, 12.4 um (placed) | 1.69 %, 12.3 um (placed) |
| mutants caught, all / control logic | 85 % / 70 % | 29 of 30 / 20 of 20, the survivor proved invisible under full-length resets | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 (r35; r34 counted 19 of 20 after a proof was cut short) | 29 of 30 / 20 of 20 |
| coverage, lines / branches | 90 % | 99.7 % / 99.7 % | 99.7 % / 99.7 % | 99.7 % / 99.7 % | 99.7 % / 99.7 % |
| port registers from the mean clock arrival, every corner (sign-off goal) | 30 ps | 16.7 ps | 16.7 ps | 18.1 ps | 12.3 ps |
| SRAM clocks against the register mean at SS (project script) | C0, D0: 5 ps before to 30 ps after | | | +3.7 to +28.8 ps | -2.1 to +21.7 ps |
| power at TT on the workload run (sign-off) | C0 and D0 goal: at most 140 mW | 201.9 mW | 201.9 mW | 126.4 mW | 124.4 mW |
| SRAM enables held to their accesses (project script) | every access with its reason | | | 12 runs pass, a widened enable fails | C0's RTL |
| valid-vector set logic of each bank (project script) | C0, D0: no net or cell shared with another bank but the reset and the clear's row-done term | 314 nets shared (the bad input) | | none, in synthesis and layout | none, in synthesis and layout |

## Release

Release 1.5 (commit 022ad64) is the last release. In run r38, `make signoff`
on a clean checkout of it, beside the lock folder and with `build/` linked to
an empty folder, rebuilt the layouts of r17, r19, r34 and r37 byte for byte
and gave SIGNOFF PASS for vct-a0, vct-b0, vct-c0 and vct-d0 with `--release`.
Every own check passed except A0's listed miss, within its bound. `make
views-all` and CI passed on the same commit, and later commits add only
documents, run records and the export of PATH in CI's entry, without which CI
started with no environment fails (run r38). [Releases](runs/releases.rst) describes every
release.

## Steppings and their sources

| stepping | sources | layout | sign-off configuration |
|---|---|---|---|
| A0 | `rtl/` (frozen), `design.json` | `flow/` from synthesis, in `build/vct` | `signoff/vct.toml` |
| B0 | a copy of `rtl/` with `eco/b0_rtl.patch` applied, `eco/b0.design.json` | `flow/b0_eco.tcl` on A0's routed database, in `build/b0` | `signoff/vct-b0.toml`, frozen against A0 |
| C0 | the files of `c0/rtl/` in place of theirs in `rtl/`, `c0/c0.design.json` | `flow/` with the floorplan and clock tree of `c0/flow/`, from synthesis, in `build/c0` | `signoff/vct-c0.toml`, with A0's boundary frozen |
| D0 | C0's, as they are | C0's synthesis netlist through `flow/` and `c0/flow/` with the floorplan, placement, clock tree and ECO of `d0/flow/`, in `build/d0` | `signoff/vct-d0.toml`, with D0's own limits and A0's ports and pin order frozen |

Each stepping has its own sources, so make rebuilds A0 byte for byte while B0
and C0 change. B0 is a patch, which the ECO implements in A0's metal.
`c0/rtl/` holds only the seven files in which C0 differs from A0, so its change
reads as a diff against A0, and C0's targets are in `c0/c0.mk` and
`c0/c0_layout.mk`, D0's in `d0/d0_layout.mk` and `d0/d0.mk`. B0, C0 and D0
are judged by B0's bench and cases.

## Using the repository

Every target writes under `build/`, which is not committed. Link it to an
empty folder with room for the four layouts (about 30 GB with their sign-offs)
before the first run
(`ln -s /path/to/folder build`).

`make ci` runs what CI runs on every landing. It checks the reference model
and the committed cases, runs the sign-off groups that need only the sources
(lock, design, bench), mutants and coverage, lays A0 out at full size to GDS,
proves its last netlist equal to the RTL and runs the project's layout checks, the
early sign-off on the placed DEF and the routing, slack and P2 checks on the
routed layout. CI lays out A0 only, because B0, C0 and D0 are frozen against
it and A0 with every own check fits CI's time limit.
`make signoff` rebuilds A0, B0, C0 and D0 and runs the whole sign-off of each
with every project script.

| target | what it does |
|---|---|
| `make final`, `make b0`, `make c0-final`, `make d0-final` | A0, B0 (the ECO on A0's routed database), C0 and D0 to GDS, and `make synth`, `make place`, `make d0-global-route` and the like to a stage |
| `make b0-bench`, `make c0-bench`, `make bench-xcheck` | the bench runs on the B0 and C0 sources, and the four-state check |
| `make views-all` | GDS, LEF, netlists, Liberty and SPEF at SS, TT and FF and SDC per mode and corner of A0, B0, C0 and D0, each read back |
| `make views views-check VARIANT=c0 VIEWS_FROM=build/c0/final` | the views of one stepping (A0 without the variables) |
| `make checks`, `make c0-checks`, `make d0-checks`, `make c0-vector-decode` | the project's own layout checks of A0, C0 and D0 (with D0's values), and the per-bank valid-vector check of C0 (`d0-vector-decode` for D0) |
| `make equivalence`, `make b0-equivalence`, `make c0-equivalence`, `make d0-equivalence` | each stepping's netlists against its RTL |
| `make c0-access-check`, `make c0-power-budget`, `make c0-power-budget-check` | every C0 SRAM access held to its reason, and C0's expected power from the access counts, written into the specification and checked against it |
| `make xor XOR_B=build/b0/final/vct.gds` | base-layer XOR of two streams |
| `make bad-inputs`, `make d0-bad-inputs`, `make views-bad`, `make b0-equivalence-bad`, `make c0-access-check-bad`, `make port-skew-bad` | each check failing on a bad input |
| `make mutant-proof`, `tests/unit/evaluation/run.sh [--bad]` | the proof for the surviving mutant, and that of a lane's total with all nine tracks valid (about 8 minutes), each also shown failing on a bad input |
| `make picture`, `make c0-picture`, `make d0-picture`, `make model` | layout pictures, the Murphi models |

The installed `signoff` command is required, because it is the project's
sign-off. The project also needs Verilator, OpenROAD, KLayout, Python 3,
SymbiYosys with z3 and Yices, Rumur for `make model`, and the team's
synthesis, layout, simulation and equivalence tools. [tools/](tools/README.rst)
gives the versions of those four and of OpenROAD, Verilator and KLayout, and
the step each runs. A stage is redone when the content of its inputs changes.
There is one level, so no flat-timing script is needed.

## Documents

- [Tracker specification](doc/plan.rst), with the floorplan, clocks, steppings B0 and C0 and derivative D0
- [Tracker interface](doc/interface.rst), the ports and the outcome wherever requests meet
- [Integration notes](doc/integration.rst), for the top: pins, clocks, power, scan and views
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst) and [Releases](runs/releases.rst)

## Open items

- A0's global routing ends with 2 gcell edges over their derated capacity by
  one track each (r17), in the middle channel just above the mouth between
  the first two tiers. None is short of real tracks, detailed routing ends
  with no marker, and six attempts are in [run r08](runs/r08_route_overflow.rst).
  Run r31 found the cause: A0's one column decode feeds all 18 valid vectors
  and pulls them into that channel (29 of the 41 routes at the first edge's
  gcell), and A0's bank order splits the multiplexer groups over the pairs.
  C0 removed both, and A0 stays as released.
  `scripts/pending_bounds_bad.sh` shows the check failing at one edge more.
- C0's worst setup at SS is +9.0 ps against A0's +13.8 ps, on the candidate
  input port, whose budget loses 40 ps to the early and late derates of the
  tree and carries two hold buffers for the same spread at FF
  ([run r34](runs/r34_c0.rst)). Without the 60 ps read margin behind the SRAMs
  it was +11.9 ps.
- C0's power rose from 125.5 to 126.4 mW in release 1.4 (decode -0.8 mW,
  unpadded tree +1.0 mW, read margin +0.5 mW). C0 keeps the tree builder's
  own leaf clusters; D0's clusters of up to 64 sinks within 50 um give 473
  leaf buffers against C0's 681 and 9.4 mW of clock power against 11.5 mW
  ([run r37](runs/r37_d0.rst)).
- D0's worst path out of an SRAM is +66.4 ps, 10 ps under C0's +76.4 ps: bank
  11's macro is clocked 27 ps after the register mean (inside the window) and
  the drain register's leaf 18 ps before it, and the last multiplexer gate
  drives the register with a slow edge. A read margin of 75 ps in place of 60
  left it at +66.8 ps and missed setup on the candidate port (r37). Setup,
  hold and the P2 reserve are above C0's.
- D0's plan was reviewed (rows D1 to D3) while the first D0 layouts of run r36
  were being built, not before them; only D3 changed the floorplan.
- C0's valid vectors are not beside their macros (mean 58.5 um away, run r31),
  because nothing wires a vector to its macro and the RTL merges their read
  groups by A0's pairs. Global routing has no edge over regardless.
- In r34's whole sign-off the C0 mutant that holds `~fill_valid` at 1 in the
  read band's `empty` survived because its equivalence proof was cut short,
  while the mutants group alone and the release run r35 proved it
  equivalent. The outcome depends on the machine's load.
- The mutant that loses the reset of `u_candidate_input.ready` survives the
  bench. `make mutant-proof` proves it invisible at the outputs of admission
  and the candidate input under resets of the specification's 20 ns, and
  visible after a single-edge reset. The step from there to the block's ports
  is reasoned, not proved.
- Global placement of A0, C0 and D0 runs with `-skip_io`, which the layout
  tool's help says turns its timing and routability aims off. A0 keeps it to
  rebuild as released, and a C0 run without it (r27, A5) routed no better. On
  D0 the driven form lost setup and overflowed on r36's floorplan, and on
  r37's it left fewer edges at capacity but missed setup by 3.4 ps at sign-off
  and lost the buffer on `candidate_valid` (runs r36, r37).
- Two makes run side by side in one checkout race on C0's synthesis stamp,
  which the D0 targets also check, and one of them stops with an error. Run
  one make at a time in a build.
- The overflow check fails on a missing or stale `overflow.rpt`, and the
  routed P2 check on another run's extraction (`scripts/stale_reports_bad.sh`).
  The checks of the placed DEF have no freshness test of their own and rely
  on each stage clearing its old reports before it runs.
- The B0 tie-break took 38 spare gates and the `FROZEN` bit one flop and 24
  gates, more than the requirements' estimates. Both fit the spare clusters.
