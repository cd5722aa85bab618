Release 1.0
===========

Release 1.0 is commit ``ae8fe87``. ``make signoff SIGNOFF_FLAGS=--release``
ran on a clean clone of that commit in the project's place, on the layout
and views that signoff-06 had rebuilt from the same flow (route-06; every
stage's inputs were unchanged, so nothing was built again). Its last line::

  SIGNOFF PASS gcr: 31 passed; not applicable: frozen, levels, faults

The release bars added the lock comparison, which passed, and the record,
whose 18 items lie within 2% of ``runs/signoff.csv``. ``frozen`` has nothing
to judge (no ECO configuration), ``levels`` has no hardened block and
``faults`` lists none.

Own checks in the same run
--------------------------

==============================  ==========================================  ======
Check                           Result                                      Limit
==============================  ==========================================  ======
Floorplan and chains            39 and 41 items pass
Insertion delay of ``clk``      2.036, 1.295, 0.875 ns (slow, typ, fast)    2.7 ns
Stage slack spread              0.575 ns (sign-off SPEF)                    1.0 ns
Utilization                     67.04% routed at the frozen outline         70%
Abstract                        all items pass
Slow timing model               585 of 586 figures within 10 ps, miss       10 ps
                                ``haddr[1]`` setup 12 ps pessimistic
Fast timing model               586 of 586 within 10 ps                     10 ps
Scan shift                      16 chains, 20,365 flops                     clean
Four-state check                pass
==============================  ==========================================  ======

The slow model's miss stands in ``signoff/pending`` under ``check-views``.

What was not run
----------------

* The deck's extra rules and density check (``decks.extra_rules`` is false;
  the extra rules passed in signoff-02 on route-03).
* Inside the SRAMs: DRC and LVS take the kit's macros as black boxes.
* The timing models were compared at zero input slew and the constraints'
  loads only, and ``rst_n`` was not compared.
* No chip-level run read the abstract, the models or the landing points.

Hand-off
--------

``make views`` builds, in ``build/gcr/views/``: the merged GDS, the LEF
abstract, Liberty of the slow, typical and fast corners, the scan netlist,
SPEF of the three corners and the SDC of both modes. The LEF and the slow
and fast Liberty are committed in ``views/``, and the sign-off's ``rebuilt``
check held them equal to the built ones in this run. The stage-slack report
comes from ``make check-stage-slack`` and the cloning report from
``make report-clones``; excerpts are in ``signoff-06.rst`` and
``route-05.rst``.
