# Payette-GCR

Payette-GCR is the reference-trained ghost canceller in the video decoder of
an analog TV receiver. It sits between the front end and the comb filter on
their 108 MHz clock, cancels pre-ghosts out to 4.7 us with a 64-tap FIR and
post-ghosts from 0.22 us to 75.8 us with 32-tap recursive windows, and adapts
its taps from the ghost cancellation reference line through a 2,048-point
block floating point transform. It is one flat hard block in IHP SG13G2 with
eight single-port SRAMs, built at 40 multiplier lanes (eight windows). Its
derivative `gcr16` is the same block at 16 lanes (two windows), pin for pin
a drop-in, with seven SRAMs and its own outline. `gcr_lp` is revision 2
laid out again for less power in release 1.1's outline and pins, a drop-in
for `gcr` ([its layout picture](doc/images/gcr_lp_layout.png), floorplan
notes, Low-power implementation gcr_lp). `gcr_fast` is `gcr_lp` closed at
118 MHz, so that one block serves decoders that sample at 14.75 MS/s
(square pixels, 625 lines) as well as at 13.5 MS/s, in the same outline and
pins ([its layout picture](doc/images/gcr_fast_layout.png), floorplan
notes, Speed grade gcr_fast).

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

| Block | State | Figures from |
|---|---|---|
| `gcr` release 1.1 | signed off, released (commit `545442c`); its layout rebuilds unchanged in release 1.5 | release-06 |
| `gcr` revision 2, release 1.2 | signed off, released (commit `ab6a92c`); its layout rebuilds unchanged in release 1.5 | release-06 |
| `gcr16` | signed off, released in release 1.3 (commit `3d0296a`); its layout rebuilds unchanged in release 1.5 | release-06 |
| `gcr_lp` | signed off, released as release 1.4 (commit `e4d48c9`); its layout rebuilds unchanged in release 1.5 | release-06, power-03 |
| `gcr_fast` | signed off, released as release 1.5 (commit `832df6a`): `gcr_lp` closed at 118 MHz (8.474 ns), a drop-in for `gcr` in release 1.1's outline and pins | release-06, gcr_fast-01, power-04 |
| revision 3 of `gcr`, `gcr16`, `gcr_lp` and `gcr_fast` | RTL, model and testbench done and passing; trial layouts of `gcr16`, `gcr_lp` and `gcr_fast` route with positive slack, `gcr`'s stops at its floorplan; not the delivered layouts, **not signed off**, not released | rev3-01 |

`gcr_fast` meets 8.474 ns with +0.363 ns of setup at the slow corner and
+0.079 ns of hold at the fast one, and reads 70.20 mW over the adapted
phase on the 8.48 ns bench clock against the locked 73.0 mW (`gcr_lp`'s
64.08 mW scaled by 118/108 is 69.98 mW). Its RTL is `gcr_lp`'s unchanged.
The SRAM reads set the period: the 1024-deep macros take 7.7 ns to their
outputs at the slow corner, and a read needs 8.30 ns with no skew. Three
measures in the layout give them +0.36 ns or more: read registers placed in
front of their SRAM pins, an SRAM clock buffer of its own with a 40 ps slew
aim, and each SRAM clocked 0.2 to 0.6 ns ahead of its read registers, the
lead set from that SRAM's input setup slack (Payette-GCR specification,
Speed grade; [runs/gcr_fast-01.rst](runs/gcr_fast-01.rst)). The locked
testbench passes all twelve runs at 8.474 ns with one patch of `gcr_fast`'s
own, which sets the long video reset of `reset_irq` from the period.

Release 1.5 is **signed off**: the release run release-06, a
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit `832df6a`
in the project's place with an empty build folder, held `rtl/` to release
1.1 and the final DEFs of revision 2, `gcr16`, `gcr_lp` and `gcr_fast` to
their recorded digests, rebuilt all five layouts with their views and ended
with

    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcr_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcr_lp: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcr_fast: 31 passed; not applicable: frozen, levels, faults

after the recorded run signoff-12 on `cfef005`. The records are
[runs/release-1.5.rst](runs/release-1.5.rst), [runs/signoff-12.rst](runs/signoff-12.rst),
[runs/gcr_fast-01.rst](runs/gcr_fast-01.rst) and the sign-off rows of
[runs/signoff.csv](runs/signoff.csv). The own checks pass on all five
layouts in the same run, except the listed misses below, so `make signoff`
exits 2, as at every release since 1.1. Release 1.5 changes no RTL in
`rtl/` and no layout of releases 1.1 to 1.4, whose final DEFs rebuild with
their recorded digests.

Release 1.4 was signed off by the release run release-05, a
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit `e4d48c9`
in the project's place with an empty build folder, held `rtl/` to release
1.1 and the final DEFs of revision 2, `gcr16` and `gcr_lp` to their
recorded digests, rebuilt all four layouts with their views and ended with

    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcr_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcr_lp: 31 passed; not applicable: frozen, levels, faults

after the recorded run signoff-11 on `906962f`. The records are
[runs/release-1.4.rst](runs/release-1.4.rst), [runs/gcr_lp-01.rst](runs/gcr_lp-01.rst)
and the sign-off rows of [runs/signoff.csv](runs/signoff.csv). The own
checks pass on all four layouts in the same run, except the listed misses
below, so `make signoff` exits 2, as at every release since 1.1. Release
1.4 changes no RTL in `rtl/` and no layout of releases 1.1 to 1.3, whose
final DEFs rebuild with their recorded digests.

