Release 1.1
===========

Release 1.1 is commit ``545442c``. It has the RTL and outline of release 1.0
(commit ``ae8fe87``) and adds spare cells for metal-only changes, a video
reset tree built for the purpose and an ECO round that holds the flow's hold
margin (route-09, records ``route-07.rst`` and ``signoff-07.rst``).

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of that
commit in the project's place, with an empty build folder, so it rebuilt
the layout and views from synthesis. Its last line::

  SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults

The release bars added the record, whose 18 items lie within 2% of
``runs/signoff.csv``, and the lock comparison passed as in signoff-07. The
rebuilt final DEF equals route-09's, and the ``rebuilt`` check held the
committed LEF and slow and fast Liberty equal to the ones just built.
``frozen`` has nothing to judge (no ECO configuration), ``levels`` has no
hardened block and ``faults`` lists none. The run took 75 minutes from the
clean clone: about 7 for the flow and views, 65 in the sign-off, whose DRC
step ended last, and 3 for the own checks.

Own checks in the same run
--------------------------

==============================  ==========================================  ======
Check                           Result                                      Limit
==============================  ==========================================  ======
Floorplan and chains            39 and 41 items pass, 20,479 scan flops
                                on 16 chains
Insertion delay of ``clk``      1.953, 1.244, 0.848 ns (slow, typ, fast)    2.7 ns
Stage slack spread              0.613 ns (sign-off SPEF)                    1.0 ns
Utilization                     67.39% routed at the frozen outline         70%
Abstract                        all items pass
Slow timing model               585 of 586 figures within 10 ps, miss       10 ps
                                ``haddr[1]`` setup 11 ps pessimistic
Fast timing model               586 of 586 within 10 ps                     10 ps
Scan shift                      16 chains, 20,479 flops, 2,709 cycles       clean
Four-state check                pass
==============================  ==========================================  ======

``make signoff`` exits non-zero for the slow model's miss alone.

The slow model's miss stands in ``signoff/pending`` under ``check-views``.

The deck's extra rules
----------------------

The sign-off's configuration leaves the kit's extra rules out, as it does
for a design of this size, and the release bar does too. ``make drc-extra``
ran them once on route-09's GDS, built in the project's build folder from
the same DEF as this release (route-10), through the sign-off's own DRC
check with ``extra_rules`` set in a copy of the configuration:

::

  PASS  drc          3 of 3 items passed, 9030 s
          note: density was not checked
  deck: ran 862 KLayout rules; markers in build/drc-extra/run/drc
  drc_violations: 0

The main deck alone runs 590 rules (signoff-07), so the extra rules added
272, and none of them found a marker. The run took two and a half hours on
one core, beside the other runs of this release.

What was not run
----------------

* The deck's density check, here and in ``make drc-extra``.
* Inside the SRAMs: DRC and LVS take the kit's macros as black boxes.
* The timing models were compared at zero input slew and the constraints'
  loads only, and ``rst_n`` was not compared.
* No chip-level run read the abstract, the models or the landing points.
* No metal-only change has been made with the spares yet. The spare
  report checks their ties, types and reach, not a routed change.

Rebuilding release 1.0
----------------------

Check out commit ``ae8fe87`` and run ``make signoff`` there (or
``make finish views`` for the layout and views alone); its record is
``release-1.0.rst``. No tag marks either release.
