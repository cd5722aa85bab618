# Payette-GCR

Payette-GCR is the reference-trained ghost canceller in the video decoder of
an analog TV receiver. It sits between the front end and the comb filter on
their 108 MHz clock, cancels pre-ghosts out to 4.7 us with a 64-tap FIR and
post-ghosts from 0.22 us to 75.8 us with 32-tap recursive windows, and adapts
its taps from the ghost cancellation reference line through a 2,048-point
block floating point transform. It is one flat hard block in IHP SG13G2 with
eight single-port SRAMs, built at 40 multiplier lanes (eight windows).

![Routed layout, cells coloured by unit](doc/images/layout.png)

The picture is the routed design of run route-09, drawn from its DEF by
`make picture` (`flow/picture.py`). Cells are coloured by the unit in their
instance names, and fill, wiring and the supply grid are left out. The ten
lane groups of the filter stand in two rows of five: the FIR lanes at the
west end by the video inputs, then the eight IIR windows, with the adder
tree and the filter's control in the spine between the rows. Synthesis keeps
lane names only on registers, so the lanes' gates show as other filter logic
inside each group. Repair and clock buffers carry no unit and are drawn in
light grey, and the spare cell clusters are drawn in black.

## Status

Release 1.1 is **signed off**: the whole sign-off gave **SIGNOFF PASS** in
run signoff-07, a `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit `7782149` in the project's place, which rebuilt the layout (route-09)
and its views from synthesis to GDS, and again in the release run
(release-02) on commit `545442c`. The figures are recorded in
`runs/signoff.csv`, and the runs' records are
[runs/signoff-07.rst](runs/signoff-07.rst) and
[runs/release-1.1.rst](runs/release-1.1.rst). The own scripts that the
specification asks for pass in the same runs: scan shift through all 16
chains, the four-state check, insertion delay, stage slack, utilization and
the floorplan and chain check.

Release 1.1 adds to release 1.0 (same RTL, same outline):

* 107 spare cell clusters for metal-only changes, 1.13% of the standard-cell
  area, on a 220 um grid with denser clusters over the host strip, the
  solver and the spine, every row within 250 um of a spare of each type
  (floorplan notes, Spare cells; `make report-spares`).
* A video reset tree built for the purpose: 10 buffers from the test-mode
  multiplexer to each of 19,117 flops, arrivals within 0.243 ns, against a
  repair chain of up to 30 buffers and 5.0 ns of spread in route-06
  (`make report-reset`).
* The ECO round holds the flow's 0.03 ns hold margin (0.1 ns at SRAM
  inputs): sign-off hold is +0.093 ns against +0.015 ns.

One own check stays open in `signoff/pending`: the check of the hand-off
timing models finds one setup figure of the slow model (`haddr[1]`, on a
path with 17.5 ns of slack) 11 ps more pessimistic than the block's own
timing, against its 10 ps tolerance. No model figure is optimistic.

The RTL was changed once after freeze, for the sign-off's setup miss and
register comparison of signoff-02 (the one-hot lane select and packed
register arrays, review rows R15 and R16), and not since release 1.0. The
outline is unchanged at 2664.165 x 1776.110 um.

| Item | State |
|---|---|
| Specification, interface, model, RTL, testbench | done; eleven bench runs pass, bit-exact |
| Coverage, mutants, gate simulation | pass in signoff-07 (98.2% lines, 97.3% branches; 26/30 and 18/20 mutants; 22 gate runs) |
| Synthesis, floorplan, scan, spare cells, reset tree, clock tree, routing, ECO round, GDS | done at 40 lanes (route-09) |
| Timing, electrical, rtl, equivalence, crossings, DRC, LVS, antenna, grid, IR, power | pass in signoff-07 |
| The deck's extra rules | pass on route-09's GDS, run on their own (`make drc-extra`, 862 rules, 0 markers); density not checked |
| Hand-off views | built by `make views`; LEF and slow and fast Liberty committed in `views/` and held equal by the sign-off; the slow model misses our own view check by one figure |
| Integration notes | [doc/integration.rst](doc/integration.rst) |

## Targets and results

Each figure names its run. The sign-off figures come from signoff-07 on
commit `7782149` (route-09 rebuilt in a clean clone); release 1.0's
figures, from signoff-06 on route-06, stand beside them. A clean-clone CI
run with an empty home folder passed all 17 of its steps on the release
commit `545442c` (ci-04, 32 minutes).

| Target | Limit | Release 1.1 (signoff-07) | Release 1.0 (signoff-06) |
|---|---|---|---|
| Output rate | 8 cycles per sample | 8 (bench `workload`) | 8 |
| Update time | under 60,000 cycles | 52,820 at placement, 48,971 at an update (bench) | same |
| Output delay | 64 sample periods plus at most 18 cycles, fixed | 523 cycles, fixed (bench) | same |
| Bit-exact to the model | every sample | every sample in 11 runs | same |
| Cells | about 105,000 (estimate) | 87,854 synthesized, 108,533 placed without fill | 87,854 synthesized, 108,505 placed without fill |
| Setup, slow corner, 108 MHz | no negative slack | +0.878 ns (shift mode +2.324 ns) | +0.862 ns (shift mode +2.612 ns) |
| Hold, fast corner | no negative slack | +0.093 ns | +0.015 ns |
| clk insertion delay | at most 2.7 ns | 1.953 ns slow, 1.244 typical, 0.848 fast (`make check-insertion`) | 2.036 ns slow, 1.295 typical, 0.875 fast |
| Utilization at the outline | 62% | 62.11% at the floorplan; 67.39% routed | 62.11%; 67.04% routed |
| Aspect ratio | 1.5:1, wider than tall | 1.500 (2664.165 x 1776.110 um) | same |
| Static IR drop | within 3% per rail | 0.51 mV (0.042%) on VDD, 0.43 mV on VSS, fed at 350 chip landing points per net | 0.47 mV (0.039%) |
| Stage slack balance | within 1.0 ns | 0.613 ns spread (1.566 to 2.179 ns) (`make check-stage-slack`) | 0.575 ns spread |
| Signals on Metal1 to Metal5 | no higher layer | met, 0 router and 0 DRC violations | same |
| Scan | full scan, 16 chains | 20,479 flops shift clean, 114 of them spares (`make scan-sim`) | 20,365 flops |
| Power at the workload | (reported) | 68.0 mW | 67.1 mW |

## Release

Release 1.1 is commit `545442c`. The release run
(`make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit in
the project's place, with an empty build folder) ended with:

    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults

