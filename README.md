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
| A0 | the first stepping, laid out again with the mended landing path (r44) | SIGNOFF PASS (r48) | every project check run in r48 passed |
| B0 | a metal-only ECO of A0 that adds the flip-count tie-break and the sticky `STATUS.FROZEN` bit | SIGNOFF PASS (r48) | every project check run in r48 passed |
| C0 | a full-layer respin in A0's footprint with B0's function as ordinary logic, a clock gate on every SRAM and a valid-vector decode in each write-band bank, 125.2 mW on the workload against A0's 202.4 mW | SIGNOFF PASS (r48) | every project check run in r48 passed |
| D0 | C0's design in a compact outline of 41,137.5 um2 (11.5 % less than C0) with A0's ports and pin order | SIGNOFF PASS (r48) | every project check run in r48 passed |
| C1 | a respin of C0 in its footprint that adds `CONFIG.FREEZE_OFF`, which turns the freeze rule off | SIGNOFF PASS (r48) | every project check run in r48 passed |
| D1 | C1's netlist in D0's outline | SIGNOFF PASS (r48) | every project check run in r48 passed |

Every stepping carries the mended landing path (commit d8497b4): landings
leave P0 in block order, a landing is held a cycle where that keeps a port
wait from spreading, and the landing queue passes a landing straight to its
head. A landing stream with no bank conflict runs at the front-end rate, and
a port wait costs about a cycle for the landing that meets it (*Tracker
specification*, Throughput; run r43). All six layouts were made again from
the mended sources (run r44), C0's and C1's once more with an ECO stage that
brings their port registers and SRAM clocks into their windows (run r45), and
signoff/pending is empty. Run r48, `make signoff` on a clean checkout of
commit f290dcb, rebuilt all six layouts byte for byte, passed every project
check and gave SIGNOFF PASS with the release bars for each: that commit is
release 1.6 (see Release).

![Routed block, C0](doc/images/c0_routed_small.png)

## Targets and results

The figures are from run r48 ([runs](runs/runs.rst)), the release run of
release 1.6: `make signoff` on a clean checkout of commit f290dcb, which
rebuilt the layouts of r44 and r45 byte for byte, ran the project's checks on
them and the whole sign-off of each stepping with `--release`. Rows that name
another run give that run's figures. Paths that touch an SRAM are timed with its typical view only, so
those slacks and the IR drop are estimates.

