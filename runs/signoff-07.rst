Whole sign-off of route-09
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
``7782149``, in the project's place, with an empty build folder. It rebuilt
the layout from synthesis to GDS and the views, and its final DEF equals
route-09's. The ECO round repaired hold to the flow's margin, as in route-09.
The whole sign-off then ran with ``--record``, which wrote
``runs/signoff.csv``, and the target ran every own check after it. The
flow to GDS took 4 minutes and the views 2 more; the sign-off took 58
minutes.

Verdict
-------

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          14 of 14 items passed
          top/gcr: compared 223105 instances, 108869 nets and 162 ports
  PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is
          false in a design of over 10,000 cells
          note: density was not checked
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gcr: 30 passed; not applicable: frozen, levels, faults, record

The spares needed no entry in the sign-off's configuration: rtl, equiv,
structure and crossings passed with them in, and LVS compared every spare
and tie cell.

Release 1.0 against release 1.1
-------------------------------

Route-06 is release 1.0's layout (signoff-06), route-09 release 1.1's
(signoff-07). Both rebuilt from a clean clone; the own checks ran in the
same ``make signoff``.

==============================  =====================  =====================  ==============
Figure                          route-06 (signoff-06)  route-09 (signoff-07)  Limit
==============================  =====================  =====================  ==============
Cells placed, without fill      108,505                108,533                about 105,000
Standard-cell area              2,139,677 um2          2,156,026 um2
Utilization, routed             67.04%                 67.39%                 our 70%
Setup, slow corner, func        +0.862 ns              +0.878 ns              0
Setup, slow corner, shift       +2.612 ns              +2.324 ns              0
Hold, fast corner               +0.015 ns              +0.093 ns              0
Recovery, slow, video reset     +2.239 ns (flow)       +5.901 ns              0
Insertion delay, slow           2.036 ns               1.953 ns               2.7 ns
Insertion delay, typical        1.295 ns               1.244 ns               2.7 ns
Insertion delay, fast           0.875 ns               0.848 ns               2.7 ns
Stage slack spread              0.575 ns               0.613 ns               1.0 ns
                                (1.512 to 2.087)       (1.566 to 2.179)
Power at the workload           67.1 mW                68.0 mW
Static IR drop, VDD             0.47 mV (0.039%)       0.51 mV (0.042%)       3%
Static IR drop, VSS             0.47 mV (0.039%)       0.43 mV (0.036%)       3%
Clock skew (sign-off)           0.199 ns               0.192 ns
Wire length                     6.27 m                 6.33 m
Scan flops on chains            20,365                 20,479
==============================  =====================  =====================  ==============

The spares cost 24,330 um2 of cells; the reset tree saved 816 buffers, so
the standard-cell area grew by 16,350 um2 (0.76%) and the routed
utilization by 0.35 points. Power rose by 0.9 mW (1.3%); we did not break
the rise down by cause. The
route-06 recovery figure is the flow's own reading (``make report-reset``);
the sign-off does not list it for that run.

Own checks
----------

* Insertion delay: 1.953, 1.244 and 0.848 ns at the slow, typical and fast
  corners, SRAM clock pins included (cap 2.7 ns).
* Stage slack with the sign-off's SPEF: spread 0.613 ns, from 1.566 ns at
  the second tree stage to 2.179 ns at the first multiplier stage (limit
  1.0 ns).
* Utilization 67.39% at the frozen outline; floorplan and chain check 39 and
  41 items, with 20,479 of 20,479 scan flops on a chain.
* Scan shift: 16 chains, 20,479 flops, 2,709 shift cycles, clean.
* Four-state check: pass.
* View check: the abstract and the fast model pass; the slow model misses
  by one figure (``haddr[1]`` setup, 11 ps pessimistic against a 10 ps
  tolerance), which stands in the pending list. The make target exits
  non-zero for it.

Not run here: the deck's extra rules and its density check, which ran on
their own (release record); ``make report-spares`` and ``make report-reset``,
which ran on route-09's identical database (route record). The SRAMs are
black boxes in DRC and LVS, as the kit ships them.
