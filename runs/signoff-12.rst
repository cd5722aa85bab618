Recorded run for release 1.5
============================

signoff-12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``cfef005`` in the project's place, with an empty build folder. It rebuilt
all five levels from synthesis to GDS with their views, held ``rtl/`` to
release 1.1 and the final DEFs of releases 1.1 to 1.4 and ``gcr_fast`` to
their recorded digests, signed off the five configurations with
``--record`` and ran every own check::

  base: build/gcr/6_final.def is release 1.1's final DEF
  rtl: ./rtl is release 1.1's (20 files)
  rev2 def: build/rev2/6_final.def is release 1.2's final DEF
  gcr16 def: build/gcr16/6_final.def is release 1.3's final DEF
  gcr_lp def: build/gcr_lp/6_final.def is release 1.4's final DEF
  gcr_fast def: build/gcr_fast/6_final.def is release 1.5's final DEF
  SIGNOFF PASS gcr: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS gcr_eco: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS gcr16: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS gcr_lp: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS gcr_fast: 30 passed; not applicable: frozen, levels, faults, record

The run took 136 minutes. The power runs of power-04 shared the machine in
its first hour, and the CI run ci-13 in its last 45 minutes. ``gcr_fast``'s
16 figures were written to ``runs/signoff.csv``, and every other level's
figures stayed as recorded.

``gcr_fast``'s sign-off
-----------------------

Excerpt, times left out::

  PASS  lock         3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  sdc          23 of 23 items passed
  PASS  crossings    7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          14 of 14 items passed
  PASS  goals        7 of 7 items passed
  figures: synth_cells=84595 power_mw=70.196 period_ns=8.474 setup_slack_ns=0.36321 hold_slack_ns=0.078553 max_delays_ns=8.474

=====================================  ==========================================
Figure                                 ``gcr_fast`` (signoff-12)
=====================================  ==========================================
Setup, functional, slow / typ. / fast  +0.363 / +3.350 / +3.612 ns
Hold, functional, slow / typ. / fast   +0.259 / +0.153 / +0.079 ns
Power, adapted, 8.48 ns bench clock    70.196 mW (at most 73.0)
IR drop                                0.069% (0.83 mV) on VDD, 0.044% (0.53 mV)
                                       on VSS
Coverage                               98.28% of lines, 97.45% of branches
Mutants                                27 of 30, 16 of 20 in control logic
Cells                                  84,595 synthesized (18,432 registers)
Routing                                0 router violations, 5.83 m of wire
=====================================  ==========================================

Own checks
----------

Every own check passes on all five layouts but the listed misses, each in
``signoff/pending``: the slow view check on every level (``gcr_fast``'s
``haddr[1]`` by 14 ps), revision 2's spare reach near (755, 1763) um, the
utilization at the floorplan of ``gcr_lp`` (59.57%) and ``gcr_fast``
(59.69%). The fault runs in the lists fail as they must (the spare report's
two planted faults, ``gcr16``'s small outline, the reset root check's four
bad databases). On ``gcr_fast``: stage slack 0.178 ns placed and 0.401 ns
routed, insertion 2.316 / 1.477 / 1.007 ns, the reset root (17,665 reset
pins, 3,154 tree buffers), 162 pins at release 1.1's places, scan shift
(16 chains, 19,028 flops) and the four-state check pass. ``make signoff``
exits 2 for the listed misses alone.

Not run: the deck's extra rules and density, on any level.
