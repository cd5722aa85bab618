# Payette-GCR

Payette-GCR is the reference-trained ghost canceller in the video decoder of
an analog TV receiver. It sits between the front end and the comb filter on
their 108 MHz clock, cancels pre-ghosts out to 4.7 us with a 64-tap FIR and
post-ghosts from 0.22 us to 75.8 us with 32-tap recursive windows, and adapts
its taps from the ghost cancellation reference line through a 2,048-point
block floating point transform. It is one flat hard block in IHP SG13G2 with
eight single-port SRAMs, built at 40 multiplier lanes (eight windows). Its
derivative `gcr16` is the same block at 16 lanes (two windows), pin for pin
a drop-in, with seven SRAMs and its own outline. `gcr_lp` is the block laid
out again for less power in release 1.1's outline and pins, a drop-in for
`gcr` ([its layout picture](doc/images/gcr_lp_layout.png), floorplan notes,
Low-power implementation gcr_lp). `gcr_fast` is `gcr_lp` closed at 118 MHz,
so that one block serves decoders that sample at 14.75 MS/s (square pixels,
625 lines) as well as at 13.5 MS/s, in the same outline and pins ([its
layout picture](doc/images/gcr_fast_layout.png), floorplan notes, Speed
grade gcr_fast).

All four levels are delivered at revision 3 (`ID[7:0]` 0x03), which mends
three faults of revision 2 (Revision 3 below). Each is laid out from
synthesis in its own outline and pins, and `make signoff` signs off all
four.

![Routed layout, cells coloured by unit](doc/images/layout.png)

The picture is `gcr`'s routed design at revision 3 (run rev3-02), drawn from
its DEF by `make picture` (`flow/picture.py`). Cells are coloured by the
unit in their instance names, and fill, wiring and the supply grid are left
out. The ten lane groups of the filter stand in two rows of five: the FIR
lanes at the west end by the video inputs, then the eight IIR windows, with
the adder tree and the filter's control in the spine between the rows. The
transform logic, grown by revision 3's gain sums, fills the band's east end.
Synthesis keeps lane names only on registers, so the lanes' gates show as
other filter logic inside each group. Repair and clock buffers carry no unit
and are drawn in light grey, and the spare cell clusters are drawn in black.

## Status

| Block | State | Figures from |
|---|---|---|
| `gcr` revision 3 | signed off and released in release 1.6 (commit `44810e1`, release-07) | rev3-02, signoff-13, release-07, clones-01, drc-extra-06 |
| `gcr16` revision 3 | signed off and released in release 1.6 (commit `44810e1`, release-07), on its layout with release 1.3's pins | rev3-02, signoff-14, release-07, clones-01, drc-extra-06 |
| `gcr_lp` revision 3 | signed off and released in release 1.6 (commit `44810e1`, release-07) | rev3-02, signoff-13, release-07, clones-01, drc-extra-06 |
| `gcr_fast` revision 3 (118 MHz) | signed off and released in release 1.6 (commit `44810e1`, release-07) | rev3-02, signoff-13, release-07, clones-01, drc-extra-06 |
| Releases 1.1 to 1.5 (revisions 1 and 2) | signed off and released at their commits (Earlier releases below); not rebuilt from this commit | release-06 |

The whole sign-off of all four levels at revision 3, `make signoff
SIGNOFF_FLAGS=--record` (signoff-13), ended with

    SIGNOFF PASS gcr: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS gcr16: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS gcr_lp: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS gcr_fast: 30 passed; not applicable: frozen, levels, faults, record

and signoff-14 gave `gcr16` SIGNOFF PASS again on its final layout, whose
pins were then set to release 1.3's ([runs/signoff-13.rst](runs/signoff-13.rst)).
The release run release-07 on a clean clone of `44810e1` then gave SIGNOFF
PASS on all four with the release bars, 31 passed each, its `record` items
within 2% of those runs (Release below).
`record` is not applicable in a recording run. The own checks pass but for
the listed misses below, so `make signoff` exits 2, as at every release
since 1.1. `gcr_lp` reads 57.40 mW over its locked adapted-phase window
against 67.0 mW, and `gcr_fast` 62.45 mW at 118 MHz against 73.0 mW.
`gcr_fast` meets 8.474 ns with +0.350 ns of setup at the slow corner, set by
the capture memory's read, with the read register placement, SRAM clock
buffers and clock lead of release 1.5 (Payette-GCR specification, Speed
grade).

### Revision 3

Revision 3 mends three faults of revision 2 on every level, with `ID[7:0]`
0x03 (Payette-GCR specification, Revision 3):

* a `WIN_DELAY` write below 3 or above 992 is stored as 3 or 992, so the
  register and a `LOAD` use the clamped delay;
* the transform measures the main path's gain over the bins that the
  capture shows and takes it out of the product, so the response is the
  residual echo and an echo-free channel leaves the taps at zero, where
  revision 2's taps learnt to cancel part of the main path until every
  response was refused;
* the zero taps of a clear reach the lanes at a frame start, so no output
  mixes two tap sets.

