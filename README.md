# Payette-GCR

Payette-GCR is the reference-trained ghost canceller in the video decoder of
an analog TV receiver. It sits between the front end and the comb filter on
their 108 MHz clock, cancels pre-ghosts out to 4.7 us with a 64-tap FIR and
post-ghosts from 0.22 us to 75.8 us with 32-tap recursive windows, and adapts
its taps from the ghost cancellation reference line through a 2,048-point
block floating point transform. It is one flat hard block in IHP SG13G2 with
eight single-port SRAMs, built at 40 multiplier lanes (eight windows).

![Placed layout](doc/images/placed.png)

The picture is the placed design of run place-10 (SRAM rows north and south,
the lane array in the band between them, pins by edge).

## Status

The design is **not signed off**. The RTL, the model and the testbench are
complete at full size, and the flow runs through placement and the clock
tree. Routing, the GDS and the whole sign-off are in progress.

| Item | State |
|---|---|
| Specification, interface, model, RTL, testbench | done; all eleven bench runs pass |
| Coverage and mutants | pass (97.7% lines, 96.9% branches, 26/30 and 16/20 mutants) |
| Synthesis, sizing, floorplan, placement | done at 40 lanes |
| Scan swap and stitching, clock tree | in progress |
| Routing, GDS, hand-off views, whole sign-off | open |
| RTL freeze | not declared |

## Targets and results

Figures come from commit `HEAD` of this README's own commit unless a row
names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Output rate | 8 cycles per sample | 8 | bench `workload` |
| Update time | under 60,000 cycles | 52,820 | bench `workload` |
| Output delay | 512 to 530 cycles, fixed | 523, fixed | bench, every run |
| Bit-exact to the model | every sample | every sample in 11 runs | bench |
| Cells | about 105,000 (estimate) | 77,714 synthesized, 91,562 placed | synth-04, place-09 |
| Setup at slow corner, 108 MHz | no negative slack | -0.083 ns at placement | place-09 |
| Hold at fast corner | no negative slack | after the clock tree | open |
| clk insertion delay | at most 2.7 ns | 1.89 to 2.01 ns from the tree builder | first clock tree run |
| Utilization at the outline | 62% | 62.09% | place-09 |
| Aspect ratio | 1.5:1, wider than tall | 1.500 | place-09 |
| Static IR drop | within 3% per rail | not run | open |
| Stage slack balance | within 1.0 ns | not run | open |

## Using the repository

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker) and the
`signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; synthesis at 16 and 40 lanes; the flow at full size as far as it goes; the early sign-off on the placed design; the floorplan check; equivalence; the four-state check |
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
