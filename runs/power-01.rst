Power split by workload phase, and the power measures costed
=============================================================

We ran the sign-off's power check on revision 2's and ``gcr16``'s released
final layouts over five windows of the ``test=workload`` run, split each
run by unit, cell class and clock network, and costed the candidate
measures for ``gcr_lp`` on that split, partly by trial layouts of revision
2's RTL in scratch folders. No RTL, testbench, layout script or released
figure changed. Every run read the released DEFs, revision 2's with sha256
``173e5371...`` (release 1.2) and ``gcr16``'s with ``0adf5e2b...``
(release 1.3), and the configurations of ``signoff/phases`` as of
``ba5a60a``.

* power-01: ``make power-phases-rev2``, the five windows of revision 2.
* power-02: ``make power-phases-gcr16``, the same for ``gcr16``.
* ``make power-split PHASE=<level>-<window>`` for each of the ten runs,
  and ``make power-tables`` for the tables below.
* trial-base, trial-cts-cluster, trial-cts-leaf, trial-recover-base and
  trial-recover-cts-leaf: scratch layouts under ``build/trials``
  (``power/trials/trials.mk``).
* lane-merged, lane-tapside, lane-select, lane-single and lane-singletap:
  scratch RTL trials under ``build/lane-trials``
  (``power/trials/lane/lane.mk``).

The windows and how they follow from the case files and the generator are
in the Payette-GCR verification, Workload phases. Each window run took 4 to
8 minutes on 4 threads. They are not in CI, because each repeats the
8.2 ms gate-level workload, and because they measure rather than gate a
change. CI runs ``check-power-windows`` and its fault run, which hold
``signoff/phases`` to the generator in a few seconds.

Power per window
----------------

Every run passed the power check with every pin annotated. The whole-run
figures repeat release-04's exactly (67.964 and 32.189 mW).

Revision 2 (power-01), in mW:

=============  ======  ======  =======  =========  =====
Figure         whole   zero    adapted  filtering  tail
=============  ======  ======  =======  =========  =====
power          67.96   57.94   82.89    76.97      79.41
internal       49.92   45.31   58.04    53.93      55.61
switching      18.01   12.61   24.82    23.01      23.77
leakage        0.03    0.03    0.03     0.03       0.03
clock          16.22   16.17   16.29    15.38      15.79
sequential     37.04   33.07   44.36    41.78      43.13
combinational  10.34   4.47    17.72    16.41      16.80
macro          4.35    4.23    4.52     3.39       3.70
window (us)    8246.3  4596.1  3650.2   113.8      59.7
=============  ======  ======  =======  =========  =====

``gcr16`` (power-02), in mW:

=============  ======  ======  =======  =========  =====
Figure         whole   zero    adapted  filtering  tail
=============  ======  ======  =======  =========  =====
power          32.19   27.95   38.29    32.91      36.07
internal       23.73   21.75   26.98    23.14      25.20
switching      8.45    6.19    11.29    9.75       10.85
leakage        0.02    0.02    0.02     0.02       0.02
clock          8.33    8.27    8.40     7.51       7.95
sequential     17.27   15.67   20.04    17.75      19.43
combinational  4.60    2.15    7.67     6.59       7.33
macro          2.00    1.87    2.17     1.06       1.36
window (us)    8246.3  4596.1  3650.2   117.3      59.7
=============  ======  ======  =======  =========  =====

The adapted phase is the most demanding one, because the lanes multiply
non-zero taps while captures and updates still run. Filtering only, a
receiver's steady state, is 5.9 mW lower on revision 2 and 5.4 mW lower on
``gcr16``. The capture, transform and solver are then idle behind their
gates, and the transform takes 0.02 mW.

The zero-tap and adapted windows do not add up to the whole run exactly.
Their energies sum to 568.9 uJ against the whole run's 560.5 uJ on
revision 2 (1.5% more), and the whole difference is in the sequential
class, while the clock, combinational and macro classes add up within
0.1%. The flops' internal power is state-dependent in the Liberty models,
and the analysis weights it by each pin's duty over the window, so a split
in time does not split it linearly. We did not trace this further.