The adaptation change was reviewed before its RTL (Design review, Revision
3). Its RTL is a patch set in `rev3/` (with `gcr_lp`'s own solver and host
patches in `gcr_lp/rev3/`) applied after each level's patches, in copies
under `build/`, so `rtl/` stays byte for byte release 1.1's (`make
check-rtl`). The model gives revision 3 with `--revision 3`, and its cases
are in `tests/cases_rev3` and `tests/cases16_rev3`, where each fault has its
part in `taps`, `restart` or `bfp` that fails on the released RTL. `restart`
also ends with two placements that the model now gives as the specification
does (Window placement): one on a spectrum of zeros, with no kept bin, and
one at `SPEC_SHIFT` 7. An update takes 37 cycles more than in revision 2
(49,008 and 52,857 at 40 lanes), and the gain sums add 5,700 to 6,000 cells,
574 of them registers, to each level.

The layouts (rev3-02, [runs/rev3-02.rst](runs/rev3-02.rst)) take these
changes of the flow, each found by a check that failed on the trial layouts
of rev3-01:

* `gcr`'s transform region no longer fits beside the lane array at 55%, so
  it takes all that the lane array leaves but one lane channel, at 67%
  (floorplan notes, Regions); `gcr16`'s own floorplan takes the same rule,
  at 57%, which clears its lane groups of the transform region;
* `gcr` places every signal pin from release 1.1's committed abstract
  (`views/gcr.lef`), as `gcr_lp` and `gcr_fast` do, and `gcr16` from
  release 1.3's (`views/gcr16/gcr16.lef`), so that revision 3 is a drop-in;
  their own views are kept in `views/rev3` and `views/gcr16/rev3`;
* the video reset tree folds synthesis's buffers and inverter pairs on its
  root net, which had left the tree of `gcr` and `gcr_lp` with one load.

Revision 2's metal-only ECO, its views and checks, and release 1.1's layout
are no longer built; they stay in the tree and run at commit `832df6a`
(Earlier releases).

### Derivative `gcr16`

`gcr16` has `LANES` = 16: the 64-tap FIR and two 32-tap windows, one output
history SRAM that both windows read (in read slots 0 and 1), a 256x16 tap
store holding 128 taps (table entries from 128 up read zero and ignore
writes), revision 3's registers and `ID` 0x4743_10_03. The adder tree has
two stages of two levels, and the freed register sits on the output path
after rounding and saturation, so the output delay stays 523 cycles
([doc/specification.rst](doc/specification.rst),
[doc/interface.rst](doc/interface.rst)). It is pin for pin a drop-in for
`gcr`; what a chip takes from its own data is in
[doc/integration.rst](doc/integration.rst), The 16-lane block gcr16.

Its RTL is built in `build/gcr16-rev3/rtl` by `make gcr16-rev3-sources`
from `rtl/`, revision 2's patch, the derivative's patches in `gcr16/` and
revision 3's, each applied with no fuzz. Its testbench runs the cases of
`tests/cases16_rev3` with derivative steps for the shared history copy and
the table's end. The layout is the common flow with `DESIGN=gcr16` and the
block's settings and floorplan in `flow/gcr16` ([doc/floorplan.rst](doc/floorplan.rst),
Derivative gcr16), and every signal pin stays at release 1.3's place
(`views/gcr16/gcr16.lef`). Its outline, 2112.39 x 1408.26 um, was fixed from the
synthesis of its RTL freeze (`ec82d95`) and is a locked goal of the
specification (`die_area_um2` from 2,974,750 to 2,974,850 um2). Its routed
layout is pictured in [doc/images/gcr16_layout.png](doc/images/gcr16_layout.png).

### Earlier releases

Releases 1.1 to 1.5 were revisions 1 and 2 of the block. Each was signed off
by a release run on a clean clone (release-06 for release 1.5, which held
releases 1.1 to 1.4 to their recorded digests). Their layouts are built by
the flow at commit `832df6a`, and their records stay in `runs/`:

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | `ae8fe87` | revision 1, first sign-off | [runs/release-1.0.rst](runs/release-1.0.rst) |
| 1.1 | `545442c` | revision 1 (`ID` 0x01) | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.2 | `ab6a92c` | revision 2 (`IRQ_ENABLE[1]`, `ID` 0x02), a metal-only ECO on release 1.1's spares | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.3 | `3d0296a` | `gcr16` at revision 2 | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.4 | `e4d48c9` | `gcr_lp` at revision 2 | [runs/release-1.4.rst](runs/release-1.4.rst) |
| 1.5 | `832df6a` | `gcr_fast` at revision 2 | [runs/release-1.5.rst](runs/release-1.5.rst) |

Revision 2's ECO (`make rev2-eco` at `832df6a`) checks the rebuilt release
1.1 final DEF against `eco/release-1.1.sha256`, then wires ten spare cells
by a scripted stage (`flow/rev2_*.tcl`, `flow/rev2_splice.py`) that routes
only the 25 changed nets on Metal1 to Metal3 ([runs/eco-02.rst](runs/eco-02.rst)).
At this commit `build/gcr` holds revision 3's layout, so its base check
stops the stage. The digests of the released DEFs stay in
`eco/release-1.2.sha256`, `gcr16/release-1.3.sha256`,
`gcr_lp/release-1.4.sha256` and `gcr_fast/release-1.5.sha256`, and the
released views in `views/` (release 1.1's abstract and models, also the pin
reference of `gcr`, `gcr_lp` and `gcr_fast`), `views/rev2/` and
`views/gcr16/` (release 1.3's, the pin reference of `gcr16`).

### Open items (own checks, listed in `signoff/pending`)

* `check-floorplan` and `gcr16-floorplan`: the floorplan check reads
  63.98% (`gcr`) and 65.13% (`gcr16`) utilization at the floorplan against
  the requirements' 62% +/- 1%. Both outlines were fixed at RTL freeze and
  are locked goals, and revision 3's gain sums add about 86,600 and
  84,000 um2 of cells with scan. The outlines stay, so that revision 3 is a
  drop-in, and both place and route inside the utilization check's 61% to
  70% (69.60% and 69.75% routed). Every other floorplan item passes.
* `check-views`, `gcr16-check-views`, `gcr_lp-check-views` and
  `gcr_fast-check-views`: the slow timing models are 11 to 15 ps more
  pessimistic than the block's own timing on two or three host address
  arcs (`haddr[11]`, `haddr[10]`, `haddr[1]`), against the check's 10 ps
  tolerance. Cause: the model writer times each input's setup arc with the
  other data inputs at the library's 2.507 ns slew limit (views-04). No
  model figure is optimistic, and the fast models pass.
* `gcr-mutant-survivors`, `gcr16-mutant-survivors`,
  `gcr_lp-mutant-survivors`, `gcr_lp-mutant-93`, `gcr_lp-mutant-105` and
  `gcr_fast-mutant-survivors`: the survivors of signoff-13's draws, which
  pass their bars on every level (Targets and results). Each is of a kind
  that revision 2's draws left: a register never reset that is loaded in
  every cycle, the tap store's select or the sweep's bound stuck at 1 on
  accesses that nothing reads, `update_active` stuck at 1 (`gcr16`), an
  equivalent enable (93), and `refuse_count` never reset (105). A case with
  a refusal, a video reset and a `REFUSE_COUNT` read would catch 105, and
  it was not added.
* `gcr_fast-model-pacing`: the model at the 8.48 ns bench ratio gives
  revision 3's committed outputs and reads (892,173 and 6,804) only with
  the host pacing that the cases were scheduled with at 9.259 ns (`make
  gcr_fast-model`). With the pacing scaled as well it refuses every run,
  because the cases' schedule leaves a crossing and its idle cycle 16.96
  `hclk` cycles against its bound of 18. The testbench stops any timed
  action that starts late, and none did at 8.474 ns, which covers the
  bench's one `hclk` phase.

### Noticed and left

* Revision 3's `bfp` run takes 42 to 50 s alone at 40 lanes and `restart`
  about 30 s (43 s on a loaded machine), and each case folder's runs
  together are well over the sign-off's 40 s, as the released folders
  already were.
* In revision 3 a bin with `Q != 0` that is not kept keeps its own product,
  so the updates drive the response there toward zero. A model probe with
  the spectrum set in bins without reference energy found residuals up to
  164 at the median in-band `Q` and 1,028 at the largest.
* The tap update's `floor` moves a tap by +1 for a residual of -1 and not
  at all for +1 to +15 (Design review, R16). It is older than revision 3
  and was not changed.
* Revision 3's gain sums have two multipliers of their own, because a pass
  on the butterfly's would make the update 2,088 cycles longer, which the
  locked `reset_irq` run does not allow. They cost 5,700 to 6,000 cells.
* The revision 3 bench targets hand the host folder over inside the case
  folder's argument, because the simulator include passes one folder.
* `restart`'s placement on a spectrum of zeros has a response of zero, so it
  tests only that such a response is placed and that ties go to the first
  starts. A placement with no kept bin but non-zero products (a channel
  below a quarter of the reference's level in every bin) is in no case.
* `gcr_fast`'s capture memory leads its read registers by 0.21 ns only,
  because its clock tree starts at its clock gate one level above the
  SRAM's buffer and the lead never climbs past a gate. Its reads, at
  +0.36 ns, are the level's worst path. A second buffer after the gate, or
  late read registers, would give more; neither was needed.
  This was measured on release 1.5's layout (gcr_fast-01) and not again on revision 3's.
* The SRAM clock lead hangs three SRAMs (both histories and the tap store)
  on one tree net, `clknet_leaf_7_clk`, whose buffer stands 380 to 830 um
  from their clock buffers (1.9 mm of wire on the net), and the
  transform's four on its gated root net, 640 to 1,340 um away (3.2 mm).
  The sign-off's slew, load and timing items pass on them, and no own check
  looks at the branches. A repeater at each branch's far end would shorten
  the nets that the rest of those subtrees share.
  This was measured on release 1.5's layout (gcr_fast-01) and not again on revision 3's.
* Placing the read registers gained little (66 to 61 um of wire on average),
  because the 40 um halo is most of each wire.
* The slew aim of 40 ps at the SRAM clock pins holds on the placement
  estimate. Extracted, the pins read 40 to 55 ps.
  This was measured on release 1.5's layout (gcr_fast-01) and not again on revision 3's.
* Placement repair to 0.6 ns (the placed stage-slack fix) upsizes and
  buffers register paths that the tree step's repair would have reached
  anyway; its power was not split out of the 70.20 mW.
* `gcr_fast`'s ECO stage inserts 1,793 hold buffers on the routed database
  (hold from -0.005 to +0.078 ns), against 852 with `gcr_lp`'s settings
  (route-01) and 585 on `gcr_lp`; why the count grew with the read measures
  was not traced.
  This was measured on release 1.5's layout (gcr_fast-01) and not again on revision 3's.
* The reset root check covers the video reset alone. `hresetn` has no
  planned tree, and a reset pin fed from elsewhere without touching the root
  would not be seen.
* `gcr_lp`'s clock gates saved 1.54 mW on its layout against the 2.58 mW
  costed on the lane-only split; the gap, of the order of two layouts'
  difference, was not traced.
* About 274 flops of the gating pool stay on the free clock, where the load
  condition is not known one cycle ahead without a second copy of the
  solver's sequencer, or where the register is a crossing source
  (Payette-GCR specification, Clock gates). The filter's `shadow_value` and
  `delay_shadow` (94 flops) would need the equal-function check to drive
  the writes one cycle ahead.
* The equal-function check of `gcr_lp` is a random simulation, not a proof,
  and covers the filter and its lanes of release 1.4's RTL. Revision 3's
  filter patch (the clear held to a frame start) is not in it. The new gates in the solver and host
  rest on the locked testbench and on scratch probes that were not
  committed.
* `gcr_lp`'s `clk` arrives about 0.3 ns later than `gcr`'s (2.288 ns slow),
  so a chip balanced to `gcr` must balance again to `gcr_lp`'s models.
  This was measured on release 1.4's layout and not again on revision 3's.
* The two enables set by the reset (delay fetch, window delays) are a
  resettable flop and an inverter, so the gate's enable pin is one inverter
  away from its register.
* `gcr16`'s spare cells take 1.31% of the cell area against the plan's
  1.1%, because the spare grid over the host strip and the solver covers
  more of the smaller core (every type within 250 um of every row).
  This was measured on release 1.3's layout and not again on revision 3's.
* `gcr16`'s stage-slack margin at placement was thin in release 1.3 (0.934
  ns against the 1.0 ns limit); revision 3's placed spread is 0.717 ns (signoff-13's own checks).
* `gcr16`'s clock tree and ECO round run the common scripts with the
  block's settings; it has no clock or ECO script of its own.
* `gcr16`'s 32 scan port buffers stand about 380 um north of their pins,
  because no rows remain under the capture SRAM's halo. The shift budgets
  hold them, and no check looks at the distance.
  This was measured on release 1.3's layout and not again on revision 3's.
* Test gaps that remain are listed in the verification plan: among them the
  lost side of an update-done event that meets `rst_n`, a clear of
  `UPDATE_DONE` that meets the reset's own toggle change, and two interface
  statements after `hresetn` that rest on the RTL and a scratch probe.
  Release 1.1's own bench does not run revision 2's `reset_irq` cases,
  although its logic for them is the same.
* `reset_irq` loads the transform tables only in four states, so the
  sign-off's two-state bench and gate runs do not load them.
* An equivalence proof slows far more than its share of the cores when
  another proof runs beside it: revision 2's took 480 s alone and 2,348 to
  2,797 s in four of five runs side by side (eq-probe-04 to 08). CI runs
  the proofs one at a time, and the budget of 3,600 s is 1.3 times the
  slowest shared run, so a runner that shares its cores with other work
  has little margin.
* The power windows of `signoff/phases` and `make power-phases*` name the
  released design files and were not run on revision 3's layouts. Revision
  3's power figures are the sign-off's over the locked windows.
* `gcr`'s static drop on VDD rose to 0.116% (1.39 mV at the host's table
  write registers near (744, 1671) um), from release 1.1's 0.042%, still far
  under the 3% limit; the cause was not traced.
* The `clk` insertion delay moved on every level: `gcr` 2.071 ns slow
  against release 1.1's 1.953 ns, `gcr_lp` and `gcr_fast` about 0.17 and
  0.20 ns earlier than releases 1.4 and 1.5. A chip balanced to a released
  level must balance again to revision 3's views.
* The spare report's fault run writes its planted-fault report over the
  real one (`6_final_spares.rpt`, `spares.txt`), so those files read FAIL
  after `make check-report-spares`; the check's own verdicts are right.
* The final GDS is streamed from the final DEF by a rule that goes by
  dates, not content, unlike the layout's stages: in a fresh checkout the
  merge script is newer than a kept DEF, so `make drc-extra` streamed
  `gcr`'s GDS again from the same DEF (drc-extra-06). Each extra-rules run
  also takes 15 to 20 GB of memory, so four at once do not fit on a 47 GB
  machine beside CI.
* CI no longer runs the released levels' function runs and four-state
  checks, or revision 2's ECO, proof and checks. Those run at `832df6a`.

| Item | State |
|---|---|
| Specification, interface, model, RTL, testbench | done; revision 3's twelve bench runs pass, bit-exact, on all four levels (`gcr_fast` at 8.474 ns with its testbench patch); the model gives revision 3's outputs and reads at `gcr_fast`'s clock ratio with the cases' pacing (`make gcr_fast-model`) |
| Coverage, mutants, gate simulation | pass in signoff-13 on all four levels (figures in Targets and results; 24 gate runs each, on the synthesis and final netlists) |
| Synthesis, floorplan, scan, spare cells, reset tree, clock tree, routing, ECO round, GDS | done at revision 3 on all four levels (rev3-02) |
| Timing, electrical, rtl, equivalence, crossings, DRC, LVS, antenna, grid, IR, power | pass in signoff-13 on all four levels |
| The deck's extra rules | 862 rules and 0 markers on revision 3's GDS of all four levels (drc-extra-06, [runs/drc-extra-06.rst](runs/drc-extra-06.rst)), as on releases 1.1 to 1.5 (drc-extra-01 to 05); the SRAMs are black boxes; density not checked on any |
| Cloning reports | every level's broadcast registers with fanout and slack before and after, against a placement without copies (clones-01; Targets and results) |
| Hand-off views | `gcr`'s in `views/rev3/`, `gcr16`'s in `views/gcr16/rev3/`, `gcr_lp`'s in `views/gcr_lp/` and `gcr_fast`'s in `views/gcr_fast/` (cell name `gcr`), each held equal to the rebuilt ones by its configuration; `views/gcr.lef` (release 1.1) and `views/gcr16/` (release 1.3) stay as the pin references; the slow models miss our own view check by 11 to 15 ps on two or three arcs |
| Integration notes | [doc/integration.rst](doc/integration.rst) |

## Targets and results

Every figure below is revision 3's and comes from the recorded sign-off
signoff-13 (`make signoff SIGNOFF_FLAGS=--record` on commit `eab687c`, in
the working checkout) and, for `gcr16`, from signoff-14, its sign-off
again after its pins were set to release 1.3's (`signoff run
signoff/gcr16.toml --record` on `4a6e930`): the sign-off's report where it
gives the figure, and the own checks of the same run otherwise. Release
1.5's figures are in [runs/release-1.5.rst](runs/release-1.5.rst) and
release 1.0's in [runs/release-1.0.rst](runs/release-1.0.rst).

| Target | Limit (`gcr16`'s where it differs) | `gcr` | `gcr16` | `gcr_lp` | `gcr_fast` |
|---|---|---|---|---|---|
| Output rate | 8 cycles per sample | 8 (bench `workload`) | 8 | 8 | 8 |
| Update time | under 60,000 cycles | 52,857 at placement (bench), 49,008 at an update | 49,539 at placement | 52,857 at placement | 52,857 at placement |
| Output delay | 64 sample periods plus at most 18 cycles, fixed | 523 cycles, fixed (bench) | 523 cycles, fixed | 523 cycles, fixed | 523 cycles, fixed |
| Bit-exact to the model | every sample | every sample in 12 runs | every sample in 12 runs | every sample in 12 runs | every sample in 12 runs (patched bench, 8.474 ns) |
| Cells | about 105,000; `gcr16` about 70,000 and at most 140,000 (estimates) | 93,836 synthesized; 116,369 placed without fill | 49,612 synthesized; 60,836 placed without fill | 90,066 synthesized; 110,817 placed without fill | 90,392 synthesized; 111,848 placed without fill |
| Setup, slow corner, 108 MHz (`gcr_fast`: 118 MHz) | no negative slack | +0.671 ns (shift mode +2.732 ns) | +0.682 ns (shift mode +2.105 ns) | +0.705 ns (shift mode +2.057 ns) | +0.350 ns at 118 MHz (8.474 ns; shift mode +1.649 ns) |
| Hold | no negative slack | +0.077 ns fast, +0.278 ns slow | +0.087 ns fast, +0.311 ns slow | +0.074 ns fast, +0.278 ns slow | +0.080 ns fast, +0.266 ns slow |
| clk insertion delay | at most 2.7 ns | 2.071 ns slow, 1.325 typical, 0.893 fast | 1.658 ns slow, 1.047 typical, 0.707 fast | 2.121 ns slow, 1.332 typical, 0.888 fast | 2.116 ns slow, 1.344 typical, 0.910 fast |
| Utilization at the outline | 62% | 63.98% at the floorplan (listed miss); 69.60% routed | 65.13% at the floorplan (listed miss); 69.69% routed | 61.45% at the floorplan; 66.11% routed | 61.52% at the floorplan; 66.23% routed |
| Aspect ratio | 1.5:1, wider than tall | 1.500 (2664.165 x 1776.110 um) | 1.500 (2112.39 x 1408.26 um) | 1.500 (2664.165 x 1776.110 um) | 1.500 (2664.165 x 1776.110 um) |
| Die area | `gcr16`: 2,974,750 to 2,974,850 um2; the others: 4,731,800 to 4,731,900 um2 (locked) | 4,731,850 um2 | 2,974,794 um2 | 4,731,850 um2 | 4,731,850 um2 |
| Pins | a revision is a drop-in | all 162 at release 1.1's places | all 162 at release 1.3's places | all 162 at release 1.1's places | all 162 at release 1.1's places |
| Static IR drop | within 3% per rail | 1.39 mV (0.116%) on VDD, 0.444 mV (0.037%) on VSS, at 350 landing points per net | 0.831 mV (0.069%) on VDD, 0.376 mV (0.031%) on VSS, at 216 and 196 landing points | 0.569 mV (0.047%) on VDD, 0.426 mV (0.036%) on VSS | 0.505 mV (0.042%) on VDD, 0.494 mV (0.041%) on VSS |
| Stage slack balance | within 1.0 ns | 0.828 ns routed (1.196 to 2.023 ns) | 0.406 ns routed (1.426 to 1.832 ns); 0.717 ns placed | 0.413 ns routed (1.190 to 1.603 ns); 0.562 ns placed | 0.265 ns routed (1.153 to 1.418 ns); 0.299 ns placed |
| Signals on Metal1 to Metal5 | no higher layer | met, 0 router and 0 DRC violations | met, 0 router and 0 DRC violations | met, 0 router and 0 DRC violations | met, 0 router and 0 DRC violations |
| Scan | full scan, 16 chains | 21,059 flops shift clean | 10,293 flops shift clean | 19,598 flops shift clean | 19,609 flops shift clean |
| Power at the workload | (reported) | 66.66 mW, whole run | 31.18 mW whole run | **57.40 mW** adapted (locked: at most 67.0 mW) | **62.45 mW** adapted at 118 MHz (locked: at most 73.0 mW) |
| Coverage | 90% of lines and of branches | 98.67% lines, 97.63% branches | 98.67% lines, 97.63% branches | 98.76% lines, 97.75% branches | 98.76% lines, 97.75% branches |
| Mutants caught | 85% of all, 70% in control logic | 28 of 30 and 19 of 20 | 29 of 30 and 18 of 20 | 28 of 30 and 17 of 20 | 28 of 30 and 17 of 20 |

The update time at placement is the figure that the sign-off reads from the
bench; an update that keeps the windows takes 49,008 cycles at 40 lanes and
48,624 at 16 (Payette-GCR specification, Update timing). `gcr`'s worst
setup path is now the spectrum SRAM's read (`u_transform.u_spectrum`), and
`gcr_fast`'s the capture memory's, as in release 1.5.

The cloning reports (`make DESIGN=<level> report-clones`, run clones-01 on
the final databases of release 1.6 at commit `dec39a0`,
[runs/clones-01.rst](runs/clones-01.rst), which gives each register with
its fanout and slack before and after) set each level's copies against a
placement of the same floorplan, with the level's own settings, in which
every broadcast register stays single. Worst slow-corner slack of the
broadcast registers' paths after the placement's repair, and on the final
database:

| Level | Registers | Copied, with copies | Single | With copies | Final |
|---|---|---|---|---|---|
| `gcr` | 48 | 31, 484 | 1.659 ns | 2.795 ns | 2.607 ns |
| `gcr16` | 48 | 22, 176 | 2.400 ns | 2.607 ns | 1.856 ns |
| `gcr_lp` | 48 | 31, 478 | 1.817 ns | 2.735 ns | 2.662 ns |
| `gcr_fast` | 48 | 31, 489 | 2.199 ns | 2.410 ns | 1.869 ns |

On `gcr16` and `gcr_fast` the worst path with copies is on a register that
the flow did not copy; over the copied registers alone it is 4.640 and
2.891 ns.

CI (`make ci`, the test command) ran by `.ci/run` on a clean clone of
`2718376` with an empty home folder, alone on the machine (ci-21): 44 steps
passed, 0 failed and three stayed open, all listed in `signoff/pending`
(`check-floorplan`, `gcr16-floorplan`, `gcr_fast-model-pacing`), in 38.9
minutes. The clone and its build folder took 13 GB of disk, so a runner
needs that much free. The commits after it change documents and run
records only.

## Power

Revision 3's power comes from the sign-off's power check in signoff-13 at
the typical corner: `gcr_lp` and `gcr_fast` over their locked windows of the
adapted phase, `gcr` and `gcr16` over the whole workload run. Revision 3's
workload case first differs from its input at sample 62,034, as revision
2's does (`power/windows.py` reads it from `tests/cases_rev3` and
`tests/cases16_rev3`), so the locked windows still hold the adapted phase.

| Level | Window | Revision 3 | Limit | Released level |
|---|---|---|---|---|
| `gcr` | whole run | 66.66 mW | reported | 67.96 mW (revision 2) |
| `gcr16` | whole run | 31.18 mW | reported | 32.19 mW |
| `gcr_lp` | adapted | **57.40 mW** | at most 67.0 mW | 64.08 mW |
| `gcr_fast` | adapted, 118 MHz | **62.45 mW** | at most 73.0 mW | 70.20 mW |

The adapted phase reads about 6.7 mW (`gcr_lp`) and 7.8 mW (`gcr_fast`)
less than in the released levels. The drop was not split by unit, cell
class or clock network, and the window runs below were not repeated on
revision 3.

The tables below are the released levels' window runs.

The sign-off's power check ran on the released final layouts of revision 2
and `gcr16`, and on `gcr_lp`'s, over windows of the workload run (power-01,
power-02 and power-03; [runs/power-01.rst](runs/power-01.rst),
[runs/power-03.rst](runs/power-03.rst)). The workload keeps every tap at
zero for its first 62,034 samples and captures back to back, so the
adapted phase is the demanding one and filtering only is a receiver's
steady state. The windows are derived in the Payette-GCR verification,
Workload phases. `gcr_lp`'s goal, at most 67.0 mW, is locked on the adapted
phase.

| Window (typical corner) | Revision 2 | `gcr_lp` | `gcr16` | `gcr_fast` at 118 MHz |
|---|---|---|---|---|
| Whole run | 67.96 mW | 51.36 mW | 32.19 mW | 56.18 mW |
| Zero taps (samples 0 to 62,033) | 57.94 mW | 42.67 mW | 27.95 mW | 46.60 mW |
| Adapted (62,034 to the end) | 82.89 mW | **64.08 mW** | 38.29 mW | **70.20 mW** |
| Filtering only (108,966 / 108,918 to 110,501) | 76.97 mW | 58.72 mW | 32.91 mW | 64.28 mW |
| Tail | 79.41 mW | 61.11 mW | 36.07 mW | 66.89 mW |

`gcr_fast`'s windows hold the same `clk` cycles on the 8.48 ns bench clock
(power-04, [runs/power-04.rst](runs/power-04.rst)). Its goal, at most
73.0 mW adapted, is `gcr_lp`'s 67.0 mW at the same energy per cycle.
`gcr_lp`'s adapted power scaled to that clock is 69.98 mW, so the closure
costs 0.22 mW (0.31% per cycle), mostly in combinational logic of the adder
tree, the FIR lanes and the test logic. About 0.09 mW of the scaling is
`hclk`'s, which stays at 50 MHz.

`gcr_lp` takes three measures from the split of revision 2:

* one multiplier stage per lane with the tap on the recoded side, and an
  output stage after rounding that keeps the 523-cycle delay (1,473 fewer
  flops clocked in every cycle);
* a clock tree of 120 um sink clusters on two-drive leaves with a 0.18 ns
  clock-pin slew aim;
* 22 new clock gates on 445 flops of enable registers that load in at most
  a quarter of the cycles, each enabled by a register of its own one cycle
  ahead (Payette-GCR specification, Clock gates).

The first two alone read 65.625 mW (gcr_lp-lane-02). The gates were costed
on that split at 2.58 mW and brought 1.54 mW (gcr_lp-route-02). Against
revision 2 the window lanes fall by 9.0 mW adapted, the FIR lanes by 1.4 mW
and the clock tree's buffers by 6.6 mW. Glitch power is not counted, since
the activity comes from a simulation without cell delays, and the one-stage
lanes glitch more.

`make power-phases` runs the window runs of revision 2 and `gcr16`, and
`make power-phases-gcr_lp` those of `gcr_lp` (4 to 8 minutes each), `make
power-split PHASE=gcr_lp-adapted` splits one of them by unit, cell class
and clock network, and `make power-tables` prints the records' tables. These
stay out of CI, because each run repeats the gate-level workload. CI holds
the configurations in `signoff/phases` to their generator (`make
check-power-windows` and its fault run).

## Release

Release 1.6 is revision 3 on all four levels, in the outlines and pins of
releases 1.1 (`gcr`, `gcr_lp`, `gcr_fast`) and 1.3 (`gcr16`). It is commit
`44810e1`, which holds the records of signoff-13 and signoff-14. The
release run release-07, `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of that commit beside the project's checkout with an empty build
folder, rebuilt all four levels from synthesis, found `rtl/` release 1.1's
and every final DEF at its release 1.6 digest, and ended with

    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcr_lp: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcr_fast: 31 passed; not applicable: frozen, levels, faults

