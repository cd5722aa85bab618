Release 1.3
===========

Release 1.3 releases the 16-lane derivative ``gcr16`` at its locked
outline, beside ``gcr`` release 1.1 and revision 2 (release 1.2), whose RTL
and layouts it leaves as they were released. Its commit is ``3d0296a``,
which adds the records of signoff-10 (``signoff-10.rst``) to the commits of
the release's test and document changes.

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of that
commit in the project's place, with an empty build folder (release-04). It
rebuilt release 1.1 from synthesis to GDS with its views, revision 2 by its
ECO stage with its views, and ``gcr16`` from its sources to GDS with its
views. It held ``rtl/`` to release 1.1's digests and the final DEFs of
release 1.1, revision 2 and ``gcr16`` to their recorded digests, signed off
the three configurations and ran the own checks of all three layouts. Its
last lines::

  base: build/gcr/6_final.def is release 1.1's final DEF
  rtl: ./rtl is release 1.1's (20 files)
  rev2 def: build/rev2/6_final.def is release 1.2's final DEF
  gcr16 def: build/gcr16/6_final.def is release 1.3's final DEF
  SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults

The run took 67 minutes from the clean clone. ``make signoff`` exits
non-zero for the listed misses below alone.

What changed since release 1.2
------------------------------

* ``gcr16`` is released. Its outline, 2112.39 x 1408.26 um, is a locked goal
  of the specification (``die_area_um2`` from 2,974,750 to 2,974,850 um2).
  Its final DEF has the digest in ``gcr16/release-1.3.sha256``, recorded
  from signoff-10's clean rebuild, and ``make signoff`` and CI check it
  (``make check-gcr16-def``, with ``check-gcr16-def-fault`` stopping a DEF
  changed in one coordinate).
* The interface gives what every synchronized host register reads at each
  ``hclk`` edge after ``hresetn`` rises, what an update-done event that
  meets the start of a video reset does, and what the host sees after a
  host reset that outlasts the video reset indicator.
* ``irq_counters`` reads the counters, ``IRQ_STATUS`` and ``HOST_STATUS`` at
  the first eight edges after two host releases, with 106 saturated outputs
  before the first. It kills mutant 9 (the ``SAT_COUNT`` synchronizer's bit 6
  left without reset) on every level.
* Every ``ID`` read compares the whole word with the case folder's ``ID``.
  Revision 2 reads its own host files in ``tests/cases_rev2``.
* ``reset_irq`` (revision 2 and ``gcr16``) adds ``update_meets_video_reset``
  and ``host_reset_over_indicator``, and covers 25,700 samples in two states
  instead of 35,600.
* The scan shift testbench takes the design's top module and chain count
  from make and runs ``gcr16``'s netlist under its own name.
* The layout picture's legend names the IIR windows found in the DEF.
* The deck's extra rules ran once on ``gcr16``'s GDS (drc-extra-03).
* No RTL file, no derivative RTL patch and no layout script changed. The
  final DEFs of release 1.1 and revision 2 rebuild with their recorded
  digests.

``gcr16``'s sign-off (``signoff/gcr16.toml``)
----------------------------------------------

Excerpt of the verdict, times left out::

  PASS  lock         2 of 2 items passed      the locked outline goal among them
  PASS  rebuilt      3 of 3 items passed      views/gcr16/ equal the rebuilt ones
  PASS  bench        16 of 16 items passed    twelve runs
  PASS  coverage     3 of 3 items passed      98.36 % lines, 97.47 % branches
  PASS  mutants      2 of 2 items passed      28 of 30, control 18 of 20
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed      9660 of 9660 registers
  PASS  rtl          7 of 7 items passed      9015 of 9660 registers proved
  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        6 of 6 items passed      die_area_um2 2.9748e+06
  PASS  record       18 of 18 items passed
  SIGNOFF PASS gcr16: 31 passed; not applicable: frozen, levels, faults

``gcr``'s and revision 2's sign-offs in the same run
----------------------------------------------------

31 and 32 items passed, as in release-03. The ``rebuilt`` checks held
``views/`` and ``views/rev2/`` equal to the views just built, revision 2's
``frozen`` check passed its 15 items with 0 cells added, removed, resized
or moved, and ``record`` found every figure of all three configurations
within 2% of ``runs/signoff.csv``. Every figure of the three reports equals
signoff-10's.

Figures
-------

==============================  =====================  =====================  =====================
Figure                          release 1.1            release 1.2            ``gcr16``
==============================  =====================  =====================  =====================
Die area                        4,731,850 um2          4,731,850 um2          2,974,794 um2
Setup, slow, func               +0.878 ns              +0.878 ns              +0.716 ns
Setup, slow, shift              +2.324 ns              +2.324 ns              +1.507 ns
Hold, fast, func and shift      +0.093 ns              +0.093 ns              +0.088 ns
Hold, slow, func and shift      +0.286 ns              +0.286 ns              +0.304 ns
Power at the workload           67.96 mW               67.96 mW               32.19 mW
Static IR drop, VDD             0.507 mV (0.042%)      0.513 mV (0.043%)      0.560 mV (0.047%)
Static IR drop, VSS             0.431 mV (0.036%)      0.431 mV (0.036%)      0.406 mV (0.034%)
Cells placed, without fill      108,533                108,533                54,403
Synthesized cells               87,854                 87,869                 43,954
Lines, branches covered         98.22%, 97.30%         98.36%, 97.47%         98.36%, 97.47%
Mutants, all and control        27/30, 18/20           27/30, 18/20           28/30, 18/20
==============================  =====================  =====================  =====================

Own checks in the same run
--------------------------

==============================  ===============================  ===============================
Check                           release 1.1 and 1.2              ``gcr16``
==============================  ===============================  ===============================
Insertion delay of ``clk``      1.953, 1.244, 0.848 ns           1.874, 1.195, 0.807 ns
Stage slack spread              0.613 ns                         0.520 ns routed, 0.934 ns placed
Utilization, routed             67.39%                           66.58%
Slow timing model               miss: ``haddr[1]`` 11 ps         miss: ``haddr[1]`` 12 ps
Fast timing model               586 of 586 within 10 ps          586 of 586 within 10 ps
Scan shift                      16 chains, 20,479 flops          16 chains, 9,719 flops, own top
Four-state check                pass on both                     pass
Spare report                    revision 2: six types beyond     60 clusters, every type in
                                reach near (755, 1763) um        reach; the fault check passes
Floorplan checks                pass                             pass, and fail as they must on a
                                                                 too small outline and a faulty
                                                                 floorplan
==============================  ===============================  ===============================

Listed misses, each in ``signoff/pending``: ``check-views``,
``rev2-check-views`` and ``gcr16-check-views`` (the slow model's
``haddr[1]`` setup arc, pessimistic by 11, 11 and 12 ps against the 10 ps
tolerance, because the model writer times each input's setup arc with the
other data inputs at the library's slew limit; views-04), and
``rev2-report-spares``.

Not run in this release run: the deck's extra rules and density. The extra
rules ran once on each level's GDS (drc-extra-01, -02 and -03, 0 markers
each); ``gcr16``'s run read a GDS merged from a DEF with the release digest.
Density was checked on none.