Split by unit and cell class
----------------------------

``power/split.py`` assigns each instance to a unit by its name. The 64,060
cells whose names carry no unit (49,450 anonymous cells inside
``u_filter`` and about 14,000 repair buffers at the top) go to the unit
that holds most of their loads, 17.2 mW of the adapted phase. Test logic is
the scan port buffers, the ``scan_en`` and ``test_mode`` trees and every
cell that drives only scan pins, while the scan multiplexer inside each flop
stays with the flop's unit. The split stops on a line that it cannot parse,
on an instance that no rule takes and on a total more than 0.5% off the
run's ``power_mw``. ``make power-split-fault`` was seen to fail on all four
bad inputs:

::

  PASS split fault value: FAIL power split: build/power-split/fault/value.tsv:1000: '0.0.1' is not a number
  PASS split fault columns: FAIL power split: build/power-split/fault/columns.tsv:1000: 5 columns, expected 6
  PASS split fault unit: FAIL power split: instance u_unknown._1495_ (sg13g2_inv_1) matches no unit rule
  PASS split fault scaled: FAIL power split: total 69.6403 mW differs from the run's power_mw 67.9643 mW by more than 0.5%

Revision 2 by unit (power-01), in mW:

==========================  =====  =====  =======  =========  =====
Unit                        whole  zero   adapted  filtering  tail
==========================  =====  =====  =======  =========  =====
FIR lanes                   5.91   4.50   7.90     7.61       8.23
window lanes                26.28  19.91  35.43    34.03      34.68
adder tree and accumulator  4.00   2.03   6.74     6.79       6.72
filter control              4.05   4.15   4.34     4.39       4.42
history                     4.41   4.36   4.50     4.48       4.51
capture                     0.61   0.53   0.72     0.03       0.84
transform                   2.54   2.36   2.80     0.02       0.02
solver                      1.68   1.73   1.81     1.84       1.83
host port                   1.58   1.58   1.62     1.64       1.63
video input                 0.09   0.09   0.09     0.10       0.09
clock tree                  16.17  16.12  16.23    15.35      15.73
spares                      0.53   0.52   0.54     0.54       0.53
test logic                  0.10   0.05   0.16     0.15       0.16
ties and fill               0.00   0.00   0.00     0.00       0.00
other top-level             0.01   0.01   0.01     0.01       0.01
==========================  =====  =====  =======  =========  =====

Revision 2 by cell class (power-01), in mW:

===========================  =====  =====  =======  =========  =====
Cell class                   whole  zero   adapted  filtering  tail
===========================  =====  =====  =======  =========  =====
clock buffers and inverters  16.20  16.15  16.27    15.37      15.77
clock gates                  0.02   0.02   0.02     0.02       0.02
flops behind a gate          5.42   4.89   6.18     4.12       5.02
flops on the ungated clock   31.62  28.18  38.18    37.66      38.11
SRAMs                        4.35   4.23   4.52     3.39       3.70
other logic                  10.34  4.47   17.72    16.41      16.80
===========================  =====  =====  =======  =========  =====

``gcr16`` by unit (power-02), in mW:

==========================  =====  ====  =======  =========  ====
Unit                        whole  zero  adapted  filtering  tail
==========================  =====  ====  =======  =========  ====
FIR lanes                   5.88   4.54  7.79     7.13       8.87
window lanes                6.79   5.07  9.24     8.73       8.95
adder tree and accumulator  1.63   0.84  2.71     2.72       2.65
filter control              1.93   1.94  1.96     1.99       2.03
history                     1.37   1.36  1.39     1.39       1.40
capture                     0.61   0.52  0.72     0.03       0.83
transform                   2.43   2.24  2.71     0.01       0.01
solver                      1.20   1.21  1.25     1.27       1.26
host port                   1.59   1.59  1.62     1.64       1.64
video input                 0.08   0.08  0.08     0.08       0.08
clock tree                  8.29   8.23  8.36     7.49       7.91
spares                      0.30   0.30  0.31     0.31       0.31
test logic                  0.08   0.03  0.13     0.12       0.13
ties and fill               0.00   0.00  0.00     0.00       0.00
other top-level             0.01   0.01  0.01     0.01       0.01
==========================  =====  ====  =======  =========  ====

