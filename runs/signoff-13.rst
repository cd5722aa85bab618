Sign-off 13 and 14: revision 3 recorded
=======================================

signoff-13 is ``make signoff SIGNOFF_FLAGS=--record`` in the working
checkout, started on commit ``eab687c`` with rev3-02's layouts and views
already built. It held ``rtl/`` to release 1.1 and the four final DEFs to
their release 1.6 digests, signed off ``gcr`` beside ``gcr16`` and then
``gcr_lp`` beside ``gcr_fast`` at ``-j 7`` each, and ran the own checks. The
four runs took 47 to 50 minutes per pair::

  SIGNOFF PASS gcr: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS gcr16: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS gcr_lp: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS gcr_fast: 30 passed; not applicable: frozen, levels, faults, record

``record`` is not applicable in a recording run: each run wrote its figures
to ``runs/signoff.csv``.

While the first pair ran, ``gcr16``'s pins were found 42 off release 1.3's
places, and ``gcr16`` was laid out again with release 1.3's pins (commit
``de1f162``). The own checks at the end of signoff-13 ran on that layout,
and on the reset scripts of ``eb5ba98``, which find the test-mode
multiplexer through repair buffers. signoff-14 then signed off ``gcr16``
alone on the new layout (``signoff run signoff/gcr16.toml --record -j 8``
on ``4a6e930``, 28 minutes) and replaced its rows::

  SIGNOFF PASS gcr16: 30 passed; not applicable: frozen, levels, faults, record

Excerpt of ``gcr``'s run, times left out::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  bench        16 of 16 items passed, 84 s
  PASS  placement    3 of 3 items passed, 92 s
  PASS  grid         7 of 7 items passed, 165 s
  PASS  antenna      1 of 1 items passed, 165 s
  PASS  structure    7 of 7 items passed, 169 s
  PASS  crossings    7 of 7 items passed, 248 s
  PASS  parasitics   3 of 3 items passed, 367 s
  PASS  electrical   19 of 19 items passed, 369 s
  PASS  corners      12 of 12 items passed, 387 s
  PASS  slack        39 of 39 items passed, 390 s
  PASS  exceptions   3 of 3 items passed, 673 s
  PASS  clocks       16 of 16 items passed, 673 s
  PASS  constrained  19 of 19 items passed, 674 s
  PASS  sdc          23 of 23 items passed, 674 s
  PASS  coverage     3 of 3 items passed, 1197 s
  PASS  lvs          14 of 14 items passed, 2021 s
  PASS  routing      6 of 6 items passed, 2062 s
  PASS  equiv        6 of 6 items passed, 2080 s
  PASS  power        4 of 4 items passed, 2217 s
  PASS  gatesim      24 of 24 items passed, 2247 s
  PASS  macros       23 of 23 items passed, 2248 s
  PASS  drc          3 of 3 items passed, 2485 s
  PASS  ir           2 of 2 items passed, 2570 s
  PASS  rtl          7 of 7 items passed, 2736 s
  PASS  mutants      2 of 2 items passed, 2804 s
  N/A   levels       no macro is a hardened block with a gds and no netl
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not co

Figures
-------

==========================  ============  ============  ============  ============
Figure                      ``gcr``       ``gcr16``     ``gcr_lp``    ``gcr_fast``
==========================  ============  ============  ============  ============
Setup, slow, functional     +0.671 ns     +0.682 ns     +0.705 ns     +0.350 ns
Hold, fast                  +0.077 ns     +0.087 ns     +0.074 ns     +0.080 ns
Cells synthesized           93,836        49,612        90,066        90,392
Cells placed, without fill  116,369       60,836        110,817       111,848
Utilization, routed         69.60%        69.69%        66.11%        66.23%
Power, typical              66.66 mW      31.18 mW      57.40 mW      62.45 mW
Power window                whole run     whole run     adapted       adapted
IR drop, VDD                0.116%        0.069%        0.047%        0.042%
Lines / branches covered    98.67/97.63%  98.67/97.63%  98.76/97.75%  98.76/97.75%
Mutants, all / control      28/30, 19/20  29/30, 18/20  28/30, 17/20  28/30, 17/20
==========================  ============  ============  ============  ============

``gcr16``'s column is signoff-14's. In signoff-13, on the layout with the
flow's own pins, ``gcr16`` read +0.715 ns, 31.55 mW and 0.058%.

Own checks
----------

Every own check passed but for the listed misses: the floorplan check's
outline utilization on ``gcr`` (63.98%) and ``gcr16`` (65.13%), and the slow
timing models' view check on every level (11 to 15 ps on two or three host
address arcs). ``make signoff`` therefore exits 2. Stage slack spreads,
routed: ``gcr`` 0.828 ns, ``gcr16`` 0.406 ns (0.717 ns placed), ``gcr_lp``
0.413 ns (0.562 ns placed), ``gcr_fast`` 0.265 ns (0.299 ns placed). The
reset root check passes on all four, and every scan shift run and
four-state check passes.