Release 1.3 was signed off by the release run release-04, a
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit `3d0296a`
in the project's place with an empty build folder, held `rtl/` to release
1.1, revision 2's final DEF to release 1.2 and `gcr16`'s final DEF to the
digest recorded for release 1.3, rebuilt all three layouts with their views
and ended with

    SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcr_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults

after the recorded run signoff-10 on `bf08aa1` had given SIGNOFF PASS for
all three. The records are [runs/release-1.3.rst](runs/release-1.3.rst)
and the sign-off rows of [runs/signoff.csv](runs/signoff.csv). The own
checks pass on all three layouts in the same run, except the listed misses
below, so `make signoff` exits 2, as at every release since 1.1.

Release 1.3 changes no RTL and no layout of `gcr`: `rtl/` is release
1.1's, and the final DEFs of release 1.1 and revision 2 rebuild with their
recorded digests. It adds `gcr16` and closes test gaps on every level:

* Reads at the first `hclk` edges after `hresetn` rises are specified
  (Payette-GCR interface, Counters) and tested in `irq_counters`. They kill
  mutant 9 of the sign-off's draw (the `SAT_COUNT` synchronizer's bit 6
  left without reset) on all three levels.
* Revision 2's `reset_irq` run has an update-done event that meets the fall
  of `rst_n` in the synchronizers and a host reset that outlasts the video
  reset indicator, each shown failing on hand-made mutants, and it covers
  25,700 samples in two states instead of 35,600.
* Every `ID` read compares the whole word with the case folder's `ID`
  (revision 2 has its own host files in `tests/cases_rev2`), with no force.
* The scan shift run takes the design's top and chain count from make, and
  runs `gcr16`'s netlist under its own name.

### Revision 3 (not yet released)

Revision 3 mends three faults of revision 2 on every delivered level, with
`ID[7:0]` 0x03 (Payette-GCR specification, Revision 3):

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
patches in `gcr_lp/rev3/`) applied after each level's patches, so every
released level still rebuilds as released. The model gives revision 3 with
`--revision 3`, and its cases are in `tests/cases_rev3` and
`tests/cases16_rev3`, where each fault has its part in `taps`, `restart`
or `bfp` that fails on the released RTL. All twelve runs pass on all four
levels, and the four-state checks pass (`make rev3-bench gcr16-rev3-bench
gcr_lp-rev3-bench gcr_fast-rev3-bench`, and the `-xcheck` targets; CI runs
both). An update takes 37 cycles more than in revision 2 (49,008 and
52,857 at 40 lanes), and the gain sums add 5,700 to 6,000 cells, 574 of
them registers, to each level.

Revision 3 is not laid out as the delivered layouts yet, and it is not
signed off or released. The trial layouts of rev3-01 are:

| Level | Setup, slow | Hold, fast | Result |
|---|---|---|---|
| `gcr_fast` (8.474 ns) | +0.350 ns | +0.080 ns | routed; its sign-off passes every check but `record` (no row) and `rebuilt` (no views) |
| `gcr_lp` | +0.721 ns | +0.081 ns | routed; the same sign-off result |
| `gcr16` | +0.705 ns | +0.087 ns | routed; sign-off not run |
| `gcr` | | | stops at the floorplan: the transform region (411 um at the unit density) and the lane array (2,291 um) do not fit across the 2,644 um band |

The two trial sign-offs read 98.76% of lines and 97.75% of branches, and
28 of 30 mutants and 16 of 20 in control logic. Their one new survivor, 102,
inverts the condition that takes `SPEC_SHIFT` at forward stage 10. Since
then `bfp` writes `SPEC_SHIFT` while an update runs, and fails on a copy of
the RTL with that mutant, but the draw was not run again
([runs/rev3-01.rst](runs/rev3-01.rst)).

Still to do: the mutant draw again, a floorplan setting for `gcr`'s larger
transform region, the
revision 3 layouts taking the place of the released ones in the build, CI
and `make signoff` (revision 2's ECO stage then leaves both, and stays
runnable at commit `832df6a`), the whole sign-off of every level, and a
release.

### Revision 2 (release 1.2)

Revision 2 adds `IRQ_ENABLE[1]`: `irq_update` also rises once when a video
reset ends, at the edge after the video reset indicator clears, and one
write of 1 to `IRQ_STATUS[1]` clears it. `ID[7:0]` reads 0x02 (revision 1:
0x01). Nothing else changes ([doc/interface.rst](doc/interface.rst),
[doc/specification.rst](doc/specification.rst)).

It is a metal-only change on release 1.1's final database. The frozen RTL,
testbench and flow of release 1.1 stay as they are; the RTL and testbench
changes are patches in `eco/`, applied to copies in the build folder. `make
rev2-eco` first checks the rebuilt release 1.1 final DEF against the digest
recorded from release 1.1's clean rebuild, then wires ten spare cells by a
scripted ECO stage (`flow/rev2_*.tcl`, `flow/rev2_splice.py`) that finds
its nets and spares by query, holds every other net's wires and routes only
the 25 changed nets on Metal1 to Metal3 ([runs/eco-02.rst](runs/eco-02.rst)).
The sign-off's frozen check (release-03) finds ports, placement, base
layers, clock tree, pins, pin order, outline and every layer from Via3 up
unchanged, with 0 cells added, removed, resized or moved.