``gcr16`` by cell class (power-02), in mW:

===========================  =====  =====  =======  =========  =====
Cell class                   whole  zero   adapted  filtering  tail
===========================  =====  =====  =======  =========  =====
clock buffers and inverters  8.31   8.25   8.38     7.50       7.93
clock gates                  0.02   0.02   0.02     0.02       0.02
flops behind a gate          3.03   2.76   3.41     1.61       2.40
flops on the ungated clock   14.24  12.91  16.63    16.14      17.03
SRAMs                        2.00   1.87   2.17     1.06       1.36
other logic                  4.60   2.15   7.67     6.59       7.33
===========================  =====  =====  =======  =========  =====

The five largest units of revision 2's adapted phase are the window lanes
(35.43 mW), the clock tree (16.23), the FIR lanes (7.90), the adder tree
and accumulator (6.74) and the history (4.50), 86% of the total between
them. By class, the flops on the ungated clock take 38.18 mW (46%). Inside
the lanes, the registers clocked in every cycle take 25.86 mW and their
share of the leaf clock buffers 5.87 mW, while the multiplier logic takes
10.01 mW (``power/trials/lane/lane_power.py`` on power-01's adapted run).

The 20 largest instances of revision 2's adapted phase are the eight SRAMs
and twelve top-level clock buffers:

=======================================  ================================  =====
Instance (adapted, power-01)             Cell                              mW
=======================================  ================================  =====
u_filter.g_history[1].u_history.u_macro  RM_IHPSG13_1P_1024x16_c2_bm_bist  1.677
u_filter.g_history[0].u_history.u_macro  RM_IHPSG13_1P_1024x16_c2_bm_bist  1.677
u_capture.u_memory.u_macro               RM_IHPSG13_1P_1024x32_c2_bm_bist  0.327
u_transform.g_bank[0].u_bank.u_macro     RM_IHPSG13_1P_1024x32_c2_bm_bist  0.322
u_transform.g_bank[1].u_bank.u_macro     RM_IHPSG13_1P_1024x32_c2_bm_bist  0.321
u_transform.u_twiddle.u_macro            RM_IHPSG13_1P_512x32_c2_bm_bist   0.123
clkbuf_6_0_0_clk                         sg13g2_buf_16                     0.047
clkbuf_3_2__f_clk                        sg13g2_buf_16                     0.044
clkbuf_3_1_0_clk                         sg13g2_buf_16                     0.043
u_solver.u_tap_store.u_macro             RM_IHPSG13_1P_512x16_c2_bm_bist   0.040
clkbuf_3_0_0_clk                         sg13g2_buf_16                     0.039
clkbuf_6_9_0_clk                         sg13g2_buf_16                     0.037
clkbuf_6_7_0_clk                         sg13g2_buf_16                     0.036
clkbuf_6_4_0_clk                         sg13g2_buf_16                     0.035
clkbuf_6_5_0_clk                         sg13g2_buf_16                     0.034
clkbuf_0_clk                             sg13g2_buf_16                     0.033
clkbuf_7_10_0_clk                        sg13g2_buf_16                     0.033
u_transform.u_spectrum.u_macro           RM_IHPSG13_1P_1024x64_c2_bm_bist  0.033
clkbuf_6_2_0_clk                         sg13g2_buf_16                     0.032
clkbuf_2_0_0_clk                         sg13g2_buf_16                     0.029
=======================================  ================================  =====

No single instance matters: the power is spread over about 20,000 flops
and 5,400 clock tree cells.

Clock network
-------------

``power/clock_power.tcl`` repeats the power analysis in OpenROAD's timer
with the window's activity on the clock nets alone and every other pin
held at its duty without toggles, so that a flop's internal power is its
clock pin's share. The SRAM selects are held off, so that their access
energy stays with the SRAMs. Its tree and gate figures equal each run's
``clock_power_mw`` to 0.0001 mW. The wire and pin-load parts are split by
each clock net's wire and pin capacitance.

=========================  ============  ============  ============  ============
Part (mW)                  rev2 whole    rev2 adapted  rev2 filter.  gcr16 adapted
=========================  ============  ============  ============  ============
tree buffers, inverters    8.47          8.50          8.01          4.46
clock gates                0.02          0.02          0.02          0.02
flop clock pins            25.51         24.83         23.92         12.20
SRAM clock pins            0.18          0.19          0.11          0.15
clock wires                3.42          3.44          3.25          1.78
clock pin loads            4.32          4.33          4.11          2.14
clock network              41.92         41.31         39.41         20.75
=========================  ============  ============  ============  ============

The ungated ``clk`` tree with its sinks takes 35.27 mW of the 41.31 in the
adapted phase. The flop clock pins read 23.9 to 27.9 mW across the windows
for the same clock activity, because of the same state dependence as above.

The clock sinks come from the released databases (``make clock-sinks``).
Each gate's test enable is ``scan_en``. The enable share is the duty of
the gate's enable pin over the window, and equals the share of clock edges
that the gate passes.

==============================  ========  =======  =======  =======  =======  =======  ==========
Clock or gate                   Flops     Flops    Enabled  Enabled  Enabled  Enabled  Enabled
                                rev. 2    gcr16    whole    zero     adapted  filter.  tail
==============================  ========  =======  =======  =======  =======  =======  ==========
``clk``, ungated                5,555     2,475    --       --       --       --       --
``hclk``, ungated               328       328      --       --       --       --       --
``u_filter.u_active_gate``      4,480     1,792    0.001%   0%       0.001%   0%       0.016%
``u_filter.u_shadow_gate``      4,480     1,792    0.144%   0.129%   0.162%   0%       0%
``u_filter.u_data_gate``        3,712     1,408    12.50%   12.50%   12.50%   12.50%   12.50%
``u_transform.u_clock_gate``    850       850      23.53%   22.49%   24.84%   0%       0%
``u_solver.u_place_gate``       704       704      0.467%   0.838%   0%       0%       0%
``u_filter.u_flag_gate``        195       195      12.50%   12.50%   12.50%   12.50%   12.50%
``u_capture.u_clock_gate``      107       107      61.11%   54.81%   69.05%   0%       92.15%
``u_solver.u_update_gate``      68        68       0.257%   0.198%   0.331%   0%       0%
==============================  ========  =======  =======  =======  =======  =======  ==========

The shares are revision 2's. ``gcr16``'s equal them but for the shadow
(0.058% over the whole run), place (0.117%) and update gates (0.106%). The
transform and capture gates also hold 4 and 1 SRAMs, and three SRAMs are on
the ungated ``clk`` (the two history copies and the tap store). Of the 5,555
ungated ``clk`` flops of revision 2, 3,966 are the lane, adder tree and
accumulator registers that load in every cycle. The others are 732 filter
control (320 of them ``lane_select`` clones), 380 solver, 202 host port
flops on ``clk``, 148 history, 107 spare and 16 other flops.

Trials
------

The trial layouts are revision 2's RTL laid out with release 1.1's flow and
settings in scratch folders. Each was measured by the sign-off's power
check over the adapted and filtering-only windows and timed by its slack
and clocks checks. The trial baseline reads 0.8 mW above the released
layout in both windows, so every trial is compared with it.

Clock tree (b) and downsizing (d):

======================  ==============  =========  =============  =====  =====  ======  ==========  ==========
Run                     Tree cells,     Clock      Insertion      Setup  Hold   Stage   Adapted     Filtering
                        area (um2)      (adapt.)   slow/typ/fast  slow   fast   spread  mW          only mW
======================  ==============  =========  =============  =====  =====  ======  ==========  ==========
trial-base              5,375, 88,739   16.58      2.141/1.353/   0.742  0.079  0.524   83.705      77.773
                                                   0.906
trial-cts-cluster       3,618, 62,831   13.59      2.098/1.327/   0.758  0.081  0.466   80.416      74.690
                                                   0.896                                (-3.29)     (-3.08)
trial-cts-leaf          4,248, 49,705   10.97      2.347/1.495/   0.779  0.089  0.566   77.537      71.878
                                                   1.013                                (-6.17)     (-5.89)
trial-recover-base      5,375, 88,739   16.58      2.140/1.353/   0.488  0.080  0.830   83.531      77.619
                                                   0.906                                (-0.17)     (-0.15)
trial-recover-cts-leaf  4,248, 49,705   10.97      2.347/1.495/   0.569  0.093  0.918   77.357      71.713
                                                   1.013                                (-6.35)     (-6.06)
======================  ==============  =========  =============  =====  =====  ======  ==========  ==========

The baseline tree spends 9.58 of its 16.58 mW in 1,448 ungated leaves that
drive 3.8 registers each on four-drive buffers. The 60 um cluster span
holds them there, because ungated registers are sparse between the lane
banks, and a leaf's own internal power (3.9 uW) is larger than the power
to switch its load (2.7 uW). trial-cts-cluster widens the span to 120 um.
trial-cts-leaf also builds the leaves of two-drive buffers with a clock pin
slew aim of 0.18 ns, which the tree builder caps at 139 ps at the slow
corner. It reads 84.9 ps at the typical corner against the 150 ps limit,
and needs about 2,000 more hold buffers, 0.7% more cells. Downsizing by the
resizer's power recovery after routing swaps about 1,850 cells for
0.17 mW, because the cells above the smallest drive outside the tree draw
only 2.4 mW, and it takes 0.35 to 0.8 ns out of the filter stages. The
gates stand 40 to 230 um from their flops' centre. Moving or cloning them
toward the flops would turn branches that toggle once in eight cycles into
branches that toggle in every cycle, so no gate trial was built.

Lane pipeline (a) and multiplier (e), from scratch synthesis, layout,
the locked testbench (all 12 runs pass, 523-cycle delay) and the power
check:

===============  ========================  ===========  ========  ========  =========  ========  =======
Run              Change                    Registers    Setup     Stage     Zero       Adapted   Filter.
                                           (rev. 2)     slow      spread    mW         mW        mW
===============  ========================  ===========  ========  ========  =========  ========  =======
trial-base       (revision 2)              19,887       0.729     0.504     58.405     83.705    77.773
lane-merged      one multiplier stage      -1,473       0.745     0.459     51.716     71.289    --
lane-tapside     as merged, tap recoded    -1,473       0.719     0.323     49.147     70.744    65.081
lane-single      no operand registers,     -2,482       0.591     0.568     43.363     61.419    55.871
                 one stage
lane-singletap   as single, tap recoded    -2,482       0.675     1.164     39.342     60.190    54.835
lane-select      no operand registers      -1,009       --        0.459     --         --        --
                                                                  (placed)
===============  ========================  ===========  ========  ========  =========  ========  =======

The registers column counts flops removed less the 15 output-stage flops
(30 for the single-stage trials) that keep the 523 cycles. Setup is the
flow's figure on each trial's final database. The stage spread is from an
own script with ideal clocks and placement wire estimates on the final
database, so it is an estimate, and lane-singletap's tree stage misses the
1.0 ns limit there. The mutant draw on lane-tapside's and lane-merged's RTL
catches 27 of 30 and 18 of 20, as on revision 2. Synthesis recodes the tap
in revision 2's lanes (radix-4 Booth). For a one-stage 12 x 14 product it
recodes the data instead (lane-merged), so a zero tap drives all-ones rows
into the adder tree. Keeping the tap recoded (lane-tapside) saves 2.57 mW
in the zero-tap and 0.55 mW in the adapted phase against lane-merged.
Before the trials, the removed registers' power in power-01 (7.66, 10.45 and
10.09 mW with 2.28 mW of their leaf buffers, less 0.10 mW for the output
stage) gave an estimate of 9.8, 12.6 and 12.3 mW. lane-tapside measured
9.3, 13.0 and 12.7 mW.

