Release 1.4
===========

Release 1.4 releases ``gcr_lp``, revision 2 laid out again for less power in
release 1.1's outline and pins, beside release 1.1, revision 2 (release
1.2) and ``gcr16`` (release 1.3), whose RTL and layouts it leaves as they
were released. Its commit is ``e4d48c9``, which holds the records of the
recorded run signoff-11.

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of that
commit in the project's place, with an empty build folder (release-05). It
rebuilt all four levels from synthesis to GDS with their views, held
``rtl/`` to release 1.1 and the final DEFs to their recorded digests,
signed off the four configurations and ran the own checks of all four
layouts. Its last lines::

  base: build/gcr/6_final.def is release 1.1's final DEF
  rtl: ./rtl is release 1.1's (20 files)
  rev2 def: build/rev2/6_final.def is release 1.2's final DEF
  gcr16 def: build/gcr16/6_final.def is release 1.3's final DEF
  gcr_lp def: build/gcr_lp/6_final.def is release 1.4's final DEF
  SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_lp: 31 passed; not applicable: frozen, levels, faults

The run took 78 minutes. ``make signoff`` exits non-zero for the listed
misses alone.

``gcr_lp``'s sign-off
---------------------

Excerpt, times left out::

  PASS  lock         3 of 3 items passed      the locked limits among them
  PASS  coverage     3 of 3 items passed      98.48 % lines, 97.61 % branches
  PASS  mutants      2 of 2 items passed      27 of 30, control 16 of 20
  PASS  power        4 of 4 items passed      64.085 mW over the adapted phase
  PASS  goals        7 of 7 items passed      power_mw and die_area_um2 among them
  PASS  record       18 of 18 items passed
  SIGNOFF PASS gcr_lp: 31 passed; not applicable: frozen, levels, faults

Its figures equal signoff-11's and gcr_lp-signoff-02's: setup +0.802 ns and
hold +0.080 ns (functional, slow and fast), 64.085 mW adapted, 84,140
synthesized cells, a die of 4,731,850 um2. Power by phase is in
power-03.rst, the layout in gcr_lp-01.rst.

Own checks in the same run
--------------------------

Every own check passes on all four layouts but the listed misses, each in
``signoff/pending``: the slow view check on every level (``haddr[1]`` by 11
or 12 ps, on ``gcr_lp`` three address arcs up to 13 ps), revision 2's spare
reach near (755, 1763) um, and ``gcr_lp``'s utilization at the floorplan
(59.57% at release 1.1's outline against 62% +/- 1%). On ``gcr_lp`` the
pin check (162 pins at release 1.1's places), scan shift (16 chains,
19,023 flops), four-state check, spare and reset reports, insertion delay
(2.288 / 1.452 / 0.978 ns) and stage slack (0.359 ns routed, 0.440 ns
placed) pass.

Not run in this release run: the deck's extra rules and density. The extra
rules ran once on ``gcr_lp``'s GDS, from a DEF with the release digest
(drc-extra-04, 862 rules, 0 markers). Density was checked on no level.