| Masks that change | Shapes removed | Shapes added |
|---|---|---|
| Metal1 | 67 | 93 |
| Via1 | 67 | 79 |
| Metal2 | 222 | 345 |
| Via2 | 57 | 106 |
| Metal3 | 97 | 199 |

Figures from the ECO stage's wiring report (`build/rev2/6_rev2_wiring.rpt`,
eco-04, the same in release-03). All other masks are release 1.1's.

Spares: revision 2 uses ten of the 1,612 spare cells: cluster 66's hclk
flop (kept by name as `IRQ_ENABLE[1]`), mux2, AND-OR, two inverters, two
NOR2 and two NAND2, and one NAND2 of cluster 62. 1,602 remain in 107
clusters (`make rev2-checks`, spare report).

### Derivative `gcr16`

`gcr16` has `LANES` = 16: the 64-tap FIR and two 32-tap windows, one output
history SRAM that both windows read (in read slots 0 and 1), a 256x16 tap
store holding 128 taps (table entries from 128 up read zero and ignore
writes), revision 2's registers and `ID` 0x4743_10_02. The adder tree has
two stages of two levels, and the freed register sits on the output path
after rounding and saturation, so the output delay stays 523 cycles
([doc/specification.rst](doc/specification.rst),
[doc/interface.rst](doc/interface.rst)). It is pin for pin a drop-in for
`gcr`; what a chip takes from its own data is in
[doc/integration.rst](doc/integration.rst), The 16-lane block gcr16.