Costed candidates
-----------------

Savings are in revision 2's mW against trial-base. Measured figures name
their run; the others are estimates with the basis given below the table.

=====================  ======  =======  =======  =================================================================
Candidate              Zero    Adapted  Filter.  Risk to the other targets
=====================  ======  =======  =======  =================================================================
(a) one multiplier     9.26    12.96    12.69    setup 0.719 ns, hold 0.096 ns, insertion 2.145/1.355/0.907 ns,
stage, tap recoded                               spread 0.323 ns (estimate), 523 cycles kept, 16 chains of
(lane-tapside)                                   1,245/1,246 and 329 flops, mutants 27/30 and 18/20; not register
                                                 equivalent to revision 2, so the equal function rests on the
                                                 locked testbench; pins not compared; more glitching, not counted
(b) 120 um clusters,   6.1     6.17     5.89     insertion 2.347 ns slow (0.35 ns under the cap), setup 0.779 ns,
two-drive leaves       (est.)                    hold 0.089 ns with about 2,000 more hold buffers, spread 0.566 ns;
(trial-cts-leaf)                                 no RTL change, chains and pins unchanged, equivalence not run
(c) gates on 32        5.0     5.2      5.3      one more gate level in the gated subtrees (insertion), the enable
groups of enable       (est.)  (est.)   (est.)   register's path to the gate at 108 MHz; 32 new enables in the
flops                                            control draw (P4), where an undecided stuck enable survives;
                                                 equivalence with gated clocks; chains unchanged