([runs/release-1.6.rst](runs/release-1.6.rst)). Its own checks pass but for
the listed misses, so `make signoff` exits 2. The commits after it change
documents and run records, and the make rule of the placement without
copies that the cloning report compares against (`dec39a0`), which no step
of the release build or sign-off runs.

`make signoff` rebuilds all four levels at revision 3 from synthesis with
their views, holds `rtl/` to release 1.1's digests and each final DEF to
release 1.6's digest (`rev3/release-1.6.sha256`,
`gcr16/release-1.6.sha256`, `gcr_lp/release-1.6.sha256`,
`gcr_fast/release-1.6.sha256`), signs off the four configurations and runs
the own checks. One level alone:

* `gcr`: `make finish views` and `signoff run signoff/gcr.toml`
  (`build/gcr/`);
* `gcr16`: `make gcr16-layout` and `signoff run signoff/gcr16.toml`
  (`build/gcr16/`);
* `gcr_lp`: `make gcr_lp-layout gcr_lp-views` and
  `signoff run signoff/gcr_lp.toml` (`build/gcr_lp/`);
* `gcr_fast`: `make gcr_fast-layout gcr_fast-views` and
  `signoff run signoff/gcr_fast.toml` (`build/gcr_fast/`).

Releases 1.0 to 1.5 are built at their own commits (Earlier releases);
`make signoff` at `832df6a` rebuilds and signs off releases 1.1 to 1.5. No
release is tagged; releases are named by commit.

