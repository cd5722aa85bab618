gcr_fast's power by workload phase
==================================

power-04 runs the sign-off's power check on gcr_fast-route-05's final
layout (DEF sha256 ``3c081f3f...``, release 1.5) over the five windows of
the workload (Payette-GCR verification, Workload phases), with
``gcr_fast``'s configurations in ``signoff/phases``
(``make power-phases-gcr_fast PHASE_JOBS=1 PHASE_THREADS=4``, one window at
a time on 4 threads). The testbench runs ``clk`` at 8.48 ns, and the windows
hold the same ``clk`` cycles as ``gcr_lp``'s, so each lasts 8.48/9.26 of
``gcr_lp``'s window. Each window was split with
``make power-split PHASE=gcr_fast-<window>``, and ``make power-tables``
prints the tables below (``power/tables.py gcr_lp --beside gcr_fast``).

``gcr_lp``'s figures are power-03's runs on gcr_lp-route-03 (DEF sha256
``d1afe3a9...``), read from their reports in ``build/phases``. They were not
run again.

======================  =======  =========  =========
Window run (power-04)   check    wall time  split
======================  =======  =========  =========
whole                   445 s    7.5 min    70 s
zero taps               391 s    6.5 min    68 s
adapted                 396 s    6.6 min    72 s
filtering only          378 s    6.3 min    72 s
tail                    341 s    5.7 min    72 s
======================  =======  =========  =========

The five runs took 33 minutes while a whole sign-off ran on the same
machine. make was given ``-o`` for the final DEF, database and GDS, and
``make -n`` showed first that nothing under ``build/gcr_fast`` would be
rebuilt. Every run passed with every pin annotated. The adapted run's log
and make's line for it read:

::

  PASS  power        4 of 4 items passed, 396 s
          note: activity comes from a run without cell delays, so glitch power is left out
  figures: power_mw=70.196
  gcr_fast-adapted   pass    70.196 mW      3342748.16 ns

Each report's period item reads "the workload test=workload runs clk at
8.48 ns, and the mode func signs it off at 8.474 ns".

The adapted run repeats the sign-off's figure for route-05 exactly
(70.196 mW over 3,342,748.16 ns, with internal 46.30, switching 23.87 and
leakage 0.03 mW, and clock 10.62, sequential 34.77, combinational 19.87 and
macro 4.93 mW).

Power per window
----------------

``gcr_fast`` (power-04), in mW:

=============  ======  ======  =======  =========  =====
Figure         whole   zero    adapted  filtering  tail
=============  ======  ======  =======  =========  =====
power          56.18   46.60   70.20    64.28      66.89
internal       39.08   34.89   46.30    42.28      43.93
switching      17.07   11.68   23.87    21.97      22.94
leakage        0.03    0.03    0.03     0.03       0.03
clock          10.58   10.54   10.62    9.91       10.21
sequential     28.79   25.59   34.77    32.40      33.53
combinational  12.06   5.85    19.87    18.27      19.11
macro          4.75    4.62    4.93     3.70       4.03
window (us)    7551.7  4208.9  3342.7   104.2      54.7
=============  ======  ======  =======  =========  =====

``gcr_lp`` (power-03), in mW:

=============  ======  ======  =======  =========  =====
Figure         whole   zero    adapted  filtering  tail
=============  ======  ======  =======  =========  =====
power          51.36   42.67   64.08    58.72      61.11
internal       35.74   31.96   42.29    38.64      40.12
switching      15.59   10.69   21.77    20.05      20.96
leakage        0.03    0.03    0.03     0.03       0.03
clock          9.64    9.61    9.68     9.08       9.31
sequential     26.43   23.49   31.93    29.76      30.81
combinational  10.93   5.34    17.96    16.50      17.28
macro          4.35    4.23    4.52     3.39       3.70
window (us)    8246.3  4596.1  3650.2   113.8      59.7
=============  ======  ======  =======  =========  =====

Dynamic power goes with the clock rate, so the two levels are compared per
``clk`` cycle. The energy per cycle is the window's power times its bench
clock, and ``gcr_lp`` at 8.48 ns is its power times 9.26/8.48 (1.092). We
scale by the bench clocks because the activity is counted on them. The
design periods' 118/108 would put ``gcr_lp``'s adapted figure at 70.02 mW
instead of 69.98 mW.

=========  ======  ========  ======  ========  ==================  =======
Window     gcr_lp  gcr_fast  change  relative  gcr_lp at 8.48 ns   change
           (pJ)    (pJ)      (pJ)              (mW)                (mW)
=========  ======  ========  ======  ========  ==================  =======
whole      475.6   476.4     +0.8    +0.16%    56.09               +0.09
zero       395.1   395.1     +0.0    +0.00%    46.60               +0.00
adapted    593.4   595.3     +1.8    +0.31%    69.98               +0.22
filtering  543.7   545.1     +1.4    +0.25%    64.12               +0.16
tail       565.8   567.2     +1.4    +0.25%    66.73               +0.17
=========  ======  ========  ======  ========  ==================  =======