(d) downsizing after   0.2     0.17     0.15     setup 0.391 to 0.569 ns, spread 0.830 and 0.918 ns against 1.0,
routing                (est.)                    255 scan flops resized, equivalence needs a new proof
(trial-recover runs)
(e) multiplier         2.57    0.55     --       part of (a): the tap stays on the recoded side; storing recoded
structure                                        taps would widen the banks from 14 to 24 bits, a loss of about
(lane-tapside against                            3 mW (estimate)
lane-merged)
(f) zero products      2       0        0        zero-tap phase only; the flag must come from the shadow bank
held                   (est.)  (est.)   (est.)   (P5); a stuck enable that no proof settles survives; a held
                                                 operand must be known after reset
(g) spare flops on an  0.5     0.5      0.5      an ECO that takes a spare flop must move its clock pin to a live
always-off gate        (est.)  (est.)   (est.)   leaf; the gate's test enable keeps the spares on their chains
=====================  ======  =======  =======  =================================================================

The estimates rest on the following.

* (b), zero-tap phase: the clock class reads 16.17 mW in the zero-tap and
  16.29 mW in the adapted phase of power-01, so the tree's saving is taken
  as the adapted one.
* (c): the ungated ``clk`` flops outside the lanes, the adder tree and the
  spares are 1,589 flops and 7.92 mW adapted (power-01). 924 of them are
  enable flops in 32 registers of 8 or more bits, 4.29 mW adapted (4.00
  zero, 4.36 filtering). By the filter's RTL, and by their names for the
  solver's and host's registers, most load only on table, tap or delay
  writes (``shadow_value``, ``delay_shadow``, ``delay_fetch``, the solver's
  delays and the host's data and counters). The window heads, ``frame_count``,
  ``round_history`` and ``out_data`` load once per frame, ``history_address``
  about 3 of 8 cycles and the solver's ``cycle_count`` about a quarter of the
  run. The saving is each register's power and its leaf share
  (1.53 uW per flop, from the lane registers' leaf share) times its idle
  share, less one gate and one enable register per group at 4.7 uW each,
  the power of a flop clocked in every cycle with constant data (lane
  ``partial_high`` in the zero-tap phase). The plan's 600 flops at 2.7 uW
  each understated this pool.
* (d), zero-tap phase: the adapted saving, since the resized cells are the
  same.
* (f): holding ``operand_data`` while its tap is zero stops about 2.5 mW of
  toggles in the zero-tap phase, less about 40 enable registers. Once
  adapted, 297 to 305 of the 320 taps are non-zero after rounding, no lane
  has eight zero taps, and the filtering window runs with 4.7% of its slots
  at zero, so the gain of 0.2 to 0.4 mW is below the enables' cost.
* (g): the 114 spare flops take 0.54 mW in every phase (107 on ``clk`` and 7
  on ``hclk``).

Proposal
--------

For ``gcr_lp`` we propose (a) in its lane-tapside form with (e)'s choice of
the recoded tap, (b) as in trial-cts-leaf, (c) on the enable registers of 8
or more flops that the RTL loads at most once per frame, and (g). We do not
propose (d), which gains 0.17 mW for most of the stage-slack margin, nor (f),
which gains nothing once the taps have adapted, nor the one-stage select of
lane-single and lane-singletap. Those two would save about 10 mW more, but
their multiplier stage starts at the broadcast ``lane_select`` with 0.74 to
1.05 ns of slack, lane-singletap misses the stage spread, and they leave
the most glitching uncounted.

The adapted phase should come to about 61 mW (60 to 62 mW), from
trial-base's 83.7 mW:

* (a) takes 12.96 mW (lane-tapside).
* (b) took 6.17 mW on revision 2's registers. With 1,473 fewer ungated
  leaves' worth of registers after (a), we take 4.1 to 4.9 mW.
* (c) takes about 4.5 to 5.2 mW, less where the leaves behind a gate are
  already small after (b).
* (g) takes about 0.5 mW.

Filtering only should come to about 55 mW, and the zero-tap phase to about
39 mW, by the same sums. The highest adapted-phase power that we would commit to as a locked
goal is 67 mW, 19% below revision 2's released 82.89 mW (power-01). (a) and
(b) alone, both measured, reach 65.8 to 66.6 mW, so the goal holds even if
the mutant bar forces (c) to fewer groups. A new layout varies by about
0.5 mW from run to run (trial-base against the release).

Not run, and weaknesses
-----------------------

* No trial was made of (c), (f) or (g). Their figures are estimates.
* No combination of measures was laid out. The combined figure rests on
  the single measures and the overlap estimated above.
* On the trials, only power, slack, clocks, the insertion and stage-slack
  reports and the scan shift run (trial-base and the tree trials) ran.
  Equivalence, DRC, LVS, antenna, IR drop, the four-state check and the
  views did not. Pin positions were not compared with release 1.1's
  abstract.
* The power check's activity comes from a simulation without cell delays,
  so glitches are not counted. Removing a multiplier register makes more
  glitches, and the real saving of (a) is smaller by an amount not measured.
* The trials pinned the layout steps to 4 cores, where the released
  configuration sets 8 threads, so trial-base is not guaranteed to equal a
  release build bit for bit.
* ``gcr16`` was not trialed. By scaling revision 2's saving per register,
  (a) would take about 4.9 mW of its adapted phase.
* The unit of a cell without a unit in its name is taken from its loads,
  and a cell that feeds two units goes wholly to the larger.
* The plan's filtering-only window, samples 110,503 to 111,203, is the
  tail here, because ``ENABLE`` stays set and the fourth swap starts a
  fifth capture. The exact filtering-only window lies before that swap.