| target | limit | A0 | B0 | C0 | D0 | C1 | D1 |
|---|---|---|---|---|---|---|---|
| sign-off with `--release` (r48) | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| setup at SS, `func` (routed, extracted) | 667 ps, slack at least 0 | +14.0 ps | +14.1 ps | +1.7 ps | +17.5 ps | +0.2 ps | +3.5 ps |
| setup at SS, `shift` | 10 ns | +6.98 ns | +6.98 ns | +6.91 ns | +6.98 ns | +6.98 ns | +6.99 ns |
| hold at FF, both modes | slack at least 0 | +7.0 ps | +6.9 ps | +5.9 ps | +6.2 ps | +4.4 ps | +7.4 ps |
| slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over | none over | none over | none over |
| throughput (bench `test=workload`) | at most 3 cycles a block | 2.01 | 2.01 | 2.01 | 2.01 | 2.01 | 2.01 |
| landing rate (`make landing-rate`, run r43: two banks in turn in both phases and the four-column stream at W = 60 and 256, the seven-column stream at W = 60) | W + 1 cycles a row, plus one for each landing 3 cycles behind one into its bank: 61, 257 and 69 | 61, 257 and 69 | 61, 257 and 69 | 61, 257 and 69 | C0's RTL | 61, 257 and 69 | C1's RTL |
| P2 select reserve (routed, SS, project script) | 150 ps in A0 | 185.4 ps | 165.4 ps after the ECO | 192.4 ps | 179.3 ps | 179.3 ps | 202.9 ps |
| outline | 1.6:1; 46,490 um2 (D0, D1: 41,200 um2) | 46,489 um2 | as A0 | as A0 | 41,137.5 um2 | as C0 | as D0 |
| static IR drop, worst rail | 1.5 % | 1.04 % | 1.04 % | 0.53 % | 1.03 % | 0.52 % | 0.74 % |
| routing layers; router markers, DRC, LVS | M1 to M7; none | M2 to M7; 0, pass, pass | as A0 | as A0 | as A0 | as A0 | as A0 |
| global-route overflow (project script) | none | none | A0's routes | none | none | none | none |
| cells added, moved or resized by the ECO (frozen check) | none | | none | | | | |
| base layers against the start (project XOR) | no difference | | equal | | | | |
| scan shift (project script) | 16 chains | pass | pass | pass | pass | pass | pass |
| four-state check (project script) | no control output unknown | pass | pass | pass | C0's RTL | pass | C1's RTL |
| equivalence with the RTL (project script) | proved | proved | synthesis and layout proved | proved | proved | proved | proved |
| SLVT share (project script) | at most 25 % | 0 % | 0 % | 0 % | 0 % | 0 % | 0 % |
| spare clusters (project script) | 1.5 % of cell area, 20 um | 1.92 %, 11.6 um | 63 spare cells used | 1.89 %, 11.6 um | 1.66 %, 12.3 um | pass | pass |
| mutants caught, all / control logic | 85 % / 70 % | 29 of 30 / 18 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 18 of 20 | 29 of 30 / 18 of 20 |
| coverage, lines / branches | 90 % | 99.7 % / 99.7 % | 99.7 % / 99.7 % | 99.7 % / 99.7 % | 99.7 % / 99.7 % | 99.7 % / 99.7 % | C1's RTL |
| port skew (sign-off goal) | 30 ps | 14.9 ps | 14.9 ps | 26.1 ps | 24.7 ps | 19.9 ps | 26.9 ps |
| SRAM clocks against the register mean at SS (project script) | C0 on: -5 to +30 ps | | | -1.1 to +29.1 ps | +2.5 to +23.6 ps | -0.2 to +25.6 ps | -4.6 to +26.2 ps |
| power at TT, workload run (sign-off) | C0 on: at most 140 mW | 202.4 mW | 202.4 mW | 125.2 mW | 123.4 mW | 125.2 mW | 123.4 mW |
| SRAM enables held to their accesses (project script) | every access with its reason | | | pass | C0's RTL | pass | C1's RTL |
| valid-vector set logic of each bank (project script) | C0 on: no shared net | | | none shared | none shared | none shared | none shared |

## Release

Release 1.6 (commit f290dcb, run [r48](runs/r48_release_run.rst)) is the
last release, with all six steppings. Its release run, `make signoff` on a
clean checkout of that commit, rebuilt the six layouts byte for byte, proved
every stepping's netlists equal to its RTL, passed every project check and
gave SIGNOFF PASS with `--release` for all six, and ended with exit 0 in
3 h 55 min 51 s. `make views-all` in the same build then
wrote and read back the views of all six in 31 min 55 s, with exit 0.

Release 1.5 (commit 022ad64, run r38), with A0 to D0, was not confirmed in
full, because a clean-checkout run on another machine (r39) timed out in the
survivor proof, which now closes by induction in seconds.
[Releases](runs/releases.rst) describes every release.

## Steppings and their sources

| stepping | sources | layout | sign-off configuration |
|---|---|---|---|
| A0 | `rtl/`, `design.json` | `flow/` from synthesis, in `build/vct` | `signoff/vct.toml` |
| B0 | a copy of `rtl/` with `eco/b0_rtl.patch` applied, `eco/b0.design.json` | `flow/b0_eco.tcl` on A0's routed database, in `build/b0` | `signoff/vct-b0.toml`, frozen against A0 |
| C0 | the files of `c0/rtl/` in place of theirs in `rtl/`, `c0/c0.design.json` | `flow/` with the floorplan and clock tree of `c0/flow/`, from synthesis, in `build/c0` | `signoff/vct-c0.toml`, with A0's boundary frozen |
| D0 | C0's, as they are | C0's synthesis netlist through `flow/` and `c0/flow/` with the floorplan, placement, clock tree and ECO of `d0/flow/`, in `build/d0` | `signoff/vct-d0.toml`, with D0's own limits and A0's ports and pin order frozen |
| C1 | C0's files with those of `c1/rtl/` in their place, copied into one folder by `make c1-rtl`, `eco/c1.design.json` | C0's flow from C1's own synthesis, in `build/c1` | `signoff/vct-c1.toml`, with C0's boundary frozen |
| D1 | C1's | C1's synthesis netlist through D0's flow, in `build/d1` | `signoff/vct-d1.toml`, with D0's limits and boundary frozen |

