Whole sign-off of route-06
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
``7477207`` with an empty build folder. It rebuilt the layout from synthesis
to GDS (route-06 again, with the ECO round finding nothing to repair) and the
views, then ran the whole sign-off with ``--record``, which wrote
``runs/signoff.csv``. The run took 63 minutes after the 14-minute flow. The
clone stood outside the project's usual place, so the lock comparison had
nothing to compare and reads N/A; ``signoff lock`` passes in the project.

Verdict
-------

::

  PASS  rebuilt      3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  rtl          7 of 7 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 350 points of
          power.sources; VSS at the 350 points of power.sources
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is
          false in a design of over 10,000 cells
          note: density was not checked
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gcr: 29 passed; not applicable: lock, frozen, levels, faults, record

Main figures
------------

==============================  =====================  =========================
Figure                          Value                  Limit or target
==============================  =====================  =========================
Setup, slow corner, func        +0.862 ns              no negative slack
Hold, fast corner, func         +0.015 ns              no negative slack
Hold, fast corner, shift        +0.015 ns              no negative slack
Setup, slow corner, shift       +2.612 ns              no negative slack
Mean clk arrival                1.812 / 1.148 / 0.774  (slow / typical / fast)
                                ns
Clock skew                      0.199 ns
Static IR drop                  0.47 mV (0.039%)       3% per rail
Power at the workload           67.1 mW
Routed utilization              67.04%                 our ceiling 70%
Router and DRC violations       0 and 0
Wire length                     6.27 m on Metal2 to
                                Metal5
Coverage                        98.2% lines, 97.3%
                                branches
Mutants                         86.7% (control 90%)
==============================  =====================  =========================

Our own checks in the same ``make signoff``:

* Insertion delay: 2.036, 1.295 and 0.875 ns at the slow, typical and fast
  corners, SRAM clock pins included (cap 2.7 ns).
* Stage slack with the sign-off's SPEF: spread 0.575 ns, from 1.512 ns at
  the third tree stage to 2.087 ns at the first multiplier stage (limit
  1.0 ns).
* Utilization 67.04% at the frozen outline; floorplan and chain check 39 and
  41 of 41 items.
* View check: the abstract passes, the fast model passes, and the slow
  model misses by one figure (``haddr[1]`` setup, 12 ps pessimistic against
  a 10 ps tolerance), which stands in the pending list.
* The make target stopped at that miss, so the scan shift run and the
  four-state check were run right after it in the same clone: 16 chains
  and 20,365 flops shift clean, and no control output is unknown after
  reset. The target now runs every own check even when one fails.

Not run: the deck's extra rules and its density check, as the notes say.
The SRAMs are black boxes in DRC and LVS, as the kit ships them.