The closure at 8.474 ns costs 0.22 mW in the adapted window (70.196 mW
against 69.98 mW), 0.31% of the energy per cycle, and 0.00 mW in the
zero-tap window, where the ``hclk`` offset described below hides about
0.09 mW. The specification's goal for the adapted window is 73.0 mW, so
2.8 mW remain.

Where the closure cost lies
---------------------------

Adapted window, ``gcr_lp`` (power-03) scaled to 8.48 ns against
``gcr_fast`` (power-04), in mW, with the split by unit and by cell class::

  ===========================  ======  =================  ========  ======
  Adapted (mW)                 gcr_lp  gcr_lp at 8.48 ns  gcr_fast  change
  ===========================  ======  =================  ========  ======
  power                        64.08   69.98              70.20     +0.22
  internal                     42.29   46.17              46.30     +0.13
  switching                    21.77   23.77              23.87     +0.09
  leakage                      0.03    0.03               0.03      -0.00
  clock                        9.68    10.57              10.62     +0.05
  sequential                   31.93   34.86              34.77     -0.09
  combinational                17.96   19.61              19.87     +0.26
  macro                        4.52    4.94               4.93      -0.00
  FIR lanes                    6.48    7.07               7.13      +0.06
  window lanes                 26.44   28.87              28.88     +0.01
  adder tree and accumulator   6.75    7.37               7.44      +0.07
  filter control               3.96    4.32               4.33      +0.01
  history                      4.20    4.58               4.61      +0.03
  capture                      0.71    0.78               0.78      -0.00
  transform                    2.75    3.00               3.01      +0.01
  solver                       1.12    1.23               1.24      +0.01
  host port                    1.23    1.35               1.29      -0.06
  video input                  0.09    0.10               0.10      +0.00
  clock tree                   9.59    10.47              10.47     -0.00
  spares                       0.52    0.57               0.58      +0.01
  test logic                   0.24    0.26               0.34      +0.08
  ties and fill                0.00    0.00               0.00      -0.00
  other top-level              0.01    0.01               0.01      -0.00
  clock buffers and inverters  9.62    10.50              10.56     +0.05
  clock gates                  0.06    0.07               0.07      -0.00
  flops behind a gate          6.16    6.72               6.78      +0.06
  flops on the ungated clock   25.77   28.14              27.99     -0.15
  SRAMs                        4.52    4.94               4.93      -0.00
  other logic                  17.96   19.61              19.87     +0.26
  ===========================  ======  =================  ========  ======

The cost is in the logic between registers. "Other logic" grows by
0.26 mW, half internal and half switching power, with 1,017 more cells
(205,426 against 204,409 in the split). By unit it falls on the adder tree
and accumulator (+0.07 mW, 140 more cells), the FIR lanes (+0.06 mW, 80
more cells), the history (+0.03 mW) and the test logic (+0.08 mW, 1,143
more cells, which we did not break down further). The window lanes hold
472 more cells but only 0.01 mW more. The clock tree has 215 more buffers
and inverters for 0.05 mW more. The lanes and the adder tree switch little
while the taps are zero, so the zero-tap window shows only 0.02 mW more
combinational power.

The host port (-0.06 mW) and the ungated flops (-0.15 mW) read low because
``hclk`` runs at 20 ns in both levels and does not scale. Its 329 flops
take 0.69 mW in both runs and its whole clock group 0.98 mW
(``clock_power.txt``), so the scaling overstates ``gcr_lp`` by about
0.09 mW there. The ``clk`` domain alone therefore costs about 0.31 mW in the
adapted window. The remaining 0.09 mW less on the ``clk`` domain's ungated
flops was not traced.

