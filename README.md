# Pitchstone-VCT tracker

`vct` is the temporal vector-consistency tracker of an 8K frame-rate
converter. For each 4x4-pixel block of a stripe it scores the motion
estimator's eight candidate vectors against the tracks that the previous frame
of the same direction projected into the block's neighbourhood, keeps the most
consistent one, updates the block's track and projects it forward for the next
frame. It is one flat ASAP7 block at 1.5 GHz with 22 single-port SRAMs of
256 x 64 bits and eight evaluation lanes.

![Routed block](doc/images/routed_small.png)

The block is not signed off. The whole sign-off (run r06) passes every check
but one: 12 pins of one net are up to 1.95 ps over the slew limit at the slow
corner. That miss, the block's share of the IR drop and the global-route
overflow stand in signoff/pending. The RTL is frozen at commit 7b2d4c2.

## Targets and results

Figures are from run r06 (see [runs/](runs/runs.rst)) unless the row says
otherwise. Paths that touch an SRAM are timed with its typical view only, so
those slacks and the IR drop are estimates.

| target | limit | result |
|---|---|---|
| core clock at SS, setup (routed, extracted) | 667 ps, slack at least 0 | +1.7 ps (TT +62.3, FF +93.9; shift +6.94 ns) |
| hold at FF and SS (routed, extracted) | slack at least 0 | +8.5 ps at FF, +27.2 ps at SS |
| APB clock | 5 ns | met (shift and func timed at every corner) |
| throughput, sustained workload (bench run `test=workload`) | at most 3 cycles a block | 2.01 |
| P2 select reserve for B0 (placed, SS, project script) | at least 150 ps | 204.0 ps |
| placed cells, sign-off count (without taps and fill) | about 82,000 (an estimate) | 81,881 placed before the clock tree, 90,112 at sign-off (hold and clock buffers included) |
| utilization at the spares stage (cells, spares, taps, macros over core) | 62 % | 61.8 % (64.8 % at sign-off, after repair, tree and hold buffers) |
| outline | rectangle 1.6:1, long edges east and west | die 170.478 x 272.7 um, core 168.318 x 269.46 um (1.60:1) |
| routing layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 |
| static IR drop per rail | 3 % (1.5 % taken by the block) | 1.22 %, with ideal feeds over the M7 pins (open: feed points at the top's M8 crossings) |
| SLVT share of cells (project script) | at most 25 % | 0 % |
| spare clusters (project script) | at least 1.5 % of cell area, 20 um reach | 1.93 % of cell area, farthest logic cell 12.2 um from a spare |
| scan | 16 chains, full scan | 16 chains shift with the traced length and polarity (project script) |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 |
| coverage | 90 % of lines and branches | 99.7 % of lines, 99.7 % of branches |
| router markers, DRC, LVS | none | 0 router markers; DRC and LVS pass |
| slew at SS | 320 ps | **12 pins up to 321.95 ps (open)** |

## Using the repository

The test command, which CI runs on every landing:

    make ci

It checks the reference model and regenerates the committed cases, runs the
sign-off groups that need only the sources (lock, design, bench), the mutants
and coverage, builds the layout at full size to the final database and GDS,
proves the last netlist equal to the RTL, runs the project's own layout
checks, the early sign-off on the placed DEF, and the routing and slack checks
on the routed DEF.

`make signoff` rebuilds everything and runs the whole sign-off. Other targets
are `make synth`, `make place`, `make final`, `make checks`, `make bench`,
`make picture`, `make model` (the Murphi models, outside CI) and
`make bad-inputs` (each project check shown failing on a bad input). A stage
is redone when the content of its inputs changes.

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD, KLayout, Python 3 and the team's synthesis, layout, simulation and
equivalence tools. [tools/](tools/README.rst) names them, their versions and
which step each runs. There is one level, so no flat-timing script is needed.

## Documents

- [Tracker specification](doc/plan.rst): units, pipeline, formats, rules,
  registers, clocks and resets.
- [Tracker interface](doc/interface.rst): ports, handshakes and the outcome
  wherever requests meet.
- [Integration notes](doc/integration.rst): pins, clocks, power and scan for
  the chip team.
- [Design review](doc/design_review.rst): findings and what covers them.
- [Runs](runs/runs.rst): the table of runs and a record of each that decided
  something.

## Open items

- Slew at SS on one net (12 pins up to 1.95 ps over 320 ps, r06). The flow's own
  timing reads about 15 ps there, so its repair sees nothing; the cause of the
  difference is not found.
- The block's IR share of 1.5 % is not a setting of the sign-off configuration
  (the locked limits set 3 %), and the drop is analysed with ideal feeds over the
  M7 pins. The feed points at the top's M8 crossings and the M8 pitch that the
  integration notes must state are still to be fixed (design review R7).
- Global routing leaves 713 gcell edges over their derated capacity (none short
  of real tracks); detailed routing ends with no marker.
- Scan chains are stitched by location, not by clock leaf, so about 2,800 hold
  buffers sit on scan inputs.
- Not built yet: the hand-off views (LEF, Liberty, SPEF, SDC) from the Makefile,
  the B0 ECO script and its sign-off, and the clock-path slew script (the SDC
  sets no clock-path slew limit, so it is not needed yet).
- The proof of a lane's whole total with all nine tracks valid was undecided
  after 30 minutes; each track's term is proved alone.
- Mutant survivors of the last run: a lost reset on `u_candidate_input.ready`,
  and `u_status_registers.request_active` stuck at 1. They have no better test
  yet.