Its record, with what was run and what was not, is
[runs/release-1.1.rst](runs/release-1.1.rst). Later commits change only
documents and run records. Release 1.0 is commit `ae8fe87`
([runs/release-1.0.rst](runs/release-1.0.rst)); it is rebuilt by checking
out that commit and running `make signoff` there. No release is tagged;
releases are named by commit.

## Using the repository

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker) and the
`signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; synthesis at 16 and 40 lanes; the flow at full size to the final database with its slack and router checks; the early sign-off on the placed design; the floorplan and chain check; the scan shift run; the spare report and its fault check; the reset report; equivalence; the four-state check |
| `make signoff` | the layout and views rebuilt to GDS, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` for those runs) |
| `make finish` | the flow to the final database `build/gcr/6_final.odb` and its GDS, ECO round included |
| `make views` | the hand-off views in `build/gcr/views/`: GDS, LEF, slow, typical and fast Liberty, scan netlist, SPEF of three corners, SDC of both modes |
| `make update-views` | copies the LEF and the slow and fast Liberty into `views/` after a layout change |
| `make check-views` | the abstract's check and each timing model against the block's own timing |
| `make report-clones` | the broadcast registers and their copies with loads and slack, then their gain over a placement without copies (`make clones-before`) |
| `make report-spares` | the spare cells by type and region, with the largest distance from a row to each type; fails on an untied input, a missing type or a reach over 250 um |
| `make check-report-spares` | the spare report run on a database with two planted faults, which it must report |
| `make report-reset` | the video reset tree: buffers, deepest chain, arrival spread, recovery and removal slack |
| `make drc-extra` | the deck's extra rules on the final GDS, which the sign-off's configuration leaves out |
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
