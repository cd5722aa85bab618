Release 1.6
===========

Release 1.6 releases revision 3 (``ID[7:0]`` 0x03) of all four levels:
``gcr`` in release 1.1's outline and pins, ``gcr16`` in release 1.3's,
``gcr_lp`` and ``gcr_fast`` in release 1.1's. Its commit is ``44810e1``,
which holds the records of signoff-13 and signoff-14.

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of that
commit beside the project's checkout, with an empty build folder
(release-07). It rebuilt all four levels from synthesis to GDS with their
views, held ``rtl/`` to release 1.1 and the final DEFs to their recorded
release 1.6 digests, signed off the four configurations with the release
bars and ran the own checks of all four layouts. Its lines::

  rtl: ./rtl is release 1.1's (20 files)
  gcr def: build/gcr/6_final.def is release 1.6's final DEF
  gcr16 def: build/gcr16/6_final.def is release 1.6's final DEF
  gcr_lp def: build/gcr_lp/6_final.def is release 1.6's final DEF
  gcr_fast def: build/gcr_fast/6_final.def is release 1.6's final DEF
  SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_lp: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_fast: 31 passed; not applicable: frozen, levels, faults

Each ``record`` item passed: the run's main figures lie within 2% of
signoff-13's and signoff-14's. The final DEFs rebuilt from an empty build
folder with the digests recorded from the working checkout's layouts. The
run started at 06:59 and gave its last verdict by 08:45, about 105 minutes.
It shared the machine with the CI run ci-19 for its first 22 minutes.
``make signoff`` exits 2, for the listed misses of the own checks alone.

Excerpt of ``gcr_fast``'s run, times left out::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    3 of 3 items passed
  PASS  antenna      1 of 1 items passed
  PASS  crossings    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  corners      12 of 12 items passed
  PASS  slack        39 of 39 items passed
  PASS  coverage     3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  macros       23 of 23 items passed
  PASS  lvs          14 of 14 items passed
  PASS  ir           2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds a
  PASS  goals        7 of 7 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed

Own checks
----------

The own checks of all four layouts gave the figures of signoff-13 and
signoff-14: stage slack spreads of 0.828 ns (``gcr``), 0.406 ns (``gcr16``),
0.413 ns (``gcr_lp``) and 0.265 ns (``gcr_fast``) routed, every reset root
check, scan shift run, pin check and four-state check passing, and routed
utilization from 66.11% to 69.69%. They miss, as listed in
``signoff/pending``, on the floorplan utilization of ``gcr`` (63.98%) and
``gcr16`` (65.13%) in their locked outlines, and on the slow timing models'
view check (11 to 15 ps on two or three host address arcs) on every level.
The deck's extra rules were not run.
