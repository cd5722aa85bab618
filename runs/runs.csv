run,lanes,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,record,note
synth-01,32,synthesis,-1.86,,,,,65142,2255435,synth-lanes.rst,crossing names of the constraints matched nothing inside kept units
synth-02,32,synthesis,-0.13,,,,,65151,2255268,synth-lanes.rst,first full synthesis with the crossings in force
synth-03,36,synthesis,-0.12,,,,,71314,2384934,synth-lanes.rst,
synth-04,40,synthesis,-0.11,,,,,77714,2515455,synth-lanes.rst,nearest to 105000 cells; chosen
synth-05,16,synthesis,-0.12,,,,,40027,1737078,synth-lanes.rst,39 percent fewer cells than at 32
place-01,40,floorplan,,,,,,,,place-01.rst,DPL-0038 in global placement: partial blockages over the regions
place-02,40,placement,-0.084,-0.252,-0.248,,,91728,,place-01.rst,regions as start places; no register copied at 64 loads a copy
place-03,40,placement,-0.879,-1.192,-0.233,,,90827,,place-03.rst,new host RTL: video reset returned to clk without a bound
place-04,40,placement,-0.083,-0.250,-0.227,0.0992,,90583,2901138,place-03.rst,crossings bounded at every synchronizer's first stage
early-01,40,early check,,,,,,,,early-01.rst,ERROR: layout read with the sign-off's technology LEF lacks viaTop1Array
place-05,40,placement,-0.082,-0.245,-0.218,0.0994,,90514,2900167,early-01.rst,platform LEF and Liberty; 88 max_capacitance misses at SRAM outputs
place-06,40,placement,-0.082,-0.244,-0.227,0.0994,,91556,2907419,early-01.rst,kit Liberty for the SRAMs; no electrical miss
place-07,40,placement,-0.082,-0.246,-0.187,0.0997,,91036,2902951,place-09.rst,RTL of a later drop
early-02,40,early check,,,,,,,,place-09.rst,func and shift modes on place-07: SIGNOFF PARTIAL (lock sdc constrained exceptions pass)
early-03,40,early check,,,,,,,,place-09.rst,signoff/gcr.toml without modes: SIGNOFF FAIL (sdc: the shift limits match no mode)
place-08,40,placement,-0.082,-0.246,-0.187,0.0997,,91036,2902951,place-09.rst,worst paths reported by path group; same database as place-07
place-09,40,placement,-0.083,-0.249,-0.222,0.0997,,91562,2909600,place-09.rst,final constraints and settings of this drop
early-04,40,early check,,,,,,,,place-09.rst,func and shift modes on place-09: SIGNOFF PARTIAL (lock sdc constrained exceptions pass)
place-10,40,placement,-0.082,-0.245,-0.171,0.0994,,104636,2999914,place-11.rst,filter lanes on three shared clock gates; no scan chains yet
place-11,40,placement,-1.310,-91.886,-0.159,0.0990,,103343,2995786,place-11.rst,first scan stitching: hclk flops put on clk chains by an escaped-name mismatch; outline frozen from here on
place-12,40,placement,0.777,0.000,-0.162,0.0990,,102993,2992047,place-11.rst,chains by clock domain: 15 of 1303 or 1304 clk flops and chain 15 of 321 hclk flops
route-01,40,routed,0.352,0.000,0.032,0,0,239668,3105414,route-01.rst,flow's nominal extraction; global route used 23325 tracks of the layers' reserve on 17696 edges; cells with fill
signoff-01,40,sign-off,-0.374,,,,,,,route-01.rst,on route-01; stopped at 23 minutes when route-02 rewrote the DEF; setup and scan port faults
route-02,40,routed,0.053,0.000,0.068,0,0,236118,3136241,route-01.rst,rebuilt by a check target on a later RTL drop while signoff-01 ran; 25388 edges into the reserve; cells with fill
route-03,40,routed,0.616,0.000,0.037,0,0,237776,3123995,route-03.rst,repair margins after the tree; scan port fixes; 23818 edges into the reserve; cells with fill
ci-01,40,CI,0.616,0.000,0.037,0,0,,,,clean checkout of 19a12ab with an empty home folder: 15 passed and 0 failed in 30.4 minutes
signoff-02,40,sign-off,-0.258,,0.004,,0,,3123995,route-03.rst,whole sign-off of route-03: rtl slack electrical record fail; drc lvs routing grid ir 0.057% power 77.3 mW pass
route-04,40,routed,0.528,0.000,0.052,0,0,251249,3314513,route-04.rst,data nets held to 0.6 ns slew after the tree; 49350 edges into the reserve; cells with fill
signoff-03,40,timing and electrical,-0.095,,0.049,,,,,route-04.rst,route-04: one setup and one slew miss at the slow corner
eco-01,40,ECO,0.479,0.000,0.076,0,0,,3347904,route-04.rst,ECO round on route-04 with the sign-off's SPEF; 7121 nets rerouted; own stage slack and utilization checks fail
signoff-04,40,timing and electrical,0.194,,0.060,,,,,route-04.rst,eco-01: every slack and electrical item passes; pending rows of signoff-02 left with nothing under them
corr-01,40,correlation,-0.096,,,,,,,corr-01.rst,route-04 timed three ways against the sign-off's SPEF; with the LEF's cut resistance and the capacitance spread the flow is at most 6 ps optimistic over the worst 100 endpoints
route-05,40,routed,0.855,0.000,0.016,0,0,225618,,route-05.rst,one-hot lane select; lane groups; broadcast registers copied by placed cluster; no blanket slew target; ECO round found nothing to repair
signoff-05,40,timing and rtl,0.859,,0.013,,,,,route-05.rst,sign-off timing and rtl groups on route-05: every slack and electrical item passes; rtl pairs every register
route-06,40,routed,0.857,0.000,0.015,0,0,225496,3108547,route-05.rst,route-05's flow with the final margins; adopted layout
views-01,40,views,,,,,,,,views-01.rst,views rebuilt from a copy of route-04 with the sign-off's extraction; slow model 2 of 586 figures 13 ps pessimistic
ir-01,40,IR drop,,,,,,,,ir-01.rst,route-05 fed at 350 landing points of the chip's TopMetal2 straps per net: VDD 0.10% VSS 0.05%
ir-02,40,IR drop,,,,,,,,ir-01.rst,route-06 fed at every third chip strap only (140 points): VDD 0.67 mV VSS 0.65 mV
ir-03,40,IR drop,,,,,,,,ir-01.rst,route-06 fed at 350 landing points per net: VDD 0.04% VSS 0.04%
views-02,40,views,,,,,,,,views-01.rst,views of route-06; rebuilt 3 of 3; slow model 1 of 586 figures 12 ps pessimistic (check-views fails)
signoff-06,40,sign-off,0.862,,0.015,0,0,108505,3108547,signoff-06.rst,whole sign-off with --record on a clean clone of 7477207 (route-06 rebuilt): SIGNOFF PASS; own checks pass but the slow model's view check (12 ps)
ci-02,40,CI,0.857,0.000,0.015,,0,,,,clean clone of 3eaf1bc with an empty home folder: 15 passed and 0 failed in 36 minutes
release-01,40,sign-off,0.862,,0.015,0,0,108505,3108547,release-1.0.rst,whole sign-off with --release on a clean clone of ae8fe87 in the project's place: SIGNOFF PASS (31 passed); own checks pass but the slow model's view check
ci-03,40,CI,0.857,0.000,0.015,,0,,,,clean clone of c6de6e0 with an empty home folder: 15 passed and 0 failed in 39 minutes
route-07,40,routed,0.857,0.000,0.083,,0,223384,,route-07.rst,spare cells in; reset tree built but sized down by placement repair (deepest reset chain 33)
route-08,40,routed,0.871,0.000,0.089,,0,223667,,route-07.rst,reset tree held but its root and first-level nets (deepest reset chain 23)
place-13,40,placement,0.906,0.000,-0.156,,,100100,,route-07.rst,route-07's placement with every broadcast register single (GCR_CLONING=off): worst register 2.020 ns against 2.359 ns copied
route-09,40,routed,0.873,0.000,0.093,,0,223105,3123106,route-07.rst,reset tree with trunk and halving levels held as built (10 buffers deep); ECO round holds 0.03 ns; 11 congested gcells in the global route report (route-06: 9); adopted layout
route-10,40,routed,0.873,0.000,0.093,,0,223105,3123106,route-07.rst,route-09 rebuilt in the project's build folder: final DEF identical
views-03,40,views,,,,,,,,route-07.rst,views of route-09; slow model 1 of 586 figures 11 ps pessimistic (check-views fails); fast passes
place-14,40,placement,0.904,0.000,-0.181,,,100112,,route-07.rst,route-09's placement with every broadcast register single (GCR_CLONING=off): worst register 1.727 ns against 2.576 ns copied
signoff-07,40,sign-off,0.878,,0.093,,0,108533,3124897,signoff-07.rst,whole sign-off with --record on a clean clone of 7782149 in the project's place (route-09 rebuilt): SIGNOFF PASS (30 passed); own checks pass but the slow model's view check (11 ps)
release-02,40,sign-off,0.878,,0.093,,0,108533,3124897,release-1.1.rst,whole sign-off with --release on a clean clone of 545442c in the project's place (route-09 rebuilt): SIGNOFF PASS (31 passed); own checks pass but the slow model's view check
drc-extra-01,40,DRC,,,,,0,,,release-1.1.rst,"the deck's extra rules on route-09's GDS (route-10 build): 862 rules, 0 markers, 9030 s on one core; density not checked"
ci-04,40,CI,0.873,0.000,0.093,,0,,,,clean clone of 545442c with an empty home folder: 17 passed and 0 failed in 32 minutes (spare and reset reports added)
views-04,40,views,,,,,,,,views-04.rst,cause of the slow model's 11 ps on haddr[1] (route-09): the model writer times setup with the other data inputs at the 2.507 ns slew limit; views and check unchanged
eco-02,40,ECO,,,,,,,,eco-02.rst,revision 2 on route-09's spares with every pin-gaining net tapped: the scratch routing database could not be written (ODB-0465 on a 5 nm special wire from a router patch)
eco-03,40,ECO,,,,,3,,,eco-02.rst,"revision 2 with only hwdata[1] and the video reset indicator tapped: 3 router violations after the splice (a Via1 cut drawn twice, a Metal1 spacing at the indicator's tap)"
eco-04,40,ECO,0.873,0.000,0.093,,0,223105,3123106,eco-02.rst,"revision 2 adopted: indicator tapped at its buffered copy 30 um from the new gate; 0 router and 0 antenna violations; frozen 15/15, 25 nets rerouted on Metal1 to Metal3"
ci-05,40,CI,0.873,0.000,0.093,,0,,,,"clean clone of f3a199e with an empty home folder: 23 passed and 0 failed in 55 minutes (background steps ran in turn, fixed in 42295aa)"
signoff-08,40,sign-off,0.878,,0.093,,0,108533,3124897,signoff-08.rst,whole sign-off with --record on a clean clone of 42295aa: SIGNOFF PASS for release 1.1 (30 passed) and revision 2 (31 passed); own checks pass but the listed misses
release-03,40,sign-off,0.878,,0.093,,0,108533,3124897,release-1.2.rst,whole sign-off with --release on a clean clone of ab6a92c: SIGNOFF PASS for release 1.1 (31 passed) and revision 2 (32 passed) in 47 minutes; own checks pass but the listed misses
ci-06,40,CI,0.873,0.000,0.093,,0,,,,"clean clone of ab6a92c with an empty home folder: 22 passed and 1 failed in 17 minutes (rev2-equivalence: the background make lost a content stamp's scratch file to the foreground; fixed in 7266a4e)"
ci-07,40,CI,0.873,0.000,0.093,,0,,,,"the continuous integration run on the landing commit 40f4bb4 (a clean checkout with an empty home folder): passed in 1312 s (22 minutes), the first whole run with the per-process stamp scratch file of 7266a4e"
drc-extra-02,40,DRC,,,,,0,,,release-1.2.rst,"the deck's extra rules on revision 2's GDS (make drc-extra-rev2; GDS rebuilt from an empty build folder on 6e220ba): 862 rules, 0 markers, 3980 s; density not checked"
eco-05,40,ECO,,,,,0,,,eco-05.rst,"trace of the 18 markers of revision 2's scratch routing session (a scratch copy of its script on copies of the inputs): 8 minimum-area and 8 short markers on the eight pins cut off the two tapped nets, one Metal1 spacing beside one of them and the branch's duplicate Via1; the splice leaves them out and the final database has none"
gcr16-synth-01,16,synthesis,-1.20,-69.92,,,,43961,1663152,,"make synth DESIGN=gcr16 on the frozen RTL ec82d95: ideal-clock estimate; filter 28067, transform 9921, solver 3336, host 1972, capture 614, video input 17, top 34 cells"
gcr16-place-01,16,placement,0.627,0.000,-0.133,,,50597,,,"first placed database of c81a1bb (outline 2112.39 x 1408.26 um): stage slack spread 1.004 ns with ideal clocks, 4 ps over the limit (tree_2 0.748 ns)"
gcr16-route-01,16,final,0.722,0.000,0.084,0,0,118852,,,"c81a1bb (cells with fill) to the ECO round: 23 gcell edges in the reserve, none over capacity; 371 solver cells in the trunk corridor"
gcr16-signoff-01,16,sign-off,0.731,,0.081,,,,,,"signoff run signoff/gcr16.toml --only slack,electrical on gcr16-route-01: both pass"
gcr16-route-02,16,final,0.698,0.000,0.088,0,0,118222,1926880,,"e2f0234 (cells with fill; 54410 without), partial blockage in the trunk corridor: stage slack spread 0.934 ns placed, 0.520 ns routed; insertion 1.874/1.195/0.807 ns; utilization 66.58%; clean rebuild gives the same DEF"
gcr16-signoff-02,16,sign-off,0.716,,0.088,,,,,,"signoff run signoff/gcr16.toml --only slack,electrical,clocks on gcr16-route-02: all three pass; shift setup 1.507 ns slow"
gcr16-signoff-03,16,sign-off,,,,,,,,,"signoff run signoff/gcr16.toml --only placement,macros,grid,routing,antenna,sdc,constrained,exceptions,structure on gcr16-route-02: all nine pass"
gcr16-signoff-04,16,sign-off,,,,,0,,,,"--only drc,lvs on copies of gcr16-route-02's DEF, GDS and netlist (a copy of signoff/gcr16.toml naming them, so CI's rebuild could not rewrite them mid-run): both pass; extra rules and density not run; SRAMs black boxes"
gcr16-signoff-05,16,sign-off,,,,,,,,,"--only power,ir,rebuilt,parasitics,corners on gcr16-route-02 (same copy): all pass; 32.19 mW, drop 0.047% on VDD and 0.034% on VSS at the 216 and 196 supply points"
ci-08,40,CI,0.873,0.000,0.093,,0,,,,"clean clone of 29c759b with an empty home folder: 29 passed and 0 failed in 21 minutes, with gcr16's function run, synthesis, route and routed checks, floorplan check, the rtl/ check and revision 2's DEF digest added"
gcr16-signoff-06,16,sign-off,0.716,,0.088,,0,43954,1054860,gcr16-signoff-06.rst,"whole sign-off with --record on a clean clone of 7881eca, layout rebuilt from its sources: SIGNOFF PASS gcr16, 30 passed; rebuilt views equal the committed ones"
signoff-09,40,sign-off,0.878,,0.093,,0,,,signoff-09.rst,"make signoff on a clean clone of f1c955b: SIGNOFF PASS gcr (31 passed), gcr_eco (32) and gcr16 (31) in 72 minutes; own checks pass but the listed misses"
ci-09,40,CI,0.873,0.000,0.093,,0,,,,"clean clone of 692a1a2 with an empty home folder: 30 passed and 0 failed in 19 minutes, gcr16's four-state check among them"
grid-01,16,grid,,,,,,,,,"the grid step alone (flow/pdn.tcl) rebuilt by a scratch script on a copy of gcr16-route-02's floorplan database with its removed rows restored: the same two short TopMetal1 pieces at x = 17.60 (VDD) and 24.44 um (VSS), none with the three short rows removed too; with the pieces' via stacks removed in memory, check_power_grid finds 18 VDD and 12 VSS cell supply pins cut off"
drc-extra-03,16,DRC,,,,,0,,,release-1.3.rst,"the deck's extra rules on gcr16's GDS (make drc-extra-gcr16 on the final GDS of build/gcr16, DEF sha256 0adf5e2b...): 862 rules, 0 markers, 2075 s; gds/wires and gds/cells pass; SRAMs are black boxes; density not checked"
tb-01,16,function,,,,,,,,,"signoff run signoff/gcr16.toml --only lock,design,bench,mutants,coverage -j 4 with the reads after the host release in irq_counters: 28 of 30 mutants (mutant 9 killed by irq_counters), 18 of 20 in control logic, survivors 0, 17, 97, 99; 98.36% lines, 97.47% branches"
tb-02,40,function,,,,,,,,,"signoff run --only lock,design,bench,mutants,coverage -j 4 on d7ad196 for gcr, gcr_eco and gcr16: all pass; gcr 27 of 30 mutants (survivors 0, 13, 18, 97, 99), 98.22% lines, 97.30% branches; revision 2 27 of 30 (the same survivors), 98.36%, 97.47%; gcr16 28 of 30 (0, 17, 97, 99), 98.36%, 97.47%; 18 of 20 in control logic on each; mutant 9 killed by irq_counters on all three"
signoff-10,40,sign-off,0.878,,0.093,,0,108533,3124897,signoff-10.rst,"make signoff SIGNOFF_FLAGS=--record on a clean clone of bf08aa1: SIGNOFF PASS gcr (30 passed), gcr_eco (31) and gcr16 (30) in 67 minutes; runs/signoff.csv rewritten unchanged; own checks pass but the listed misses; gcr16 setup +0.716 ns, hold +0.088 ns, 32.19 mW"
release-04,16,sign-off,0.716,,0.088,,0,54403,1054865,release-1.3.rst,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 3d0296a (release 1.3): SIGNOFF PASS gcr (31 passed), gcr_eco (32) and gcr16 (31) in 67 minutes, every figure equal to signoff-10; rtl/, release 1.1, revision 2 and gcr16 digests match; own checks pass but the listed misses; gcr16 die 2,974,794 um2, 32.19 mW, IR 0.047%"
ci-10,40,CI,0.873,0.000,0.093,,0,,,,"clean clone of 492a876 with an empty home folder (.ci/run): 32 passed and 0 failed in 20 minutes, with gcr16's DEF digest, its fault run and gcr16's scan shift run added"
power-01,40,power,,,,,,,,power-01.rst,"make power-phases-rev2 on ba5a60a's configurations: the power check on revision 2's final DEF (sha256 173e5371...) over five workload windows: 67.96 mW whole (release-04's figure), 57.94 zero taps, 82.89 adapted, 76.97 filtering only, 79.41 tail; split by unit, class and clock network with make power-split"
power-02,16,power,,,,,,,,power-01.rst,"make power-phases-gcr16: the same on gcr16's final DEF (0adf5e2b...): 32.19 mW whole (release-04's figure), 27.95 zero taps, 38.29 adapted, 32.91 filtering only, 36.07 tail"
trial-base,40,final,0.742,,0.079,,0,110100,,power-01.rst,"scratch layout of revision 2's RTL with release 1.1's flow (power/trials): 83.705 mW adapted, 77.773 filtering only, clock tree 16.58 mW; insertion 2.141/1.353/0.906 ns; stage-slack spread 0.524 ns; cells without fill"
trial-cts-cluster,40,final,0.758,,0.081,,0,111297,,power-01.rst,"trial-base's placement with a 120 um sink cluster span: 80.416 mW adapted (-3.29), 74.690 filtering only (-3.08); 3,618 tree cells; insertion 2.098/1.327/0.896 ns; spread 0.466 ns"
trial-cts-leaf,40,final,0.779,,0.089,,0,110999,,power-01.rst,"120 um clusters on two-drive leaf buffers: 77.537 mW adapted (-6.17), 71.878 filtering only (-5.89); clock tree 10.97 mW; insertion 2.347/1.495/1.013 ns; spread 0.566 ns; about 2,000 more hold buffers"
trial-recover-base,40,final,0.488,,0.080,,0,110177,,power-01.rst,"power recovery by downsizing after routing on trial-base: 83.531 mW adapted (-0.17), 77.619 filtering only (-0.15); about 1,850 cells resized; spread 0.830 ns"
trial-recover-cts-leaf,40,final,0.569,,0.093,,0,111214,,power-01.rst,"the same on trial-cts-leaf: 77.357 mW adapted (-0.18 against it), 71.713 filtering only; spread 0.918 ns"
lane-merged,40,final,0.745,,0.087,,,,,power-01.rst,"scratch RTL trial, one multiplier stage per lane (1,473 fewer flops): 51.716 mW zero taps, 71.289 adapted; locked testbench passes with 523 cycles; mutants 27/30 and 18/20"
lane-tapside,40,final,0.719,,0.096,,,,,power-01.rst,"as lane-merged with the tap kept on the recoded side: 49.147 mW zero taps (-9.26 against trial-base), 70.744 adapted (-12.96), 65.081 filtering only (-12.69); mutants 27/30 and 18/20; stage spread 0.323 ns (ideal clocks, estimate)"
lane-single,40,final,0.591,,0.078,,,,,power-01.rst,"operand registers and one multiplier stage removed (2,482 fewer flops): 43.363 mW zero taps, 61.419 adapted, 55.871 filtering only; multiplier stage slack 0.74 ns at placement"
lane-singletap,40,final,0.675,,0.088,,,,,power-01.rst,"as lane-single with the tap recoded: 39.342 mW zero taps, 60.190 adapted, 54.835 filtering only; stage spread 1.164 ns on the final database (estimate), over the 1.0 ns limit"
lane-select,40,placement,,,,,,,,power-01.rst,"operand registers removed (1,009 fewer flops), taken to placement only: stage spread 0.459 ns, worst multiplier stage 0.847 ns with ideal clocks"
ci-11,40,CI,0.873,0.000,0.093,,0,,,,"clean clone of e9e6bb5 with an empty home folder (.ci/run): 33 passed and 0 failed in 23 minutes, with the power windows against their generator and that check's fault run added"
gcr_lp-lane-01,40,final,0.775,0.000,0.096,,0,,,gcr_lp-01.rst,"gcr_lp's lane pipeline (gcr_lp/lane) with 120 um clusters on two-drive leaves, pins left to the pin placer: 65.539 mW adapted, but 29 of 162 pins off release 1.1's places, so the floorplan now takes every pin from release 1.1's abstract"
gcr_lp-lane-02,40,final,0.796,0.000,0.074,,0,105985,,gcr_lp-01.rst,"as gcr_lp-lane-01 with release 1.1's pins: 65.625 mW adapted (measures 1 and 2); insertion 2.123/1.341/0.894 ns; stage spread 0.465 ns routed, 0.614 ns placed; leaf share 1.887 uW per ungated flop; gates costed on its split at 2.58 mW"
gcr_lp-mutants-01,40,function,,,,,,,,gcr_lp-01.rst,"signoff --only design,bench,coverage,mutants on b505915 (8 new gates, 256 flops): 27/30 and 17/20, survivors 0, 13, 18, 93, 98 and 100; lines 98.42%, branches 97.52%"
gcr_lp-route-01,40,final,0.796,0.000,0.084,,0,,,gcr_lp-01.rst,"b505915: 65.066 mW adapted; no video reset tree (the enables took the reset as data, one load on the root net); gcr_lp-signoff-01 on it passed 30 items, failed only on the record"
gcr_lp-mutants-02,40,function,,,,,,,,gcr_lp-01.rst,"on e134487 (22 new gates, 445 flops): 27/30 and 16/20, new survivor 102 (refuse_count never reset)"
gcr_lp-mutants-03,40,function,,,,,,,,gcr_lp-01.rst,"on 11c2210 (enables set by the reset): 27/30 and 16/20, survivors 0, 13, 18, 93, 98, 100 and 102; lines 98.48%, branches 97.61%"
gcr_lp-route-02,40,final,0.793,0.000,0.086,,0,103543,,gcr_lp-01.rst,"11c2210 in a folder of its own: 64.085 mW adapted; reset tree spread 0.186 ns; insertion 2.288/1.452/0.978 ns; stage spread 0.359 ns routed, 0.440 ns placed"
gcr_lp-route-03,40,final,0.793,0.000,0.086,,0,103543,2000800,gcr_lp-01.rst,"the same flow in build/gcr_lp, final DEF equal to gcr_lp-route-02's (d1afe3a9..., gcr_lp/release-1.4.sha256); own checks pass but the floorplan utilization (59.57% at release 1.1's outline) and the slow view check (13 ps), both listed"
gcr_lp-signoff-02,40,sign-off,0.802,,0.080,,0,,2000800,gcr_lp-01.rst,"signoff run signoff/gcr_lp.toml on gcr_lp-route-03: 30 passed, failed only on the record (no --record yet); 64.085 mW adapted; IR 0.052% VDD, 0.044% VSS"
power-03,40,power,,,,,,,,power-03.rst,"the power check on gcr_lp-route-03 over five windows: whole 51.36, zero 42.67, adapted 64.08, filtering only 58.72, tail 61.11 mW (revision 2: 67.96, 57.94, 82.89, 76.97, 79.41)"
ci-12,40,CI,0.873,0.000,0.093,,0,,,,"clean clone of d794b8a with an empty home folder (.ci/run): 41 passed, 0 failed and 1 open (gcr_lp-floorplan, listed) in 23.8 minutes, with gcr_lp's function run, route, routed checks, equivalence, floorplan, pins, early run, equal-function and four-state checks added; gcr_lp's final DEF has the recorded digest"
drc-extra-04,40,DRC,,,,,0,,,release-1.4.rst,"the deck's extra rules on gcr_lp's GDS (make drc-extra-gcr_lp on build/gcr_lp, DEF sha256 d1afe3a9...): 862 rules, 0 markers, 3861 s; gds/wires and gds/cells pass; SRAMs are black boxes; density not checked; it ran beside the record run signoff-11 and took the memory that the OOM killer then freed by stopping signoff-11's gcr_eco run"
signoff-11,40,sign-off,0.802,,0.080,,0,,2000840,signoff-11.rst,"make signoff SIGNOFF_FLAGS=--record on a clean clone of 906962f (85 minutes): SIGNOFF PASS gcr, gcr16 and gcr_lp (29 passed, lock not applicable outside the project's place); revision 2's run was stopped by the OOM killer beside drc-extra-04 and passed alone in the same clone (30 passed); gcr_lp's figures added to runs/signoff.csv; own checks pass but the listed misses"
release-05,40,sign-off,0.802,,0.080,,0,103543,2000840,release-1.4.rst,"make signoff SIGNOFF_FLAGS=--release on a clean clone of e4d48c9 (release 1.4) in the project's place: SIGNOFF PASS gcr (31), gcr_eco (32), gcr16 (31) and gcr_lp (31) in 78 minutes; rtl/, release 1.1, revision 2, gcr16 and gcr_lp digests match; own checks pass but the listed misses; gcr_lp 64.085 mW adapted"
power-04,40,power,,,,,,,,power-04.rst,"make power-phases-gcr_fast, one window at a time on 4 threads (33 minutes), and make power-split on each: the power check on gcr_fast-route-05 (DEF sha256 3c081f3f...) over five windows at the 8.48 ns bench clock: whole 56.18, zero 46.60, adapted 70.20 (the sign-off's 70.196 repeated), filtering only 64.28, tail 66.89 mW; against gcr_lp's power-03 scaled by 9.26/8.48: +0.09, +0.00, +0.22, +0.16, +0.17 mW, mostly combinational (+0.26 mW adapted); glitch power not counted"
gcr_fast-route-05,40,sign-off,0.363,,0.079,,0,,2017960,gcr_fast-01.rst,"gcr_fast at 8.474 ns: read registers at their SRAM pins, SRAM clock buffers with a 40 ps slew aim, SRAM clocks ahead of their read registers by input setup slack less 1.0 ns (at most 0.5 ns), placement repair to 0.6 ns with the reads set aside; 70.196 mW adapted; route-01 with gcr_lp's settings read +0.117 ns"
ci-13,40,CI,,,,,,,,,"make ci via .ci/run on a clean clone of caec3e9 with an empty home folder: 50 passed, 0 failed, 3 open (gcr_lp-floorplan, gcr_fast-floorplan, gcr_fast-model-pacing, listed), 36.8 minutes beside signoff-12"
signoff-12,40,sign-off,0.363,,0.079,,0,,2017960,signoff-12.rst,"make signoff SIGNOFF_FLAGS=--record on a clean clone of cfef005 in the project's place (136 minutes, beside power-04 and ci-13): SIGNOFF PASS on gcr, gcr_eco, gcr16, gcr_lp and gcr_fast; all digests held; gcr_fast's figures added to runs/signoff.csv; own checks pass but the listed misses"
release-06,40,sign-off,0.363,,0.079,,0,105627,2017960,release-1.5.rst,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 832df6a (release 1.5) in the project's place: SIGNOFF PASS gcr (31), gcr_eco (32), gcr16 (31), gcr_lp (31) and gcr_fast (31) in 250 minutes, beside drc-extra-05 from minute 112 and ci-14 from minute 221; rtl/, release 1.1, revision 2, gcr16, gcr_lp and gcr_fast digests match; own checks pass but the listed misses; gcr_fast 70.196 mW adapted, figures equal to signoff-12's"
ci-14,40,CI,,,,,,,,,"make ci via .ci/run on a clean clone of 955c11d with an empty home folder: 50 passed, 0 failed, 3 open (gcr_lp-floorplan, gcr_fast-floorplan, gcr_fast-model-pacing, listed), 58.4 minutes beside release-06's last 29 minutes and drc-extra-05"
drc-extra-05,40,DRC,,,,,0,,,release-1.5.rst,"the deck's extra rules on gcr_fast's GDS (make drc-extra-gcr_fast on 955c11d, with the GDS, DEF, netlist and database of release-06's build, DEF sha256 3c081f3f...): 862 rules, 0 markers, 10224 s, beside release-06 and ci-14 (its longest rule run alone took 8301 s); gds/wires and gds/cells pass; SRAMs are black boxes; density not checked"
ci-15,40,CI,,,,,,,,,"make ci via .ci/run on a clean checkout of 69c49df with an empty home folder: 49 passed, 1 failed, 3 open (listed), 73.2 minutes; rev2-equivalence ended undecided on its wall budget of 1,800 s while its report said that the hints had given the proof, beside gcr_fast's and release 1.1's proofs and the early runs"
eq-probe-01,40,equivalence,,,,,,,,,"revision 2's ECO netlist proof, ci-14's job and inputs, budget 1,800 s, 4 threads, alone: equivalent in 480 s (2,694 CPU-seconds, 5.6 GB)"
eq-probe-02,40,equivalence,,,,,,,,,"the same job with a budget of 900 s, beside eq-probe-03: undecided at 900 s (the first hinted step did not end in its share of the budget)"
eq-probe-03,40,equivalence,,,,,,,,,"the same job on 8 threads, budget 1,800 s, beside eq-probe-02: equivalent in 556 s (8.7 GB)"
ci-16,40,CI,,,,,,,,,"make ci via .ci/run on a clean clone of 8ca4191 with an empty home folder, alone on the machine: 50 passed, 0 failed, 3 open (gcr_lp-floorplan, gcr_fast-floorplan, gcr_fast-model-pacing, listed), 56.7 minutes; the background proofs ran one after another at 3,600 s budgets: gcr_lp 389 s, gcr_fast 436 s, revision 2 519 s"
eq-probe-04,40,equivalence,,,,,,,,,"revision 2's ECO netlist proof, ci-14's job and inputs, budget 3,600 s, 4 threads, three copies side by side (with eq-probe-05 and 06): equivalent in 2,543 s, 16.2 GB"
eq-probe-05,40,equivalence,,,,,,,,,"the second of the three copies: equivalent in 2,462 s, 16.4 GB"
eq-probe-06,40,equivalence,,,,,,,,,"the third of the three copies: equivalent in 562 s, 4.1 GB"
eq-probe-07,40,equivalence,,,,,,,,,"the same job, budget 3,600 s, 4 threads, two copies side by side (with eq-probe-08): equivalent in 2,348 s, 16.1 GB"
eq-probe-08,40,equivalence,,,,,,,,,"the second of the two copies: equivalent in 2,797 s, 9.5 GB"
ci-17,40,CI,,,,,,,,,"make ci via .ci/run on a clean clone of 46718a6 with an empty home folder, alone on the machine: 50 passed, 0 failed, 3 open (gcr_lp-floorplan, gcr_fast-floorplan, gcr_fast-model-pacing, listed), 57.4 minutes; the four layout proofs ran one at a time: gcr_lp 353 s, gcr_fast 375 s, revision 2 435 s, release 1.1 448 s"
mutants-18-bench,40,function,,,,,,,,mutants-18.rst,"reset_release (three video resets with a field-start strobe at the first, second and third clk edge with rst_n high) on a6e0cc4: passes on release 1.1, revision 2, gcr16, gcr_lp and gcr_fast (8.474 ns) and fails on a copy of each with test_mode stuck at 1 in gcr_reset_sync (vout_strobe in clk cycle 17099 where no output is due, FIELD_COUNT 1 against 0); whole benches pass: release 1.1 12 of 12, revision 2, gcr16, gcr_lp and gcr_fast 12 of 12 each; release 1.1's signoff --only lock,design,bench passes and --only coverage reads 98.22% lines, 97.30% branches"
mutants-18-gcr,40,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr.toml --only mutants -j 6 with reset_release as the twelfth run: 28 of 30 and 18 of 20 in control logic (104 set aside), survivors 0, 13, 97, 99; mutant 18 caught by reset_release; 407 s"
mutants-18-rev2,40,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr_eco.toml --only mutants -j 6, bench list unchanged at the sign-off's limit of twelve runs: 27 of 30 and 18 of 20 (104 set aside), survivors 0, 13, 18, 97, 99; reset_release fails on the draw's own build of mutant 18; 473 s"
mutants-18-gcr16,16,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr16.toml --only mutants -j 6, twelve runs: 28 of 30 and 18 of 20 (100 set aside), survivors 0, 17, 97, 99; 17 is the same test_mode mutant, and reset_release fails on the draw's own build of it; 285 s"
mutants-18-gcr_lp,40,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr_lp.toml --only mutants -j 6, twelve runs: 27 of 30 and 16 of 20 (107 set aside), survivors 0, 13, 18, 93, 98, 100, 102; reset_release fails on the draw's own build of mutant 18; 545 s"
mutants-18-gcr_fast,40,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr_fast.toml --only mutants -j 6, twelve runs: 27 of 30 and 16 of 20 (107 set aside), survivors 0, 13, 18, 93, 98, 100, 102; reset_release fails on the draw's own build of mutant 18 at 8.474 ns; 473 s"
mutants-19-gcr,40,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr.toml --only mutants -j 6 on 44e5ad6, reset_release folded into video_reset: 28 of 30 and 18 of 20, survivors 0, 13, 97, 99; 357 s; the test_mode mutant caught by video_reset"
mutants-19-rev2,40,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr_eco.toml --only mutants -j 6 on 44e5ad6, reset_release folded into video_reset: 28 of 30 and 18 of 20, survivors 0, 13, 97, 99; 401 s; the test_mode mutant caught by video_reset"
mutants-19-gcr16,16,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr16.toml --only mutants -j 6 on 44e5ad6, reset_release folded into video_reset: 29 of 30 and 18 of 20, survivors 0, 97, 99 (17 caught); 275 s; the test_mode mutant caught by video_reset"
mutants-19-gcr_lp,40,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr_lp.toml --only mutants -j 6 on 44e5ad6, reset_release folded into video_reset: 28 of 30 and 16 of 20, survivors 0, 13, 93, 98, 100, 102; 417 s; the test_mode mutant caught by video_reset"
mutants-19-gcr_fast,40,function,,,,,,,,mutants-18.rst,"signoff run signoff/gcr_fast.toml --only mutants -j 6 on 44e5ad6, reset_release folded into video_reset: 28 of 30 and 16 of 20, survivors 0, 13, 93, 98, 100, 102; 422 s; the test_mode mutant caught by video_reset"
rev3-gcr_fast-01,40,final,0.350,0.000,0.080,,0,231313,,rev3-01.rst,"revision 3 of gcr_fast (RTL of 46de58f) on gcr_fast's released flow and settings in build/gcr_fast-rev3, 8 threads: setup +0.350 ns at 8.474 ns (capture memory read), hold +0.080 ns fast, +0.271 ns slow; 90,400 cells synthesized"
rev3-gcr_lp-01,40,final,0.721,0.000,0.081,,0,232636,,rev3-01.rst,"revision 3 of gcr_lp on its released flow in build/gcr_lp-rev3: setup +0.721 ns, hold +0.081 ns fast, +0.292 ns slow; 90,074 cells synthesized"
rev3-gcr16-01,16,final,0.705,0.000,0.087,,0,120210,,rev3-01.rst,"revision 3 of gcr16 on its released flow in build/gcr16-rev3: setup +0.705 ns, hold +0.087 ns fast, +0.299 ns slow; 49,619 cells synthesized"
rev3-gcr-01,40,floorplan,,,,,,93844,,rev3-01.rst,"revision 3 of gcr on release 1.1's flow in build/rev3: the floorplan's region check stops (lane array 2,291 um and transform 411 um against the 2,644 um band; the gain sums grew the transform region from 257 um); a scratch copy with the transform region at density 0.65 routed at +0.745 ns setup, +0.087 ns hold, not committed"
rev3-signoff-gcr_fast-01,40,sign-off,0.350,,0.080,,0,,,rev3-01.rst,"signoff run on rev3-gcr_fast-01 from a configuration in the build folder, on the cases before d7f92b1: bench failed on the 37 UPDATE_CYCLES that the model did not count, with coverage, mutants and goals; every physical check passed"
rev3-signoff-gcr_fast-02,40,sign-off,0.350,,0.080,,0,,,rev3-01.rst,"signoff run on rev3-gcr_fast-01 with the cases of d7f92b1, -j 7: 29 passed, failed only record (no row), rebuilt N/A (no views); 98.76% lines, 97.75% branches, mutants 28/30 and 16/20 (new survivor 102, SPEC_SHIFT's load condition); IR 0.042%; 62.45 mW over the released window, not the adapted phase"
rev3-signoff-gcr_lp-01,40,sign-off,0.726,,0.081,,0,,,rev3-01.rst,"signoff run on rev3-gcr_lp-01 with the cases of d7f92b1, -j 7: 29 passed, failed only record, rebuilt N/A; 98.76% lines, 97.75% branches, mutants 28/30 and 16/20; IR 0.061%; 57.33 mW over the released window, not the adapted phase"
ci-18,40,CI,,,,,,,,,"make ci via .ci/run on a clean clone of 7923626 with an empty home folder, alone on the machine: 52 passed, 0 failed, 3 open (gcr_lp-floorplan, gcr_fast-floorplan, gcr_fast-model-pacing, listed), 36.7 minutes; revision 3 benches on gcr, gcr16, gcr_lp and gcr_fast and their four-state checks pass"
rev3-02-gcr,40,final,0.664,0.000,0.080,,0,226186,,rev3-02.rst,"revision 3 of gcr as the delivered layout in build/gcr, 8 threads: transform region at 67% beside the lane array, pins from release 1.1's abstract, reset tree with synthesis's inverter pair folded; hold +0.295 ns slow; 93,844 cells synthesized; floorplan 63.98% (listed), routed 69.60%"
rev3-02-gcr16,16,final,0.710,0.000,0.086,,0,120391,,rev3-02.rst,"revision 3 of gcr16 in build/gcr16: transform region at 57% clear of the lane groups; hold +0.281 ns slow; 49,619 cells synthesized; floorplan 65.13% (listed), routed 69.75%"
rev3-02-gcr_lp,40,final,0.698,0.000,0.074,,0,230789,,rev3-02.rst,"revision 3 of gcr_lp in build/gcr_lp: reset tree with synthesis's inverter pair folded (the reset root check failed before); hold +0.278 ns slow; 90,074 cells synthesized; floorplan 61.45%, routed 66.11%"
rev3-02-gcr_fast,40,final,0.350,0.000,0.080,,0,231313,,rev3-02.rst,"revision 3 of gcr_fast in build/gcr_fast at 8.474 ns: unchanged from rev3-gcr_fast-01 (no pair to fold); hold +0.271 ns slow; 90,400 cells synthesized; floorplan 61.52%, routed 66.23%"
signoff-13,40,sign-off,0.671,,0.077,,0,116369,,signoff-13.rst,"make signoff SIGNOFF_FLAGS=--record in the working checkout from eab687c, -j 7 two at a time: SIGNOFF PASS on gcr, gcr16, gcr_lp and gcr_fast at revision 3 (30 passed each); gcr_lp 57.40 mW and gcr_fast 62.45 mW over the locked adapted windows; mutants gcr 28/30 19/20, gcr16 29/30 18/20, gcr_lp and gcr_fast 28/30 17/20; own checks pass but for the listed floorplan utilization of gcr and gcr16 and the view checks"
signoff-14,16,sign-off,0.682,,0.087,,0,60836,,signoff-13.rst,"signoff run signoff/gcr16.toml --record -j 8 on 4a6e930, gcr16's layout with release 1.3's pins: SIGNOFF PASS, 30 passed; 31.18 mW whole run; IR 0.069%"
ci-19,40,CI,,,,,,,,,"make ci via .ci/run on a clean clone of 4a6e930 with an empty home folder, beside the release run release-07 from its 17th minute: 44 passed, 0 failed, 3 open (gcr16-floorplan, check-floorplan, gcr_fast-model-pacing, listed), 38.5 minutes; revision 3 on every level: function runs, layouts with DEF digests and pins, proofs of synthesis and of the gcr, gcr_lp and gcr_fast layouts, four-state checks"
release-07,40,sign-off,0.671,,0.077,,0,116369,,release-1.6.rst,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 44810e1 with an empty build folder, beside ci-19 for its first 22 minutes: rtl/ release 1.1's, all four final DEFs at their release 1.6 digests, SIGNOFF PASS on gcr, gcr16, gcr_lp and gcr_fast (31 passed each, record within 2% of signoff-13 and -14); own checks pass but for the listed floorplan utilization of gcr and gcr16 and the view checks; about 105 minutes"
clones-01-gcr,40,place,,,,,,,,clones-01.rst,"make report-clones at dec39a0 on release 1.6's final database, comparison placement anew with gcr's settings: 48 registers, 31 copied with 484 copies; worst 1.659 ns single, 2.795 ns copied, 2.607 ns final; DEF digest as recorded"
clones-01-gcr16,16,place,,,,,,,,clones-01.rst,"make DESIGN=gcr16 report-clones at dec39a0: the comparison placement completes with gcr16's 4 lane groups (rev3-02's stopped); 48 registers, 22 copied with 176 copies; worst 2.400 ns single, 2.607 ns copied (an uncopied register), 1.856 ns final; DEF digest as recorded"
clones-01-gcr_lp,40,place,,,,,,,,clones-01.rst,"make DESIGN=gcr_lp report-clones at dec39a0 with gcr_lp's settings: 48 registers, 31 copied with 478 copies; worst 1.817 ns single, 2.735 ns copied, 2.662 ns final (as rev3-02); DEF digest as recorded"
clones-01-gcr_fast,40,place,,,,,,,,clones-01.rst,"make DESIGN=gcr_fast report-clones at dec39a0 with gcr_fast's settings and constraints (read registers placed, 0.6 ns repair margin): 48 registers, 31 copied with 489 copies; worst 2.199 ns single (rev3-02: 1.111 ns with gcr's settings), 2.410 ns copied (an uncopied register), 1.869 ns final; DEF digest as recorded"
ci-20,40,CI,,,,,,,,,"make ci via .ci/run on a clean clone of dc2358d with an empty home folder, beside the extra-rules runs of drc-extra-06 (four started together; one KLayout process was stopped by the kernel for memory and all four were stopped by hand, then run two at a time): 44 passed, 0 failed, 3 open (gcr16-floorplan, gcr_fast-model-pacing, check-floorplan, listed), 51.9 minutes"
drc-extra-06-gcr,40,DRC,,,,,0,,,drc-extra-06.rst,"the deck's extra rules on revision 3's GDS of build/gcr (make drc-extra, DEF sha256 173c1a7f..., GDS streamed again from it by make): 862 rules, 0 markers, 4807 s beside drc-extra-06-gcr_fast; gds/wires and gds/cells pass; SRAMs are black boxes; density not checked"
drc-extra-06-gcr16,16,DRC,,,,,0,,,drc-extra-06.rst,"make drc-extra-gcr16 on build/gcr16 (DEF sha256 28bd53e3...): 862 rules, 0 markers, 2345 s beside drc-extra-06-gcr and then drc-extra-06-gcr_lp; gds/wires and gds/cells pass; SRAMs are black boxes; density not checked"
drc-extra-06-gcr_lp,40,DRC,,,,,0,,,drc-extra-06.rst,"make drc-extra-gcr_lp on build/gcr_lp (DEF sha256 5ace3371...): 862 rules, 0 markers, 3994 s, beside drc-extra-06-gcr16 for its first 5 minutes (its first start beside the other three levels and ci-20 was stopped when memory ran out); gds/wires and gds/cells pass; SRAMs are black boxes; density not checked"
drc-extra-06-gcr_fast,40,DRC,,,,,0,,,drc-extra-06.rst,"make drc-extra-gcr_fast on build/gcr_fast (DEF sha256 287226e1...): 862 rules, 0 markers, 4729 s, beside ci-20 and drc-extra-06-gcr; gds/wires and gds/cells pass; SRAMs are black boxes; density not checked"
ci-21,40,CI,,,,,,,,,"make ci via .ci/run on a clean clone of 2718376 with an empty home folder, alone on the machine: 44 passed, 0 failed, 3 open (gcr16-floorplan, gcr_fast-model-pacing, check-floorplan, listed), 38.9 minutes (2,333 s); the clone with its build folder took 13 GB of disk. A CI run of the same commit had stopped at 1,339 s with 'No space left on device' in gcr_fast-route, rev2-bench-on-rev1 and power-windows, when the machine's disk held 8.7 GB free"
