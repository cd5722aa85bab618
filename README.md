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

The design is **not signed off**. It is complete at full size from RTL to
GDS, and its first whole sign-off run (signoff-02, on the routed database
route-03) passed 26 checks and failed these four, which stand in
`signoff/pending`:

* setup at the slow corner: -0.258 ns on 6 of 40,155 endpoints, from the
  filter's slot select to the window lanes' tap operand registers;
* electrical: one slew of 3.21 ns against 2.51 ns and one load of 301.6 fF
  against 300 fF at the slow corner;
* rtl: the register-by-register comparison with the RTL finds 170 filter
  registers and two SRAM enables that differ, and 768 lane data bits without
  a partner by name (gate simulation and the comparison with the synthesized
  netlist pass);
* record: the run's figures are not yet written to `runs/signoff.csv`.

DRC passed with the kit's main deck and its extra rules (three hours of the
run). Later runs leave the extra rules out, as a release does, and print
that on every run. An ECO round on a later routing (eco-01, on route-04)
passes every timing and electrical item of the sign-off, but misses our own
stage-slack (1.093 ns spread) and utilization (72%) checks and has had no
whole sign-off run yet.

The RTL is frozen, with the outline fixed at 2664.165 x 1776.110 um.

| Item | State |
|---|---|
| Specification, interface, model, RTL, testbench | done; eleven bench runs pass, bit-exact |
| Coverage, mutants, gate simulation | pass (97.7% lines, 96.9% branches; 26/30 and 16/20 mutants; 22 gate runs) |
| Synthesis, sizing, floorplan, scan, clock tree, routing, GDS | done at 40 lanes |
| Equivalence, crossings, structure, DRC, LVS, antenna, grid, IR, power, goals | pass in signoff-02; the routed netlist is also proved equal to the RTL in CI |
| Setup, electrical, rtl comparison | open (above) |
| Hand-off views | make targets written; not yet checked against a sign-off |

## Targets and results

Each figure names its run. The bench, coverage and mutant figures come from
the RTL of commit `ee41681`, which has not changed since. The layout and
sign-off figures come from run signoff-02 on the routed database route-03,
built from that RTL with the flow scripts of commit `7c4df8e`. A clean-clone
CI run on commit `c600f7f` passed all 15 of its steps.

| Target | Limit | Result | Run |
|---|---|---|---|
| Output rate | 8 cycles per sample | 8 | bench `workload` |
| Update time | under 60,000 cycles | 52,820 | bench `workload` |
| Output delay | 512 to 530 cycles, fixed | 523, fixed | bench, every run |
| Bit-exact to the model | every sample | every sample in 11 runs | bench |
| Cells | about 105,000 (estimate) | 77,714 synthesized, 102,993 placed | synth-04, place-12 |
| Setup, slow corner, 108 MHz | no negative slack | -0.258 ns (flow's own extraction: +0.616 ns) | signoff-02, route-03 |
| Hold, fast corner | no negative slack | met | signoff-02 |
| clk insertion delay | at most 2.7 ns | 2.181 ns slow, 1.404 typical, 0.950 fast | route-03 |
| Utilization at the outline | 62% | 62% at freeze; 67.6% routed with tree, repair and hold cells | place-11, route-03 |
| Aspect ratio | 1.5:1, wider than tall | 1.500 | place-11 |
| Static IR drop | within 3% per rail | 0.69 mV VDD, 0.57 mV VSS (0.06%), fed over all TopMetal1 straps | signoff-02 |
| Stage slack balance | within 1.0 ns | 0.316 ns spread (0.680 to 0.996 ns) | route-02 |
| Signals on Metal1 to Metal5 | no higher layer | met | signoff-02 routing |

## Using the repository

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker) and the
`signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; synthesis at 16 and 40 lanes; the flow at full size through detailed routing with its slack and router checks; the early sign-off on the placed design; the floorplan and chain check; the scan shift run; equivalence; the four-state check |
| `make signoff` | the layout rebuilt to GDS, the whole sign-off and the project's own checks |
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