Change of ``gcr_fast`` (power-04) against ``gcr_lp`` (power-03) at 8.48 ns
in every window, in mW::

  ==============================  =====  =====  =======  =========  =====
  Against gcr_lp at 8.48 ns (mW)  whole  zero   adapted  filtering  tail
  ==============================  =====  =====  =======  =========  =====
  power                           +0.09  +0.00  +0.22    +0.16      +0.17
  internal                        +0.05  -0.00  +0.13    +0.08      +0.12
  switching                       +0.04  +0.01  +0.09    +0.08      +0.05
  leakage                         -0.00  -0.00  -0.00    -0.00      -0.00
  clock                           +0.05  +0.04  +0.05    -0.00      +0.04
  sequential                      -0.08  -0.06  -0.09    -0.09      -0.11
  combinational                   +0.13  +0.02  +0.26    +0.25      +0.24
  macro                           -0.00  -0.00  -0.00    -0.00      -0.00
  FIR lanes                       +0.03  +0.01  +0.06    +0.06      +0.05
  window lanes                    +0.01  +0.01  +0.01    -0.01      -0.02
  adder tree and accumulator      +0.03  -0.00  +0.07    +0.08      +0.06
  filter control                  +0.00  +0.01  +0.01    +0.01      +0.01
  history                         +0.03  +0.03  +0.03    +0.03      +0.03
  capture                         -0.00  -0.00  -0.00    +0.00      -0.00
  transform                       +0.00  +0.00  +0.01    +0.00      +0.00
  solver                          +0.01  +0.01  +0.01    +0.01      +0.01
  host port                       -0.06  -0.06  -0.06    -0.06      -0.06
  video input                     +0.00  +0.00  +0.00    +0.00      -0.00
  clock tree                      -0.01  -0.01  -0.00    -0.05      +0.00
  spares                          +0.01  +0.00  +0.01    +0.01      +0.01
  test logic                      +0.04  +0.00  +0.08    +0.08      +0.07
  ties and fill                   -0.00  -0.00  -0.00    -0.00      -0.00
  other top-level                 -0.00  -0.00  -0.00    -0.00      -0.00
  clock buffers and inverters     +0.05  +0.04  +0.05    -0.00      +0.04
  clock gates                     -0.00  -0.00  -0.00    -0.00      -0.00
  flops behind a gate             +0.02  -0.01  +0.06    +0.07      +0.05
  flops on the ungated clock      -0.10  -0.06  -0.15    -0.16      -0.16
  SRAMs                           -0.00  -0.00  -0.00    -0.00      -0.00
  other logic                     +0.13  +0.02  +0.26    +0.25      +0.24
  ==============================  =====  =====  =======  =========  =====

``gcr_fast`` by unit and by cell class (power-04), in mW::

  ==========================  =====  =====  =======  =========  =====
  Unit (mW)                   whole  zero   adapted  filtering  tail
  ==========================  =====  =====  =======  =========  =====
  FIR lanes                   5.42   4.21   7.13     6.82       7.48
  window lanes                20.68  14.88  28.88    27.55      28.40
  adder tree and accumulator  4.40   2.20   7.44     7.52       7.44
  filter control              4.06   4.18   4.33     4.38       4.41
  history                     4.51   4.43   4.61     4.59       4.62
  capture                     0.65   0.56   0.78     0.04       0.90
  transform                   2.72   2.54   3.01     0.02       0.02
  solver                      1.18   1.21   1.24     1.25       1.23
  host port                   1.26   1.26   1.29     1.31       1.30
  video input                 0.10   0.10   0.10     0.10       0.10
  clock tree                  10.42  10.39  10.47    9.79       10.07
  spares                      0.57   0.56   0.58     0.58       0.58
  test logic                  0.19   0.07   0.34     0.33       0.33
  ties and fill               0.00   0.00   0.00     0.00       0.00
  other top-level             0.01   0.01   0.01     0.01       0.01
  ==========================  =====  =====  =======  =========  =====

  ===========================  =====  =====  =======  =========  =====
  Cell class (mW)              whole  zero   adapted  filtering  tail
  ===========================  =====  =====  =======  =========  =====
  clock buffers and inverters  10.51  10.47  10.56    9.85       10.15
  clock gates                  0.07   0.07   0.07     0.06       0.07
  flops behind a gate          5.97   5.40   6.78     4.57       5.53
  flops on the ungated clock   22.82  20.18  27.99    27.83      28.00
  SRAMs                        4.75   4.62   4.93     3.70       4.03
  other logic                  12.06  5.85   19.87    18.27      19.11
  ===========================  =====  =====  =======  =========  =====

Windows that do not add up
--------------------------

As on revision 2 (power-01), the zero-tap and adapted windows do not add up
to the whole run. On ``gcr_fast`` their energies sum to 430.76 uJ against
the whole run's 424.23 uJ, 6.53 uJ (1.54%) more, and on ``gcr_lp`` to
430.04 uJ against 423.55 uJ, 6.49 uJ (1.53%) more. The whole difference is
internal power of the sequential class (6.54 uJ on ``gcr_fast``). Switching
and clock power add up exactly, combinational power within 0.05% and the
SRAMs within 0.12%. The window comparison above holds the same ``clk``
cycles on both levels, so this offset falls on both alike.

Checks and what was not run
---------------------------

* ``power/tables.py`` stops when a window holds a different number of
  ``clk`` cycles on the two levels. On a copy of the reports with
  ``gcr_fast``'s filtering window one bench cycle longer it stopped with
  ``filtering window: 12288.0 clk cycles in gcr_lp, 12289.0 in gcr_fast``.
* The outputs of ``power/tables.py`` for revision 2, ``gcr16`` and
  ``gcr_lp``, and of revision 2 beside ``gcr_lp``, are unchanged byte for
  byte.
* Not counted: glitch power, since the activity comes from a simulation
  without cell delays. The closure's added cells in the adder tree and
  lanes may glitch more than ``gcr_lp``'s, by an amount that was
  not measured.
* The scaled figures scale leakage and the ``hclk`` domain with the rest.
  Leakage is 0.03 mW, and the ``hclk`` part is estimated above.
* No other sign-off check was run on these windows, and ``gcr_lp``'s
  window runs were not repeated.
