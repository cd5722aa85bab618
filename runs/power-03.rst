gcr_lp's power by workload phase
================================

power-03 runs the sign-off's power check on gcr_lp-route-03's final layout
over the five windows of the workload (Payette-GCR verification, Workload
phases), with gcr_lp's configurations in ``signoff/phases``
(``make power-phases-gcr_lp``, two windows at a time on 4 threads each,
about 6 minutes a window). The windows are revision 2's, since the function
and the testbench are. The adapted window is also the locked one, and the
sign-off gcr_lp-signoff-02 reads the same 64.085 mW there. Each window was
split with ``make power-split PHASE=gcr_lp-<window>``, and
``make power-tables`` prints the tables below beside revision 2's power-01.

The plan expected about 39 mW in the zero-tap phase and 55 mW filtering
only, and we read 42.67 and 58.72 mW. The adapted phase, at 64.08 mW, is
2.9 mW under the goal of 67.0 mW and 2 mW over the plan's 62 mW. The gates
brought 1.54 mW where 2.58 mW were costed (gcr_lp-01), and the pool left
ungated (specification, Clock gates) holds about 270 flops more.

Power by window, revision 2 (power-01) beside gcr_lp (power-03), and the split of each by unit and by cell class::

  ===========  =====  ======  ======
  Window (mW)  rev2   gcr_lp  change
  ===========  =====  ======  ======
  whole        67.96  51.36   -16.60
  zero         57.94  42.67   -15.27
  adapted      82.89  64.08   -18.81
  filtering    76.97  58.72   -18.25
  tail         79.41  61.11   -18.31
  ===========  =====  ======  ======
  
  ==========================  ==========  ============  =========  ===========  ============  ==============  ==============  ================
  Unit (mW)                   whole rev2  whole gcr_lp  zero rev2  zero gcr_lp  adapted rev2  adapted gcr_lp  filtering rev2  filtering gcr_lp
  ==========================  ==========  ============  =========  ===========  ============  ==============  ==============  ================
  FIR lanes                   5.91        4.94          4.50       3.84         7.90          6.48            7.61            6.20
  window lanes                26.28       18.93         19.91      13.61        35.43         26.44           34.03           25.24
  adder tree and accumulator  4.00        4.00          2.03       2.02         6.74          6.75            6.79            6.81
  filter control              4.05        3.72          4.15       3.82         4.34          3.96            4.39            4.01
  history                     4.41        4.10          4.36       4.03         4.50          4.20            4.48            4.18
  capture                     0.61        0.60          0.53       0.52         0.72          0.71            0.03            0.03
  transform                   2.54        2.49          2.36       2.32         2.80          2.75            0.02            0.01
  solver                      1.68        1.07          1.73       1.10         1.81          1.12            1.84            1.13
  host port                   1.58        1.21          1.58       1.21         1.62          1.23            1.64            1.25
  video input                 0.09        0.09          0.09       0.09         0.09          0.09            0.10            0.09
  clock tree                  16.17       9.55          16.12      9.52         16.23         9.59            15.35           9.01
  spares                      0.53        0.52          0.52       0.51         0.54          0.52            0.54            0.52
  test logic                  0.10        0.14          0.05       0.07         0.16          0.24            0.15            0.22
  ties and fill               0.00        0.00          0.00       0.00         0.00          0.00            0.00            0.00
  other top-level             0.01        0.01          0.01       0.01         0.01          0.01            0.01            0.01
  ==========================  ==========  ============  =========  ===========  ============  ==============  ==============  ================
  
  ===========================  ==========  ============  =========  ===========  ============  ==============  ==============  ================
  Cell class (mW)              whole rev2  whole gcr_lp  zero rev2  zero gcr_lp  adapted rev2  adapted gcr_lp  filtering rev2  filtering gcr_lp
  ===========================  ==========  ============  =========  ===========  ============  ==============  ==============  ================
  clock buffers and inverters  16.20       9.58          16.15      9.55         16.27         9.62            15.37           9.02
  clock gates                  0.02        0.06          0.02       0.06         0.02          0.06            0.02            0.06
  flops behind a gate          5.42        5.45          4.89       4.95         6.18          6.16            4.12            4.13
  flops on the ungated clock   31.62       20.99         28.18      18.54        38.18         25.77           37.66           25.63
  SRAMs                        4.35        4.35          4.23       4.23         4.52          4.52            3.39            3.39
  other logic                  10.34       10.93         4.47       5.34         17.72         17.96           16.41           16.50
  ===========================  ==========  ============  =========  ===========  ============  ==============  ==============  ================
  
Most of the saving is in the clock network and the flops it drives. The
window lanes lose 9.0 mW adapted and the FIR lanes 1.4 mW, which is the
removed multiplier stage, and the clock tree's own buffers 6.6 mW, which is
the larger clusters on smaller leaves. The adder tree and accumulator are
unchanged, and "other logic" grows by 0.2 to 0.9 mW, because the
multiplier's logic now switches between the operand and product registers
in one stage. The test logic grows by 0.08 mW with the clock gates' scan
enable loads.

Not counted: glitch power, since the activity comes from a simulation
without cell delays. The one-stage lanes glitch more than two-stage ones, so
the real saving of the lane measure is smaller by an amount that was not
measured.
