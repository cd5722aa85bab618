Recorded run for release 1.4
============================

signoff-11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``906962f`` with an empty build folder, outside the project's place, so the
``lock`` item had no lock to read and was not applicable. It rebuilt all
four levels, held ``rtl/`` to release 1.1 and the final DEFs of release 1.1,
revision 2, ``gcr16`` and ``gcr_lp`` to their recorded digests, and signed
off the four configurations with ``--record``::

  base: build/gcr/6_final.def is release 1.1's final DEF
  rtl: ./rtl is release 1.1's (20 files)
  rev2 def: build/rev2/6_final.def is release 1.2's final DEF
  gcr16 def: build/gcr16/6_final.def is release 1.3's final DEF
  gcr_lp def: build/gcr_lp/6_final.def is release 1.4's final DEF
  SIGNOFF PASS gcr: 29 passed; not applicable: lock, frozen, levels, faults, record
  SIGNOFF PASS gcr16: 29 passed; not applicable: lock, frozen, levels, faults, record
  SIGNOFF PASS gcr_lp: 29 passed; not applicable: lock, frozen, levels, faults, record

The run took 85 minutes. Revision 2's sign-off gave no verdict in it. While
it ran, the deck's extra rules ran on ``gcr_lp``'s GDS beside it
(drc-extra-04), and the kernel's OOM killer stopped revision 2's run after
its grid item, 15 minutes in::

  Out of memory: Killed process 28693 (python3) total-vm:12194896kB, anon-rss:7394420kB

Revision 2's configuration was therefore signed off again with ``--record``
in the same clone, alone, once the four-level run had ended (below). No
input had changed between the two.

``--record`` added ``gcr_lp``'s sixteen figures to ``runs/signoff.csv`` and
left the rows of the other levels unchanged. ``gcr_lp``'s figures equal
gcr_lp-signoff-02's: 64.0847 mW over the adapted phase, setup +0.802 ns
and hold +0.080 ns, 84,140 synthesized cells and a die of 4,731,850 um2.

The own checks in the same run pass but the listed misses: the slow view
check on every level (``haddr[1]`` by 11 and 12 ps, and on ``gcr_lp`` three
address arcs up to 13 ps), revision 2's spare reach, and ``gcr_lp``'s
floorplan utilization (59.57% at release 1.1's outline). So ``make
signoff`` exits non-zero, as at every release since 1.1.

Revision 2's run alone in the same clone::

  SIGNOFF PASS gcr_eco: 30 passed; not applicable: lock, levels, faults, record