## Using the repository

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker) and the
`signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: `rtl/` against release 1.1 and that check's fault run; lock, design, bench, mutants and coverage of revision 3 of `gcr`, `gcr16`, `gcr_lp` and `gcr_fast`; synthesis of `gcr` and `gcr16`; `gcr`'s flow at full size to the final database with its slack and router checks, its DEF digest with that check's fault run and its pins against release 1.1's abstract; for `gcr16` its flow to the final database with slack and router checks, its DEF digest with the check's fault run, its pins against release 1.3's abstract, its floorplan check and the check's run on an outline that is too small; the early sign-off on the placed design; the floorplan and chain check; the scan shift runs of `gcr` and `gcr16`; the spare report and its fault check; the reset report; equivalence of synthesis and layout; revision 2's new cases run on revision 1, where each must fail; the power windows against their generator and that check's fault run; for `gcr_lp` its flow with slack and router checks, equivalence of its final netlist, its floorplan check, the pin check and its fault run, the early sign-off and the equal-function check with its fault run; for `gcr_fast` the same without the equal-function check, and the model check with its fault run and the listed pacing run; the reset root check on all four levels and its fault run; the four-state checks of all four levels |
| `make signoff` | the layouts and views of `gcr`, `gcr16`, `gcr_lp` and `gcr_fast` at revision 3 rebuilt to GDS, the `rtl/` and four DEF digest checks, the four whole sign-offs (`gcr` beside `gcr16`, then `gcr_lp` beside `gcr_fast`) and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` for those runs) |
| `make finish` | `gcr`'s revision 3 flow to the final database `build/gcr/6_final.odb` and its GDS, ECO round included (its RTL copy is built first in `build/rev3/rtl`) |
| `make views` | the hand-off views in `build/gcr/views/`: GDS, LEF, slow, typical and fast Liberty, scan netlist, SPEF of three corners, SDC of both modes |
| `make update-views` | copies `gcr`'s LEF and slow and fast Liberty into `views/rev3/` after a layout change (`views/gcr.lef` stays release 1.1's abstract, the pin reference) |
| `make check-views` | the abstract's check and each timing model against the block's own timing |
| `make report-clones` | the broadcast registers and their copies with loads and slack, then their gain over a placement without copies (`make clones-before`) |
| `make report-spares` | the spare cells by type and region, with the largest distance from a row to each type; fails on an untied input, a missing type or a reach over 250 um |
| `make check-report-spares` | the spare report run on a database with two planted faults, which it must report |
| `make report-reset` | the video reset tree: buffers, deepest chain, arrival spread, recovery and removal slack |
| `make drc-extra` | the deck's extra rules on the final GDS, which the sign-off's configuration leaves out |
| `make check-insertion check-stage-slack check-utilization` | own checks on the final database |
| `make rev2-eco rev2-views rev2-checks equivalence-rev2` | revision 2's ECO stage on release 1.1's final database, its views, its own checks and its proof, with `make check-base`, `make check-rev2-def` and `make drc-extra-rev2`; they run at commit `832df6a` (here the base check stops them, since `build/gcr` holds revision 3) |
| `make rev2-bench-rev1` | revision 2's new run on revision 1's RTL; passes only when every case fails there |
| `make check-rtl` | `rtl/` against the digests of release 1.1's RTL in `eco/release-1.1-rtl.sha256` (`make check-rtl-fault`: three bad copies, each of which it must stop) |
| `make drc-extra-gcr16` | the deck's extra rules on `gcr16`'s GDS |
| `make drc-extra-gcr_lp drc-extra-gcr_fast` | the deck's extra rules on `gcr_lp`'s and `gcr_fast`'s GDS, each with its own common configuration (`DRC_EXTRA_COMMON`) |
| `make check-gcr-def check-gcr16-def check-gcr_lp-def check-gcr_fast-def` | each level's final DEF against release 1.6's digest in `rev3/`, `gcr16/`, `gcr_lp/` or `gcr_fast/release-1.6.sha256` (the `-fault` targets: a changed copy, which each must stop) |
| `make gcr16-sources` | release 1.3's `gcr16` RTL and testbenches in `build/gcr16/` from `rtl/`, `tb/` and the patches of `eco/` and `gcr16/` |
| `make finish DESIGN=gcr16` | `gcr16`'s flow to its final database and GDS in `build/gcr16/` (any stage takes `DESIGN=gcr16`) |
| `make gcr16-layout` | `gcr16`'s final database and hand-off views (`make gcr16-update-views` copies them into `views/gcr16/rev3/`; `views/gcr16/` keeps release 1.3's, the pin reference) |
| `make gcr16-checks` | the own checks on `gcr16`'s layout: floorplan and chains, stage slack placed and routed, insertion, utilization, views, spares and their fault check, reset tree, the floorplan check on a too small outline and on a faulty floorplan, scan shift |
| `make gcr16-scan-sim` | the scan shift run on `gcr16`'s netlist |
| `make gcr16-picture` | `gcr16`'s layout picture |
| `make gcr16-bench` | release 1.3's twelve testbench runs of `gcr16` in the simulator |
| `make gcr_lp-sources` | release 1.4's `gcr_lp` RTL and testbenches in `build/gcr_lp/` from `rtl/`, `tb/` and the patches of `eco/`, `gcr_lp/lane/` and `gcr_lp/` (`GCR_LP_MEASURES=lane`: the lane pipeline alone, in `build/gcr_lp-lane/`) |
| `make finish DESIGN=gcr_lp` | `gcr_lp`'s flow to its final database and GDS in `build/gcr_lp/` (any stage takes `DESIGN=gcr_lp`) |
| `make gcr_lp-layout gcr_lp-views` | `gcr_lp`'s final database and hand-off views with the cell name `gcr` (`make gcr_lp-update-views` copies them into `views/gcr_lp/`) |
| `make gcr_lp-checks` | the own checks on `gcr_lp`'s layout: floorplan and chains, stage slack placed and routed, insertion, utilization, views, spares and their fault check, reset tree, pins, scan shift, four-state |
| `make gcr_lp-check-pins` | every pin of `gcr_lp`'s final DEF against release 1.1's abstract `views/gcr.lef` (`make gcr_lp-check-pins-fault`: moved, removed and cut-off copies, each of which it must stop) |
| `make gcr_lp-equal` | release 1.4's `gcr_lp` filter and lanes against revision 2's over 1.1 million random cycles (`make gcr_lp-equal-fault`: two hand-made mutants, each of which it must stop) |
| `make gcr_lp-bench gcr_lp-xcheck` | release 1.4's twelve testbench runs and four-state check |
| `make gcr_lp-lane-route gcr_lp-lane-power` | the lane pipeline with the new clock tree alone, laid out and measured over the adapted phase |
| `make gcr_lp-picture` | `gcr_lp`'s layout picture |
| `make rev3-sources gcr16-rev3-sources gcr_lp-rev3-sources gcr_fast-rev3-sources` | revision 3's RTL and testbenches of each level in `build/rev3`, `build/gcr16-rev3`, `build/gcr_lp-rev3` and `build/gcr_fast-rev3`, from the level's sources and the patches of `rev3/` and `gcr_lp/rev3/` |
| `make rev3-bench gcr16-rev3-bench gcr_lp-rev3-bench gcr_fast-rev3-bench` | revision 3's twelve testbench runs of each level on `tests/cases_rev3` or `tests/cases16_rev3` (`gcr_fast` at 8.474 ns); the `-xcheck` targets run the four-state check |
| `make gcr_fast-sources` | release 1.5's `gcr_fast` RTL and testbenches in `build/gcr_fast/` from `rtl/`, `tb/` and the patches of `eco/`, `gcr_lp/lane/`, `gcr_lp/` and `gcr_fast/tb/` |
| `make finish DESIGN=gcr_fast` | `gcr_fast`'s flow to its final database and GDS in `build/gcr_fast/`, with `constraints/gcr_fast` (any stage takes `DESIGN=gcr_fast`) |
| `make gcr_fast-layout gcr_fast-views` | `gcr_fast`'s final database and hand-off views with the cell name `gcr` (`make gcr_fast-update-views` copies them into `views/gcr_fast/`) |
| `make gcr_fast-checks` | the own checks on `gcr_fast`'s layout: floorplan and chains, stage slack placed and routed, insertion, utilization, views, spares and their fault check, reset tree and reset root, pins, scan shift, four-state |
| `make gcr_fast-bench` | release 1.5's twelve testbench runs at 8.474 ns (`BENCH_PERIOD=9.259`: at the released period) |
| `make gcr_fast-model` | the model at the 8.48 ns bench ratio on revision 3's committed cases against their outputs and reads (`make gcr_fast-model-fault`: a changed output and read, which it must stop; `make gcr_fast-model-pacing`: with the pacing scaled too, a listed miss) |
| `make gcr_fast-path-groups gcr_fast-sram-reads CHECK_DB=...` | the worst slack of each path group, and every SRAM read wire with each SRAM's clock lead and input setup and hold, on a database of `gcr_fast` (`GROUP_CORNER=fast` for the fast corner) |
| `make gcr_fast-measure MEASURES="place slew"` | `gcr_fast` laid out with only the read measures named (`none` for `gcr_lp`'s settings), in a folder of its own |
| `make gcr_fast-picture` | `gcr_fast`'s layout picture |
| `make check-reset-root` | the video reset's root net drives only reset pins and the reset tree's buffers, on `CHECK_DB` (`make check-reset-root-fault`: four bad databases, each of which it must stop) |
| `make power-windows` | the power configurations of each workload window in `signoff/phases`, from `power/windows.py` (`make check-power-windows`: the committed ones against it; `make check-power-windows-fault`: a moved window, which it must stop) |
| `make power-phases` | the sign-off's power check over each window on the final layouts with revision 2's and `gcr16`'s released design files (configured for releases 1.2 to 1.5, not for revision 3's layouts), in `build/phases/` (`make power-phases-gcr_lp` and `make power-phases-gcr_fast`: those levels') |
| `make power-split PHASE=rev2-adapted` | one window run split by unit, cell class and clock network, with the clock gates' enable shares (`make power-split-fault`: four bad inputs, each of which it must stop) |
| `make power-tables` | the tables of runs/power-01.rst, runs/power-03.rst and runs/power-04.rst from the window runs and their splits |
| `python3 power/gate_cost.py` | the new clock gates of `gcr_lp/gates.tsv` costed on a power run's split |
| `make picture` | the layout picture above |
| `make place` | synthesis, floorplan, scan swap and placement of `gcr`'s revision 3 into `build/gcr/` |
| `make bench` | release 1.1's testbench runs in the simulator (`make rev3-bench`: revision 3's) |
| `signoff run signoff/gcr.toml` | the whole sign-off of `gcr` at revision 3 (`signoff/gcr16.toml`, `signoff/gcr_lp.toml`, `signoff/gcr_fast.toml`: the other levels'; `signoff/gcr_eco.toml`: revision 2's, at `832df6a`) |

`build/` is a work folder and is not committed.

## Documents

* [doc/specification.rst](doc/specification.rst): function, number formats, units, adaptation.
* [doc/interface.rst](doc/interface.rst): ports, registers, tables, resets.
* [doc/floorplan.rst](doc/floorplan.rst): outline, macro rows, regions, grid.
* [doc/integration.rst](doc/integration.rst): clocks, resets, port budgets, power.
* [doc/verification.rst](doc/verification.rst): testbench, runs, coverage, mutants.
* [doc/design_review.rst](doc/design_review.rst): review cases and what covers them.
* [runs/](runs/): the table of runs and a record of each run that decided something.