Each stepping has its own sources, so make rebuilds A0, C0 and D0 byte for
byte while the others change. B0 is a patch, which its ECO implements in
metal. `c0/rtl/` holds only the eight files in which C0 differs from A0, and
`c1/rtl/` the six in which C1 differs from C0. C0's targets are in `c0/`,
D0's in `d0/`, C1's and D1's layout and checks in `c1/`, and B0's and the C1
bench's in `eco/`. B0, C0 and D0 are judged by B0's bench and cases, C1 and
D1 by the C1 bench (B0's with `eco/c1_bench.patch`) and the cases of
`tests/cases/b0` and `tests/cases/c1`. The landing-rate case of
`tests/cases/landing_rate` serves every stepping. C1 and D1 were first built as a
metal-only ECO on C0's and D0's routed databases (run r40), which cannot
carry a change of the write band. Its script, make files, register maps and checks
(`eco/flow/freeze_off_eco.tcl`, `eco/c1_layout.mk`, `eco/c1_checks.mk`,
`eco/c1_rtl.patch`) stay in the tree outside the build and CI, and run at
commit f489c79.

## Using the repository

Every target writes under `build/`, which is not committed. Link it to an
empty folder with room for the six layouts (about 35 GB with their sign-offs)
before the first run
(`ln -s /path/to/folder build`).

`make ci` runs what CI runs on every landing. It checks the reference model
and the committed cases, runs the sign-off groups that need only the sources
(lock, design, bench), mutants and coverage, lays A0 out at full size to GDS,
proves its last netlist equal to the RTL and runs the project's layout checks, the
early sign-off on the placed DEF and the routing, slack and P2 checks on the
routed layout, and it runs the C1 cases and bench. CI lays out A0 only,
because A0 with every own check fits CI's time limit. `make signoff` rebuilds
A0, B0, C0, D0, C1 and D1 and runs the whole sign-off of each with every
project script.

| target | what it does |
|---|---|
| `make final`, `make b0`, `make c0-final`, `make d0-final`, `make c1`, `make d1` | each stepping to GDS, and `make synth`, `make place`, `make d0-global-route` and the like to a stage |
| `make c1-bench`, `make c0-bench`, `make b0-bench`, `make bench-xcheck`, `make c1-xcheck`, `make unit-write-band`, `make b0-unit-write-band`, `make c0-unit-write-band`, `make c1-unit-write-band` | the bench runs on each stepping's sources, the four-state checks, and the write-band unit bench on each stepping's band, with the hold cases |
| `make landing-rate` | the landing-rate case of `tests/cases/landing_rate` on the A0, B0, C0 and C1 sources, each in a copy of its bench with the rate test of `tests/landing_rate/bench.patch` (C1's bench has its own) |
| `make views-all` | GDS, LEF, netlists, Liberty, SPEF and SDC of every stepping, each read back |
| `make checks`, `make c0-checks`, `make d0-checks`, `make c1-checks`, `make d1-checks` | the project's own layout checks of each stepping |
| `make equivalence`, `make b0-equivalence`, `make c0-equivalence`, `make d0-equivalence`, `make c1-equivalence`, `make d1-equivalence` | each stepping's netlists against its RTL |
| `make c0-access-check`, `make c1-access-check`, `make c0-power-budget-check` | every SRAM access of C0's and of C1's RTL held to its reason, and C0's expected power |
| `make xor XOR_A=... XOR_B=...` | base-layer XOR of two streams |
| `make bad-inputs`, `make d0-bad-inputs`, `make c1-bad-inputs`, `make d1-bad-inputs`, `make views-bad`, `make c1-bench-bad`, `make landing-rate-bad`, `make c1-access-check-bad`, `make port-skew-bad` | each check failing on a bad input |
| `make mutant-proof`, `make c1-mutant-proof`, `tests/unit/evaluation/run.sh [--bad]` | the proof for the surviving mutant on A0's and on C1's sources, and that of a lane's total with all nine tracks valid (about 8 minutes), each with its bad input |
| `make picture`, `make c0-picture`, `make d0-picture`, `make c1-picture`, `make d1-picture`, `make model`, `make landing-model` | layout pictures, the Murphi models, and the cycle model of P0's issue rules |

The installed `signoff` command is required, because it is the project's
sign-off. The project also needs Verilator, OpenROAD, KLayout, Python 3,
SymbiYosys with z3 and Yices, Rumur for `make model`, and the team's
synthesis, layout, simulation and equivalence tools. [tools/](tools/README.rst)
gives the versions of those four and of OpenROAD, Verilator and KLayout, and
the step each runs. A stage is redone when the content of its inputs changes.
There is one level, so no flat-timing script is needed.

## Documents

- [Tracker specification](doc/plan.rst), with the floorplan, clocks and every stepping
- [Tracker interface](doc/interface.rst), the ports and the outcome wherever requests meet
- [Integration notes](doc/integration.rst), for the top: pins, clocks, power, scan and views
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst) and [Releases](runs/releases.rst)

## Open items

- C0's `u_write_band/bank[4]` macro is clocked 29.1 ps after the register
  mean, 0.9 ps inside its window, and has no second buffer that the ECO stage
  could take out. The ECO stage's extraction reads the macros about 3 ps
  earlier than the sign-off's, and its thresholds allow for that
  ([r45](runs/r45_clock_windows.rst)).
- Where landings meet the port rule, the mended path is slower than C1's
  former pass rule on many short patterns (three banks in turn take 4/3 cycles
  a landing, where C1 took 1), and the rule of one cycle for each landing 3
  cycles behind another into its bank is not a bound: 36 of 1,364 patterns at
  W = 60 and 31 at W = 256 take up to 2 and 1 cycles a row more, all with
  landings into one bank 1 or 2 cycles apart (`make landing-model`,
  [r43](runs/r43_landing_rate.rst)).
- In the sign-off's mutant draw, the hold flag's second-slot valid taken
  without its load survives the full bench (A0, C0). The write-band unit
  bench's case "hold, second slot loaded in the cycle before" fails on it;
  a second effect of the same mutant, a hold from an empty head's old row, has
  no case.
- The candidate input port sets setup at SS in most layouts, with +1.7 ps in
  C0 and +0.2 ps in C1 (r45), and moves by
  10 ps or more with any change behind the tree. C0, D0, C1 and D1 form the
  ready registers' next state for both values of `candidate_valid`, and the
  ECO stage clocks input-port registers that still miss setup later by a
  buffer (D0: 9 registers); A0 and B0 keep A0's candidate input
  ([r44](runs/r44_layouts.rst)).
- The project's direct proof of D1's layout netlist against the RTL finds no
  register relation in 1,800 s, so the project proves it against C1's
  synthesis register by register and C1's synthesis against the RTL; the
  sign-off proves it against the RTL ([r42](runs/r42_landing_issue.rst)).
- The mutant that loses the reset of `u_candidate_input.ready` survives the
  bench. `make mutant-proof` and `make c1-mutant-proof` prove it invisible at
  the outputs of admission and the candidate input, and the step to the
  block's ports is reasoned ([r39](runs/r39_release_check.rst) has the
  time-out that the induction proof replaced).
- A second mutant draw on C1 (seed 2, not the sign-off's) leaves three
  survivors in C0's logic: one the simulator cannot show, and two argued
  invisible at the ports without a proof ([r40](runs/r40_c1_d1.rst)).
- The read band's `~fill_valid` stuck-at-1 mutant (107 in the sign-off's
  control draw) survives in A0, C1 and D1 and is proved equivalent in B0, C0
  and D0, in [r47](runs/r47_release_run.rst) and
  [r48](runs/r48_release_run.rst) alike, with A0's sign-off alone on the
  machine in both. It survived in C0 in r34 and in D0 in
  [r41](runs/r41_release_candidate.rst). The project has no test that
  catches it and no proof of its own that it is invisible.
- D0's plan was reviewed while its first layouts were being built, and C0's
  valid vectors are not beside their macros ([r31](runs/r31_c0_vector_decode.rst), [r37](runs/r37_d0.rst)).
- Two makes side by side in one checkout race on a stepping's synthesis
  stamp (seen again in r44 on A0's), so run one make at a time in a build.
- The checks of the placed DEF rely on each stage clearing its old reports,
  and have no freshness test of their own.
