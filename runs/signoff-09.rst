Whole sign-off of gcr, revision 2 and gcr16
===========================================

``make signoff`` ran on a clean clone of commit ``f1c955b`` in a folder of
its own, with an empty build folder. It rebuilt release 1.1 from synthesis to
GDS with its views, revision 2 by its ECO stage with its views, and ``gcr16``
from its sources to GDS with its views, held ``rtl/`` to release 1.1's
digests and revision 2's final DEF to release 1.2's, then ran the ``gcr``
and ``gcr_eco`` sign-offs side by side on 7 threads each, ``gcr16``'s after
them on 14, and the own checks of all three layouts. The run took 72
minutes. It ran after the shared flow files, the make includes and the
sign-off configurations had changed for ``gcr16``, to show that the released
blocks still sign off.

Verdicts
--------

::

  rtl: ./rtl is release 1.1's (20 files)
  rev2 def: build/rev2/6_final.def is release 1.2's final DEF
  SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults

``record`` passed in all three, so every main figure lies within 2% of
``runs/signoff.csv``; ``rebuilt`` found every committed view equal to the
rebuilt one.

Own checks
----------

=========================  ==========================  ==========================
Check                      ``gcr`` and revision 2      ``gcr16``
=========================  ==========================  ==========================
Insertion delay            1.953, 1.244, 0.848 ns      1.874, 1.195, 0.807 ns
Stage slack spread         0.613 ns                    0.520 ns routed, 0.934 placed
Utilization                67.39%                      66.58%
Scan shift                 16 chains, 20,479 flops     16 chains, 9,719 flops
Four-state check           pass, both revisions        pass
Spares                     revision 2: six types over  60 clusters, 906 cells,
                           the reach (listed miss)     1.31%, every type in reach
Reset tree                 (not in make signoff)       8,416 pins, 10 buffers deep,
                                                       removal slack 0.764 ns
Floorplan check            pass                        pass, and fails on a too
                                                       small outline and on a
                                                       faulty floorplan
View check                 slow miss, 11 ps (listed)   slow miss, 12 ps (listed)
=========================  ==========================  ==========================

``make signoff`` ended with exit status 2, because of the listed misses:

::

  FAIL  views/slow: 586 figures compared, 1 beyond 0.010 ns, ... (haddr[1] slack_max_rise -0.011 ns)
  FAIL  views/slow: 586 figures compared, 1 beyond 0.010 ns, ... (haddr[1] slack_max_rise -0.011 ns)
  FAIL spares: flop_hclk is 307.7 um from the row point (755.1, 1763.4), over 250.0 um
  FAIL  views/slow: 586 figures compared, 1 beyond 0.010 ns, ... (haddr[1] slack_max_rise -0.012 ns)

The first two are release 1.1's and revision 2's slow models, the third is
one of revision 2's six spare types out of reach, and the last is
``gcr16``'s slow model. Each stands in ``signoff/pending``. The other
``FAIL`` and ``MISS`` lines of the log come from the fault runs, which must
fail (spare report, floorplan check on a small outline and on a faulty
floorplan).

What was not run
----------------

* The deck's extra rules and density, as in every whole run.
* ``gcr16``'s spare reach with spares in use: none are used yet.
