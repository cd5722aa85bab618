# Payette-GCR

Payette-GCR is the reference-trained ghost canceller in the video decoder of
an analog TV receiver. It sits between the front end and the comb filter on
their 108 MHz clock, cancels pre-ghosts out to 4.7 us with a 64-tap FIR and
post-ghosts from 0.22 us to 75.8 us with 32-tap recursive windows, and adapts
its taps from the ghost cancellation reference line through a 2,048-point
block floating point transform. It is one flat hard block in IHP SG13G2 with
eight single-port SRAMs, built at 40 multiplier lanes (eight windows).

![Routed layout, cells coloured by unit](doc/images/layout.png)

The picture is the routed design of run route-06, drawn from its DEF by
`make picture` (`flow/picture.py`). Cells are coloured by the unit in their
instance names, and fill, wiring and the supply grid are left out. The ten
lane groups of the filter stand in two rows of five: the FIR lanes at the
west end by the video inputs, then the eight IIR windows, with the adder
tree and the filter's control in the spine between the rows. Synthesis keeps
lane names only on registers, so the lanes' gates show as other filter logic
inside each group. Repair and clock buffers carry no unit and are drawn in
light grey.

## Status

The block is **signed off**: the whole sign-off gave **SIGNOFF PASS** in run
signoff-06, a `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit `7477207` that rebuilt the layout (route-06) and its views from
synthesis to GDS, and again in the release run on commit `ae8fe87`. The
figures are recorded in `runs/signoff.csv`, and the run's record is
[runs/signoff-06.rst](runs/signoff-06.rst). The own scripts that the
specification asks for pass in the same runs: scan shift through all 16
chains, the four-state check, insertion delay, stage slack, utilization and
the floorplan and chain check.

One further own check stays open in `signoff/pending`: the check of the
hand-off timing models finds one setup figure of the slow model (`haddr[1]`,
on a path with 17.6 ns of slack) 12 ps more pessimistic than the block's own
timing, against its 10 ps tolerance. No model figure is optimistic by more
than 1 ps.

The RTL was changed once after freeze, for the sign-off's setup miss and
register comparison of signoff-02 (the one-hot lane select and packed
register arrays, review rows R15 and R16). The outline is unchanged at
2664.165 x 1776.110 um.

| Item | State |
|---|---|
| Specification, interface, model, RTL, testbench | done; eleven bench runs pass, bit-exact |
| Coverage, mutants, gate simulation | pass in signoff-06 (98.2% lines, 97.3% branches; 26/30 and 18/20 mutants; 22 gate runs) |
| Synthesis, floorplan, scan, clock tree, routing, ECO round, GDS | done at 40 lanes (route-06) |
| Timing, electrical, rtl, equivalence, crossings, DRC, LVS, antenna, grid, IR, power | pass in signoff-06 |
| Hand-off views | built by `make views`; LEF and slow and fast Liberty committed in `views/` and held equal by the sign-off; the slow model misses our own view check by one figure |
| Integration notes | [doc/integration.rst](doc/integration.rst) |

## Targets and results

Each figure names its run. The sign-off figures come from signoff-06 on
commit `7477207` (route-06 rebuilt in a clean clone). The layout was built by
the same flow scripts as route-06. Clean-clone CI runs with an empty home
folder passed all 15 of their steps on commit `3eaf1bc` (ci-02, 36 minutes)
and on commit `c6de6e0` (ci-03, 39 minutes).

| Target | Limit | Result | Run |
|---|---|---|---|
| Output rate | 8 cycles per sample | 8 | signoff-06 bench `workload` |
| Update time | under 60,000 cycles | 52,820 at placement, 48,971 at an update | signoff-06 bench |
| Output delay | 64 sample periods plus at most 18 cycles, fixed | 523 cycles, fixed | signoff-06 bench |
| Bit-exact to the model | every sample | every sample in 11 runs | signoff-06 bench |
| Cells | about 105,000 (estimate) | 87,854 synthesized, 108,505 placed without fill | signoff-06 |
| Setup, slow corner, 108 MHz | no negative slack | +0.862 ns (shift mode +2.612 ns) | signoff-06 |
| Hold, fast corner | no negative slack | +0.015 ns | signoff-06 |
| clk insertion delay | at most 2.7 ns | 2.036 ns slow, 1.295 typical, 0.875 fast | signoff-06, `make check-insertion` |
| Utilization at the outline | 62% | 62.11% at the floorplan; 67.04% routed | signoff-06 |
| Aspect ratio | 1.5:1, wider than tall | 1.500 (2664.165 x 1776.110 um) | signoff-06 |
| Static IR drop | within 3% per rail | 0.47 mV (0.039%), fed at 350 chip landing points per net | signoff-06 |
| Stage slack balance | within 1.0 ns | 0.575 ns spread (1.512 to 2.087 ns) | signoff-06, `make check-stage-slack` |
| Signals on Metal1 to Metal5 | no higher layer | met, 0 router and 0 DRC violations | signoff-06 |
| Scan | full scan, 16 chains | 20,365 flops shift clean | signoff-06, `make scan-sim` |
| Power at the workload | (reported) | 67.1 mW | signoff-06 |

## Release

Release 1.0 is commit `ae8fe87`, tagged `v1.0`. The release run
(`make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit)
ended with:

    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults

Its record, with what was run and what was not, is
[runs/release-1.0.rst](runs/release-1.0.rst). Later commits change only
documents and run records.

## Using the repository

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker) and the
`signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; synthesis at 16 and 40 lanes; the flow at full size through detailed routing with its slack and router checks; the early sign-off on the placed design; the floorplan and chain check; the scan shift run; equivalence; the four-state check |
| `make signoff` | the layout and views rebuilt to GDS, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` for those runs) |
| `make finish` | the flow to the final database `build/gcr/6_final.odb` and its GDS, ECO round included |
| `make views` | the hand-off views in `build/gcr/views/`: GDS, LEF, slow, typical and fast Liberty, scan netlist, SPEF of three corners, SDC of both modes |
| `make update-views` | copies the LEF and the slow and fast Liberty into `views/` after a layout change |
| `make check-views` | the abstract's check and each timing model against the block's own timing |
| `make report-clones` | the broadcast registers and their copies with loads and slack |
| `make check-insertion check-stage-slack check-utilization` | own checks on the final database |
| `make picture` | the layout picture above |
| `make place` | synthesis, floorplan, scan swap and placement into `build/gcr/` |
| `make bench` | every testbench run in the simulator |
| `signoff run signoff/gcr.toml` | the whole sign-off |

`build/` is a work folder and is not committed.

## Documents

* [doc/specification.rst](doc/specification.rst): function, number formats, units, adaptation.
* [doc/interface.rst](doc/interface.rst): ports, registers, tables, resets.
* [doc/floorplan.rst](doc/floorplan.rst): outline, macro rows, regions, grid.
* [doc/integration.rst](doc/integration.rst): clocks, resets, port budgets, power.
* [doc/verification.rst](doc/verification.rst): testbench, runs, coverage, mutants.
* [doc/design_review.rst](doc/design_review.rst): review cases and what covers them.
* [runs/](runs/): the table of runs and a record of each run that decided something.
