Release 1.2
===========

Release 1.2 is revision 2 of the block (``IRQ_ENABLE[1]``, the held-off
video reset interrupt, ``ID[7:0]`` = 0x02), made as a metal-only change on
release 1.1's final database (``eco-02.rst``). Its commit is ``ab6a92c``,
which adds the recorded figures of signoff-08 (``signoff-08.rst``) to
``42295aa``.

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of that
commit in the project's place, with an empty build folder (release-03). It
rebuilt release 1.1 from synthesis to GDS and its views, checked the
rebuilt final DEF against the digest recorded for release 1.1 (``base:
build/gcr/6_final.def is release 1.1's final DEF``), synthesized the
patched RTL, ran the ECO stage and built revision 2's views, then signed
off both configurations side by side and ran the own checks on both
layouts. Its last lines::

  SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS gcr_eco: 32 passed; not applicable: levels, faults

The run took 47 minutes from the clean clone: 6 minutes for the two
layouts, the ECO and the views, 38 for the two sign-offs side by side (DRC,
mutants and the rtl check ended last) and 3 for the own checks. ``make signoff`` exits
non-zero for the listed misses below alone.

Revision 2's sign-off (``signoff/gcr_eco.toml``)
------------------------------------------------

Excerpt of the verdict, notes shortened::

  PASS  lock         1 of 1 items passed
  PASS  rebuilt      3 of 3 items passed      views/rev2/ equal the rebuilt ones
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed    twelve runs, reset_irq among them
  PASS  coverage     3 of 3 items passed      98.36 % lines, 97.47 % branches
  PASS  mutants      2 of 2 items passed      26 of 30, control 18 of 20
  PASS  gatesim      24 of 24 items passed    synthesis and ECO netlists
  PASS  frozen       15 of 15 items passed
  PASS  equiv        6 of 6 items passed      20372 of 20372 registers
  PASS  rtl          7 of 7 items passed      18412 of 20373 registers proved
  PASS  slack        39 of 39 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        10 of 10 items passed    nets_rerouted = 25, with no bound
  PASS  record       18 of 18 items passed
  SIGNOFF PASS gcr_eco: 32 passed; not applicable: levels, faults

The frozen check compared the ECO's database with the rebuilt release 1.1
final database: ports, placement, base layers, clock tree, pins, pin order
and outline unchanged, and no change on Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 or TopMetal2. The goals counted 0 cells added,
removed, resized and moved, and 25 nets rerouted. The configuration has no
``except`` entry.

The equivalence checks pair the spare flop ``spare_66_flop_hclk`` with the
RTL's new register: each compares one register more than release 1.1's
(equiv 20,372 against 20,371, rtl 20,373 against 20,372). ``equiv`` proves
every compare point. ``rtl`` proves every output, clock, reset and all
registers but 1,961 and one SRAM address bit, whose next states rest on
64 random runs of 20,000 cycles with no difference, as in release 1.1
(1,959 registers there). These points lie in the filter's lanes (1,839), the
transform (120 with the address bit) and the solver (4); none is in the
host unit, so the new register, ``irq_update`` and ``hrdata`` are proved.

Release 1.1's sign-off (``signoff/gcr.toml``) in the same run
-------------------------------------------------------------

31 items passed, as in release-02. The rebuilt final DEF has release 1.1's
digest, and the ``rebuilt`` check held ``views/`` equal to the views just
built. The record's 18 figures lie within 2% of ``runs/signoff.csv``.

Figures of both
---------------

==============================  =====================  =====================
Figure                          release 1.1            release 1.2
==============================  =====================  =====================
Setup, slow, func               +0.878 ns              +0.878 ns
Setup, slow, shift              +2.324 ns              +2.324 ns
Hold, fast                      +0.093 ns              +0.093 ns
Removal, fast (``hresetn``)     +0.127 ns              +0.126 ns
``irq_update`` output hold,     +0.159 ns              +0.159 ns
fast
Power at the workload           67.96 mW               67.96 mW
Static IR drop, VDD             0.507 mV (0.042%)      0.513 mV (0.043%)
Wire length                     6,329,000 um           6,330,112 um
Cells placed, without fill      108,533                108,533
Synthesized cells               87,854                 87,869
==============================  =====================  =====================

Own checks in the same run
--------------------------

==============================  ===============================  ===============================
Check                           release 1.1                      release 1.2
==============================  ===============================  ===============================
Floorplan and chains            39 and 41 items pass             39 and 41 items pass
Insertion delay of ``clk``      1.953, 1.244, 0.848 ns           1.953, 1.244, 0.848 ns
Stage slack spread              0.613 ns                         0.613 ns
Utilization, routed             67.39%                           67.39%
Abstract                        all items pass                   all items pass
Slow timing model               miss: ``haddr[1]`` setup 11 ps   miss: the same figure
                                pessimistic (10 ps tolerance)
Fast timing model               586 of 586 within 10 ps          586 of 586 within 10 ps
Scan shift                      16 chains, 20,479 flops, clean   16 chains, 20,479 flops, clean
Four-state check                pass                             pass
Spare report                    (not run by this target)         10 used, 1,602 free; six types
                                                                 beyond reach near (755, 1763) um
==============================  ===============================  ===============================

Listed misses, each in ``signoff/pending``:

* ``check-views`` and ``rev2-check-views``: the slow model's ``haddr[1]``
  setup figure is 11 ps pessimistic against the check's 10 ps tolerance, on
  both revisions. Cause: the model writer times each input's setup arc with
  the other data inputs at the library's 2.507 ns slew limit (views-04).
* ``rev2-report-spares``: after the change took nine spares of cluster 66
  and a NAND2 of cluster 62, the host strip's north-east rows near
  (755, 1763) um lie beyond the 250 um reach of a free mux2 (291.0 um),
  AND-OR (286.5), inverter (285.7), NAND2 (283.9), NOR2 (283.0) and hclk
  flop (307.7).

The ECO stage in this run
-------------------------

The ECO found the same nets and spares as eco-04, and its wiring report
gave the same figures (removed and added shapes: Metal1 67 and 93, Metal2
222 and 345, Metal3 97 and 199, Via1 67 and 79, Via2 57 and 106). The
router's check of the spliced database found 0 violations and the antenna
check 0 nets. The scratch routing session itself ends its log with 18
violations (8 minimum-area and 8 shorts on Metal1, a Via1 cut short and a
Metal1 spacing), counted against the held nets' shapes, which it reads as
special wires; we did not trace those 18 markers one by one. The spliced
database's own check, the sign-off's routing check and the deck's DRC all
find none.

What was not run
----------------

* The deck's extra rules and its density check at the release; the extra
  rules ran once on release 1.1's GDS (``release-1.1.rst``). They were run on
  revision 2's GDS after the release (below); density is still unchecked.
* Inside the SRAMs: DRC and LVS take the kit's macros as black boxes.
* Faults: the configurations list none; the project's own planted-fault
  checks run in CI (``make check-base-fault``, ``make
  check-report-spares``).
* The timing models were compared at zero input slew and the constraints'
  loads only.
* No chip-level run read revision 2's views.

Extra rules on revision 2
-------------------------

Run drc-extra-02 took ``make drc-extra-rev2`` on revision 2's GDS, rebuilt
from an empty build folder on commit ``6e220ba``, whose final DEF is the
one recorded in ``eco/release-1.2.sha256``. The
deck ran all 862 rules, main and extra, on one GDS in 3,980 s and found no
marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3980 s
           note: density was not checked

The SRAMs stay black boxes, as in every DRC run of the project.

Rebuilding
----------

* Release 1.2: ``make signoff`` on commit ``ab6a92c`` or later, which
  rebuilds release 1.1 first; ``make rev2-eco rev2-views`` gives revision
  2's database and views alone.
* Release 1.1: the same checkout, ``make finish views`` and ``signoff run
  signoff/gcr.toml``; its rebuilt final DEF has the digest in
  ``eco/release-1.1.sha256``.
* Release 1.0: check out ``ae8fe87`` and run ``make signoff`` there.

No release is tagged; releases are named by commit.
