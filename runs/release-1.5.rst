Release 1.5
===========

Release 1.5 releases ``gcr_fast``, ``gcr_lp`` closed at 118 MHz (8.474 ns)
in release 1.1's outline and pins, beside release 1.1, revision 2 (release
1.2), ``gcr16`` (release 1.3) and ``gcr_lp`` (release 1.4), whose RTL and
layouts it leaves as they were released. Its commit is ``832df6a``, which
holds the records of the recorded run signoff-12.

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of that
commit in the project's place, with an empty build folder (release-06). It
rebuilt all five levels from synthesis to GDS with their views, held
``rtl/`` to release 1.1 and the final DEFs to their recorded digests,
signed off the five configurations and ran the own checks of all five
layouts. Its last lines::

  base: build/gcr/6_final.def is release 1.1's final DEF
  rtl: ./rtl is release 1.1's (20 files)
  rev2 def: build/rev2/6_final.def is release 1.2's final DEF
  gcr16 def: build/gcr16/6_final.def is release 1.3's final DEF
  gcr_lp def: build/gcr_lp/6_final.def is release 1.4's final DEF
  gcr_fast def: build/gcr_fast/6_final.def is release 1.5's final DEF
  SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_lp: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_fast: 31 passed; not applicable: frozen, levels, faults

The run took 250 minutes, against signoff-12's 136 on the same commit's
layouts. It shared the machine with the extra-rules run drc-extra-05 from
its 112th minute and with the CI run ci-14 from its 221st, and with a first
start of that CI run, stopped after about 25 minutes, from its 145th; the
five layouts were built in its first 20 minutes, and the rest was
sign-off. ``make signoff`` exits non-zero for the listed misses alone.

``gcr_fast``'s sign-off
-----------------------

Excerpt, times left out::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  crossings    7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  sdc          23 of 23 items passed
  PASS  macros       23 of 23 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        7 of 7 items passed
  PASS  record       18 of 18 items passed
  figures: synth_cells=84595 power_mw=70.196 period_ns=8.474 setup_slack_ns=0.36321 hold_slack_ns=0.078553 max_delays_ns=8.474

Its figures equal signoff-12's: setup +0.363 ns (the capture memory's
``A_DOUT[24]`` into its read register, functional, slow) and hold +0.079 ns
(functional, fast); shift mode setup +1.849 ns at the slow corner; 70.196 mW
over the adapted phase against the locked 73.0 mW; 84,595 synthesized
cells. The ``record`` check held all 18 figures of ``runs/signoff.csv``.

Own checks in the same run
--------------------------

Every own check passes on all five layouts but the listed misses, each in
``signoff/pending``: the slow view check on every level (``haddr[1]`` by 11
to 14 ps, on ``gcr_lp`` three address arcs up to 13 ps), revision 2's spare
reach near (755, 1763) um, and the utilization at the floorplan of
``gcr_lp`` (59.57%) and ``gcr_fast`` (59.69%). The fault runs in the lists
fail as they must (the spare report's two planted faults on each level,
``gcr16``'s small outline).

On ``gcr_fast``: the floorplan check (43 of 44 at the floorplan, the
utilization miss; 45 of 45 placed, 16 chains with 19,028 of 19,028 flops),
stage slack 0.178 ns placed and 0.401 ns routed, insertion 2.316 / 1.477 /
1.007 ns with the eight SRAM clock pins among 18,707 timed, utilization
64.41% routed in the frozen outline, the abstract, the fast view (586
figures within 10 ps), the spare report and its fault run, the reset root
(17,665 reset pins, 3,154 tree buffers, depth 10), 162 pins at release
1.1's places, scan shift (16 chains, 19,028 flops, 2,515 shift cycles) and
the four-state check pass.

Not run in this release run: the deck's extra rules and density. The extra
rules ran on ``gcr_fast``'s GDS from this run's build, whose DEF has the
release digest (``make drc-extra-gcr_fast``, drc-extra-05): 862 rules, 0
markers, in 10,224 s beside this run and ci-14. Density was checked on no
level.