Its RTL is built in `build/gcr16/rtl` by `make gcr16-sources` from `rtl/`,
revision 2's patch and the derivative's patches in `gcr16/`, each applied
with no fuzz, so `rtl/` stays byte for byte release 1.1's (`make
check-rtl`). Its testbench runs `gcr`'s cases at 16 lanes from
`tests/cases16` (written by the model's generator) with derivative steps
for the shared history copy and the table's end. The layout is the common
flow with `DESIGN=gcr16` and the block's settings and floorplan in
`flow/gcr16` ([doc/floorplan.rst](doc/floorplan.rst), Derivative gcr16).

The RTL was frozen at `ec82d95`. The outline fixed from its synthesis,
2112.39 x 1408.26 um, is a locked goal of the specification
(`die_area_um2` from 2,974,750 to 2,974,850 um2), and the release run reads
2,974,794 um2. Its final DEF has the digest in `gcr16/release-1.3.sha256`, recorded
from signoff-10's clean rebuild and equal to the earlier builds'. The
deck's extra rules ran once on its GDS (`make drc-extra-gcr16`,
drc-extra-03): 862 rules, 0 markers; density was not checked, as on the
other levels.

Its routed layout is pictured in [doc/images/gcr16_layout.png](doc/images/gcr16_layout.png).

### Open items (own checks, listed in `signoff/pending`)

* `check-views` and `rev2-check-views`: one setup figure of the slow timing
  model (`haddr[1]`, on a path with 17.5 ns of slack) is 11 ps more
  pessimistic than the block's own timing, against the check's 10 ps
  tolerance, on both revisions. Cause: the model writer times each input's
  setup arc with the other data inputs at the library's 2.507 ns slew limit
  (views-04). No model figure is optimistic, and the fast model passes.
* `gcr16-check-views`: `gcr16`'s slow model misses the same check by
  12 ps on the same `haddr[1]` arc, with the same cause.
* `gcr_lp-check-views`: `gcr_lp`'s slow model misses the same check on
  three host address arcs (`haddr[11]` by 13 ps, `haddr[10]` and `haddr[1]`
  by 12 ps), with the same cause. The fast model passes.
* `gcr_lp-floorplan`: the floorplan check reads 59.57% utilization at the
  floorplan against the requirements' 62% +/- 1%. `gcr_lp` keeps release
  1.1's outline, the locked goal that makes it a drop-in, with 1,473 fewer
  lane flops, and is not padded. It places at 64.04%, and every other
  floorplan item passes.
* `gcr_lp-mutant-93`, `gcr_lp-mutant-102` and `gcr_lp-mutant-survivors`:
  the survivors of `gcr_lp`'s draw, which passes its bars (28 of 30, 16 of
  20). 93 is an equivalent enable mutant, and 102 a lost reset of
  `refuse_count` that only a testbench change could show.
* `gcr_fast-check-views`: `gcr_fast`'s slow model misses the same check on
  `haddr[1]` by 14 ps, with the same cause. The fast model passes.
* `gcr_fast-floorplan`: 59.69% utilization at the floorplan, for
  `gcr_lp`'s reason. It places at 64.41%.
* `gcr_fast-model-pacing`: the model at the 8.48 ns bench ratio gives the
  committed outputs and reads only with the host pacing that the cases were
  scheduled with at 9.259 ns (`make gcr_fast-model`). With the pacing
  scaled as well it refuses every run, because the cases' schedule leaves a
  crossing and its idle cycle 16.96 `hclk` cycles against its bound of 18.
  The testbench stops any timed action that starts late, and none did at
  8.474 ns, which covers the bench's one `hclk` phase.
* `gcr_fast-mutant-survivors`: `gcr_fast`'s draw is `gcr_lp`'s on the same
  RTL, with the same six survivors for the same reasons
  (mutants-19-gcr_fast).
* `rev2-report-spares`: after revision 2, the host strip's north-east rows
  near (755, 1763) um lie 283 to 308 um from a free spare of six types,
  over the 250 um reach; a further change there takes its spares from
  clusters 62, 100 or 65.

The sign-off's `rtl` check proves every output, clock and reset. It leaves
the next states of 1,959 datapath registers of release 1.1 (1,961 of
revision 2) and one SRAM address bit to 64 random runs of 20,000 cycles
(filter lanes, transform, solver; none in the host unit), and on `gcr16`
645 filter lane registers of 9,660, with no difference. `equiv` proves
every point on all three (release-04).

### Noticed and left

* Revision 3's `bfp` run takes 45.5 s alone at 40 lanes, and each case
  folder's runs together are well over the sign-off's 40 s, as the released
  folders already were.
* The model stops with an error on a placement response with `SPEC_SHIFT`
  below 8 or no kept bin, which the RTL places as any other. No case has
  one.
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
* `gcr_fast`'s capture memory leads its read registers by 0.21 ns only,
  because its clock tree starts at its clock gate one level above the
  SRAM's buffer and the lead never climbs past a gate. Its reads, at
  +0.36 ns, are the level's worst path. A second buffer after the gate, or
  late read registers, would give more; neither was needed.
* The SRAM clock lead hangs three SRAMs (both histories and the tap store)
  on one tree net, `clknet_leaf_7_clk`, whose buffer stands 380 to 830 um
  from their clock buffers (1.9 mm of wire on the net), and the
  transform's four on its gated root net, 640 to 1,340 um away (3.2 mm).
  The sign-off's slew, load and timing items pass on them, and no own check
  looks at the branches. A repeater at each branch's far end would shorten
  the nets that the rest of those subtrees share.
* Placing the read registers gained little (66 to 61 um of wire on average),
  because the 40 um halo is most of each wire.
* The slew aim of 40 ps at the SRAM clock pins holds on the placement
  estimate. Extracted, the pins read 40 to 55 ps.
* Placement repair to 0.6 ns (the placed stage-slack fix) upsizes and
  buffers register paths that the tree step's repair would have reached
  anyway; its power was not split out of the 70.20 mW.
* `gcr_fast`'s ECO stage inserts 1,793 hold buffers on the routed database
  (hold from -0.005 to +0.078 ns), against 852 with `gcr_lp`'s settings
  (route-01) and 585 on `gcr_lp`; why the count grew with the read measures
  was not traced.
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
  and covers the filter and its lanes. The new gates in the solver and host
  rest on the locked testbench and on scratch probes that were not
  committed.
* `gcr_lp`'s `clk` arrives about 0.3 ns later than `gcr`'s (2.288 ns slow),
  so a chip balanced to `gcr` must balance again to `gcr_lp`'s models.
* The two enables set by the reset (delay fetch, window delays) are a
  resettable flop and an inverter, so the gate's enable pin is one inverter
  away from its register.
* `gcr16`'s spare cells take 1.31% of the cell area against the plan's
  1.1%, because the spare grid over the host strip and the solver covers
  more of the smaller core (every type within 250 um of every row).
* `gcr16`'s stage-slack margin at placement is thin: 0.934 ns against the
  1.0 ns limit, after a first placed database at 1.004 ns (gcr16-place-01).
  Routed it is 0.520 ns.
* `gcr16`'s clock tree and ECO round run the common scripts with the
  block's settings; it has no clock or ECO script of its own.
* `gcr16`'s 32 scan port buffers stand about 380 um north of their pins,
  because no rows remain under the capture SRAM's halo. The shift budgets
  hold them, and no check looks at the distance.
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

| Item | State |
|---|---|
| Specification, interface, model, RTL, testbench | done; release 1.1's eleven bench runs, revision 2's twelve, `gcr16`'s twelve, `gcr_lp`'s twelve and `gcr_fast`'s twelve (with its testbench patch, at 8.474 and 9.259 ns) pass, bit-exact; the model gives the locked outputs at `gcr_fast`'s clock ratio with the cases' pacing (`make gcr_fast-model`); `gcr_lp`'s filter equals revision 2's over 1.1 million random cycles (`make gcr_lp-equal`) |
| Coverage, mutants, gate simulation | pass in release-06 on all five levels (the figures in Targets and results; 24 gate runs each, on the synthesis and final netlists) |
| Synthesis, floorplan, scan, spare cells, reset tree, clock tree, routing, ECO round, GDS | done at 40 lanes (route-09); revision 2 by the ECO stage (eco-04); `gcr16` at 16 lanes (gcr16-route-02); `gcr_lp` (gcr_lp-route-03); `gcr_fast` (gcr_fast-route-05); each rebuilt in release-06 |
| Timing, electrical, rtl, equivalence, crossings, DRC, LVS, antenna, grid, IR, power, frozen | pass in release-06 (frozen applies to revision 2 alone) |
| The deck's extra rules | pass on release 1.1's GDS (`make drc-extra`, drc-extra-01), revision 2's (`make drc-extra-rev2`, drc-extra-02), `gcr16`'s (`make drc-extra-gcr16`, drc-extra-03), `gcr_lp`'s (`make drc-extra-gcr_lp`, drc-extra-04) and `gcr_fast`'s (`make drc-extra-gcr_fast`, drc-extra-05), 862 rules and 0 markers each; density not checked on any |
| Hand-off views | release 1.1's in `views/`, revision 2's in `views/rev2/`, `gcr16`'s in `views/gcr16/`, `gcr_lp`'s in `views/gcr_lp/` and `gcr_fast`'s in `views/gcr_fast/` (cell name `gcr`), each held equal to the rebuilt ones by its configuration; the slow models miss our own view check by one figure (`gcr_lp`'s by three) |
| Integration notes | [doc/integration.rst](doc/integration.rst) |

## Targets and results

Every figure below comes from the release run release-06 on commit `832df6a`
(`make signoff SIGNOFF_FLAGS=--release`, clean clone, empty build folder):
the sign-off's report where it gives the figure, and the own checks of the
same run otherwise. The whole-run power of `gcr_lp` and `gcr_fast` comes
from power-03 and power-04 on the same layouts. signoff-12 on `cfef005`
recorded the same figures, and release-05 the same for the first four
levels. Release
1.0's figures are in [runs/release-1.0.rst](runs/release-1.0.rst).

| Target | Limit (`gcr16`'s where it differs) | `gcr` release 1.1 and 1.2 | `gcr16` | `gcr_lp` | `gcr_fast` |
|---|---|---|---|---|---|
| Output rate | 8 cycles per sample | 8 (bench `workload`) | 8 | 8 | 8 |
| Update time | under 60,000 cycles | 52,820 at placement, 48,971 at an update (bench) | 49,502 at placement (bench) | 52,820 at placement (bench) | 52,820 at placement (bench) |
| Output delay | 64 sample periods plus at most 18 cycles, fixed | 523 cycles, fixed (bench) | 523 cycles, fixed | 523 cycles, fixed | 523 cycles, fixed |
| Bit-exact to the model | every sample | every sample in 11 runs / 12 runs | every sample in 12 runs | every sample in 12 runs | every sample in 12 runs (patched bench) |
| Cells | about 105,000; `gcr16` about 70,000 and at most 140,000 (estimates) | 87,854 / 87,869 synthesized; 108,533 placed without fill | 43,954 synthesized; 54,403 placed without fill | 84,140 synthesized; 103,543 placed without fill | 84,595 synthesized; 105,627 placed without fill |
| Setup, slow corner, 108 MHz (`gcr_fast`: 118 MHz) | no negative slack | +0.878 ns (shift mode +2.324 ns) | +0.716 ns (shift mode +1.507 ns) | +0.802 ns (shift mode +2.256 ns) | +0.363 ns at 118 MHz (8.474 ns; shift mode +1.849 ns) |
| Hold | no negative slack | +0.093 ns fast, +0.286 ns slow | +0.088 ns fast, +0.304 ns slow | +0.080 ns fast, +0.228 ns slow | +0.079 ns fast, +0.259 ns slow |
| clk insertion delay | at most 2.7 ns | 1.953 ns slow, 1.244 typical, 0.848 fast | 1.874 ns slow, 1.195 typical, 0.807 fast | 2.288 ns slow, 1.452 typical, 0.978 fast | 2.316 ns slow, 1.477 typical, 1.007 fast |
| Utilization at the outline | 62% | 62.11% at the floorplan; 67.39% routed | 62.23% at the floorplan; 66.58% routed | 59.57% at the floorplan (listed miss); 64.04% routed | 59.69% at the floorplan (listed miss); 64.41% routed |
| Aspect ratio | 1.5:1, wider than tall | 1.500 (2664.165 x 1776.110 um) | 1.500 (2112.39 x 1408.26 um) | 1.500 (2664.165 x 1776.110 um) | 1.500 (2664.165 x 1776.110 um) |
| Die area | `gcr16`: 2,974,750 to 2,974,850 um2; `gcr_lp` and `gcr_fast`: 4,731,800 to 4,731,900 um2 (locked) | 4,731,850 um2 | 2,974,794 um2 | 4,731,850 um2 | 4,731,850 um2 |
| Static IR drop | within 3% per rail | 0.507 / 0.513 mV (0.042% / 0.043%) on VDD, 0.431 mV (0.036%) on VSS, at 350 landing points per net | 0.560 mV (0.047%) on VDD, 0.406 mV (0.034%) on VSS, at 216 and 196 landing points | 0.622 mV (0.052%) on VDD, 0.530 mV (0.044%) on VSS, at 350 landing points per net | 0.83 mV (0.069%) on VDD, 0.53 mV (0.044%) on VSS, at 350 landing points per net |
| Stage slack balance | within 1.0 ns | 0.613 ns spread (1.566 to 2.179 ns) | 0.520 ns routed (1.219 to 1.738 ns); 0.934 ns placed | 0.359 ns routed (1.306 to 1.665 ns); 0.440 ns placed | 0.401 ns routed (1.012 to 1.413 ns); 0.178 ns placed |
| Signals on Metal1 to Metal5 | no higher layer | met, 0 router and 0 DRC violations | met, 0 router and 0 DRC violations | met, 0 router and 0 DRC violations | met, 0 router and 0 DRC violations |
| Scan | full scan, 16 chains | 20,479 flops shift clean, 114 of them spares | 9,719 flops shift clean, `hclk` flops on chain 15 | 19,023 flops shift clean, `hclk` flops on chain 15 | 19,028 flops shift clean, `hclk` flops on chain 15 |
| Power at the workload | (reported) | 67.96 mW, whole run (phases under Power) | 32.19 mW, whole run | 64.08 mW adapted (locked: at most 67.0 mW); 51.36 mW whole run | 70.20 mW adapted at 118 MHz (locked: at most 73.0 mW); 56.18 mW whole run |
| Coverage | 90% of lines and of branches | 98.22% / 98.36% lines, 97.30% / 97.47% branches | 98.36% lines, 97.47% branches | 98.48% lines, 97.61% branches | 98.28% lines, 97.45% branches |
| Mutants caught | 85% of all, 70% in control logic | 28 of 30 and 18 of 20 on both (mutants-19-gcr, mutants-19-rev2) | 29 of 30 and 18 of 20 (mutants-19-gcr16) | 28 of 30 and 16 of 20 (mutants-19-gcr_lp) | 28 of 30 and 16 of 20 (mutants-19-gcr_fast) |

Where release 1.1 and revision 2 differ, the figure is given as 1.1 / 1.2.
The revision 2 register and `irq_update` meet hold at the fast corner
without a buffer (+0.22 and +0.30 ns in the ECO stage's report, eco-04).

A clean-clone CI run with an empty home folder on `7923626`, alone on the
machine, passed 52 steps, revision 3's benches and four-state checks among
them, with three open (`gcr_lp-floorplan`, `gcr_fast-floorplan` and
`gcr_fast-model-pacing`, listed in `signoff/pending`) in 36.7 minutes
(ci-18). The commits after it change documents and records only. ci-17 on
`46718a6` passed 50 steps in 57.4 minutes, with its four layout proofs run
one at a time (353, 375, 435 and 448 s). The CI run on `69c49df` failed
one step (ci-15): revision 2's equivalence proof ended undecided on its
wall budget of 1,800 s beside CI's other proofs and runs, while the same job took 480 s
alone. Every proof now has 3,600 s, and in CI no two proofs run at once
(verification plan, Equivalence). Earlier: ci-14 on `955c11d`, the same 50 passed and three
open in 58.4 minutes beside release-06 and drc-extra-05. Later commits
change only documents and run records.

## Power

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

Release 1.5 is commit `832df6a` (release-06, verdicts above;
[runs/release-1.5.rst](runs/release-1.5.rst)). It holds releases 1.1 to
1.4 as they were released and adds `gcr_fast`. `make signoff` rebuilds all
five from synthesis, runs revision 2's ECO, signs off the five
configurations and runs the own checks, after holding `rtl/` to release
1.1's digests and the final DEFs of revision 2, `gcr16`, `gcr_lp` and
`gcr_fast` to `eco/release-1.2.sha256`, `gcr16/release-1.3.sha256`,
`gcr_lp/release-1.4.sha256` and `gcr_fast/release-1.5.sha256`.

* `gcr_fast` alone: `make gcr_fast-layout gcr_fast-views` and
  `signoff run signoff/gcr_fast.toml` (`build/gcr_fast/`).
* Release 1.4 is commit `e4d48c9` ([runs/release-1.4.rst](runs/release-1.4.rst)).
* `gcr_lp` alone: `make gcr_lp-layout gcr_lp-views` and
  `signoff run signoff/gcr_lp.toml` (`build/gcr_lp/`).
* Release 1.3 is commit `3d0296a` ([runs/release-1.3.rst](runs/release-1.3.rst)).
* `gcr16` alone: `make gcr16-layout` and `signoff run signoff/gcr16.toml`
  (`build/gcr16/`).
* Release 1.2: `make rev2-eco rev2-views` gives revision 2's database and
  views alone (`build/rev2/`); [runs/release-1.2.rst](runs/release-1.2.rst).
* Release 1.1 (commit `545442c`, [runs/release-1.1.rst](runs/release-1.1.rst))
  is rebuilt from the same checkout: `make finish views` and
  `signoff run signoff/gcr.toml`. Its final DEF then has the digest in
  `eco/release-1.1.sha256`.
* Release 1.0 is commit `ae8fe87` ([runs/release-1.0.rst](runs/release-1.0.rst));
  check out that commit and run `make signoff` there.

No release is tagged; releases are named by commit.

## Using the repository

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker) and the
`signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: `rtl/` against release 1.1 and that check's fault run; lock, design, bench, mutants and coverage of `gcr`, revision 2 and `gcr16`; synthesis of `gcr` and `gcr16`; `gcr`'s flow at full size to the final database with its slack and router checks; the base check's fault run; revision 2's ECO stage with its router and slack checks, and its DEF digest with that check's fault run; `gcr16`'s flow to its final database with its slack and router checks, its DEF digest with that check's fault run, its floorplan check and the check's run on an outline that is too small; the early sign-off on the placed design; the floorplan and chain check; the scan shift runs of `gcr` and `gcr16`; the spare report and its fault check; the reset report; equivalence of synthesis, layout and revision 2's ECO netlist; the four-state check of `gcr16` and both revisions; revision 2's new cases run on revision 1, where each must fail; the power windows against their generator and that check's fault run; for `gcr_lp` its function run, its flow to the final database with slack and router checks, equivalence of its final netlist, its floorplan check, the pin check and its fault run, the early sign-off, the equal-function check and its fault run, and its four-state check; for `gcr_fast` its function run, its flow to the final database with slack and router checks, equivalence of its final netlist, its floorplan check, the pin check, the early sign-off, the model check with its fault run, the listed pacing run and its four-state check; the reset root check on all five levels and its fault run; revision 3's bench runs and four-state checks on all four levels |
| `make signoff` | the layouts and views of `gcr`, revision 2, `gcr16`, `gcr_lp` and `gcr_fast` rebuilt to GDS, the `rtl/`, revision 2, `gcr16`, `gcr_lp` and `gcr_fast` digest checks, the five whole sign-offs (`gcr` and revision 2 side by side, then `gcr16` and `gcr_lp`, then `gcr_fast` alone) and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` for those runs) |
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
| `make check-base` | the rebuilt release 1.1 final DEF against the digest in `eco/release-1.1.sha256` (`make check-base-fault`: the check on a changed copy, which it must stop) |
| `make rev2-eco` | revision 2: patched RTL synthesized, base check, ECO stage on release 1.1's final database, into `build/rev2/` |
| `make rev2-views rev2-checks` | revision 2's hand-off views and the own checks on its layout (`make update-views-rev2` copies the views into `views/rev2/`) |
| `make equivalence-rev2` | the ECO netlist proved equal to the patched RTL |
| `make rev2-bench-rev1` | revision 2's new run on revision 1's RTL; passes only when every case fails there |
| `make check-rtl` | `rtl/` against the digests of release 1.1's RTL in `eco/release-1.1-rtl.sha256` (`make check-rtl-fault`: three bad copies, each of which it must stop) |
| `make check-rev2-def` | revision 2's final DEF against the digest in `eco/release-1.2.sha256` (`make check-rev2-def-fault`: a changed copy, which it must stop) |
| `make drc-extra-rev2` | the deck's extra rules on revision 2's GDS |
| `make drc-extra-gcr16` | the deck's extra rules on `gcr16`'s GDS |
| `make drc-extra-gcr_lp drc-extra-gcr_fast` | the deck's extra rules on `gcr_lp`'s and `gcr_fast`'s GDS, each with its own common configuration (`DRC_EXTRA_COMMON`) |
| `make check-gcr16-def` | `gcr16`'s final DEF against the digest in `gcr16/release-1.3.sha256` (`make check-gcr16-def-fault`: a changed copy, which it must stop) |
| `make gcr16-sources` | `gcr16`'s RTL and testbenches in `build/gcr16/` from `rtl/`, `tb/` and the patches of `eco/` and `gcr16/` |
| `make finish DESIGN=gcr16` | `gcr16`'s flow to its final database and GDS in `build/gcr16/` (any stage takes `DESIGN=gcr16`) |
| `make gcr16-layout` | `gcr16`'s final database and hand-off views (`make gcr16-update-views` copies them into `views/gcr16/`) |
| `make gcr16-checks` | the own checks on `gcr16`'s layout: floorplan and chains, stage slack placed and routed, insertion, utilization, views, spares and their fault check, reset tree, the floorplan check on a too small outline and on a faulty floorplan, scan shift |
| `make gcr16-scan-sim` | the scan shift run on `gcr16`'s netlist |
| `make gcr16-picture` | `gcr16`'s layout picture |
| `make gcr16-bench` | `gcr16`'s twelve testbench runs in the simulator |
| `make gcr_lp-sources` | `gcr_lp`'s RTL and testbenches in `build/gcr_lp/` from `rtl/`, `tb/` and the patches of `eco/`, `gcr_lp/lane/` and `gcr_lp/` (`GCR_LP_MEASURES=lane`: the lane pipeline alone, in `build/gcr_lp-lane/`) |
| `make finish DESIGN=gcr_lp` | `gcr_lp`'s flow to its final database and GDS in `build/gcr_lp/` (any stage takes `DESIGN=gcr_lp`) |
| `make gcr_lp-layout gcr_lp-views` | `gcr_lp`'s final database and hand-off views with the cell name `gcr` (`make gcr_lp-update-views` copies them into `views/gcr_lp/`) |
| `make gcr_lp-checks` | the own checks on `gcr_lp`'s layout: floorplan and chains, stage slack placed and routed, insertion, utilization, views, spares and their fault check, reset tree, pins, scan shift, four-state |
| `make gcr_lp-check-pins` | every pin of `gcr_lp`'s final DEF against release 1.1's abstract `views/gcr.lef` (`make gcr_lp-check-pins-fault`: moved, removed and cut-off copies, each of which it must stop) |
| `make gcr_lp-equal` | `gcr_lp`'s filter and lanes against revision 2's over 1.1 million random cycles (`make gcr_lp-equal-fault`: two hand-made mutants, each of which it must stop) |
| `make gcr_lp-bench gcr_lp-xcheck` | `gcr_lp`'s twelve testbench runs and its four-state check |
| `make check-gcr_lp-def` | `gcr_lp`'s final DEF against the digest in `gcr_lp/release-1.4.sha256` (`make check-gcr_lp-def-fault`: a changed copy, which it must stop) |
| `make gcr_lp-lane-route gcr_lp-lane-power` | the lane pipeline with the new clock tree alone, laid out and measured over the adapted phase |
| `make gcr_lp-picture` | `gcr_lp`'s layout picture |
| `make rev3-sources gcr16-rev3-sources gcr_lp-rev3-sources gcr_fast-rev3-sources` | revision 3's RTL and testbenches of each level in `build/rev3`, `build/gcr16-rev3`, `build/gcr_lp-rev3` and `build/gcr_fast-rev3`, from the level's sources and the patches of `rev3/` and `gcr_lp/rev3/` |
| `make rev3-bench gcr16-rev3-bench gcr_lp-rev3-bench gcr_fast-rev3-bench` | revision 3's twelve testbench runs of each level on `tests/cases_rev3` or `tests/cases16_rev3` (`gcr_fast` at 8.474 ns); the `-xcheck` targets run the four-state check |
| `make gcr_fast-sources` | `gcr_fast`'s RTL and testbenches in `build/gcr_fast/` from `rtl/`, `tb/` and the patches of `eco/`, `gcr_lp/lane/`, `gcr_lp/` and `gcr_fast/tb/` |
| `make finish DESIGN=gcr_fast` | `gcr_fast`'s flow to its final database and GDS in `build/gcr_fast/`, with `constraints/gcr_fast` (any stage takes `DESIGN=gcr_fast`) |
| `make gcr_fast-layout gcr_fast-views` | `gcr_fast`'s final database and hand-off views with the cell name `gcr` (`make gcr_fast-update-views` copies them into `views/gcr_fast/`) |
| `make gcr_fast-checks` | the own checks on `gcr_fast`'s layout: floorplan and chains, stage slack placed and routed, insertion, utilization, views, spares and their fault check, reset tree and reset root, pins, scan shift, four-state |
| `make gcr_fast-bench` | `gcr_fast`'s twelve testbench runs at 8.474 ns (`BENCH_PERIOD=9.259`: at the released period) |
| `make gcr_fast-model` | the model at the 8.48 ns bench ratio on the committed cases against their outputs and reads (`make gcr_fast-model-fault`: a changed output and read, which it must stop; `make gcr_fast-model-pacing`: with the pacing scaled too, a listed miss) |
| `make gcr_fast-path-groups gcr_fast-sram-reads CHECK_DB=...` | the worst slack of each path group, and every SRAM read wire with each SRAM's clock lead and input setup and hold, on a database of `gcr_fast` (`GROUP_CORNER=fast` for the fast corner) |
| `make gcr_fast-measure MEASURES="place slew"` | `gcr_fast` laid out with only the read measures named (`none` for `gcr_lp`'s settings), in a folder of its own |
| `make check-gcr_fast-def` | `gcr_fast`'s final DEF against the digest in `gcr_fast/release-1.5.sha256` (`make check-gcr_fast-def-fault`: a changed copy, which it must stop) |
| `make gcr_fast-picture` | `gcr_fast`'s layout picture |
| `make check-reset-root` | the video reset's root net drives only reset pins and the reset tree's buffers, on `CHECK_DB` (`make check-reset-root-fault`: four bad databases, each of which it must stop) |
| `make power-windows` | the power configurations of each workload window in `signoff/phases`, from `power/windows.py` (`make check-power-windows`: the committed ones against it; `make check-power-windows-fault`: a moved window, which it must stop) |
| `make power-phases` | the sign-off's power check on revision 2's and `gcr16`'s final layouts over each window, in `build/phases/` (`make power-phases-gcr_lp` and `make power-phases-gcr_fast`: those levels') |
| `make power-split PHASE=rev2-adapted` | one window run split by unit, cell class and clock network, with the clock gates' enable shares (`make power-split-fault`: four bad inputs, each of which it must stop) |
| `make power-tables` | the tables of runs/power-01.rst, runs/power-03.rst and runs/power-04.rst from the window runs and their splits |
| `python3 power/gate_cost.py` | the new clock gates of `gcr_lp/gates.tsv` costed on a power run's split |
| `make picture` | the layout picture above |
| `make place` | synthesis, floorplan, scan swap and placement into `build/gcr/` |
| `make bench` | every testbench run in the simulator |
| `signoff run signoff/gcr.toml` | the whole sign-off of release 1.1 (`signoff/gcr_eco.toml`: revision 2's; `signoff/gcr16.toml`: `gcr16`'s; `signoff/gcr_lp.toml`: `gcr_lp`'s; `signoff/gcr_fast.toml`: `gcr_fast`'s) |

`build/` is a work folder and is not committed.

## Documents

* [doc/specification.rst](doc/specification.rst): function, number formats, units, adaptation.
* [doc/interface.rst](doc/interface.rst): ports, registers, tables, resets.
* [doc/floorplan.rst](doc/floorplan.rst): outline, macro rows, regions, grid.
* [doc/integration.rst](doc/integration.rst): clocks, resets, port budgets, power.
* [doc/verification.rst](doc/verification.rst): testbench, runs, coverage, mutants.
* [doc/design_review.rst](doc/design_review.rst): review cases and what covers them.
* [runs/](runs/): the table of runs and a record of each run that decided something.
