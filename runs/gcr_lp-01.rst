gcr_lp: lane pipeline, clock tree and clock gates laid out
==========================================================

These runs build ``gcr_lp`` (Payette-GCR specification, Low-power
implementation) from revision 2's RTL in three steps: the lane pipeline with
the new clock tree alone, then the first clock gates, then every gate. Each
layout is the common flow with ``gcr``'s floorplan and the settings of
``flow/gcr_lp``, on 8 threads. Power is the sign-off's power check over the
adapted phase, the locked window, at the typical corner.

Measures 1 and 2 alone
----------------------

gcr_lp-lane-01 laid out the lane pipeline of ``gcr_lp/lane`` (the trial
lane-tapside's patches) with the tree of trial-cts-leaf, 120 um clusters on
two-drive leaves and a clock-pin slew aim of 0.18 ns. It read 65.539 mW, but
the pin check found 29 of 162 pins off release 1.1's places::

  pin check: 29 of 162 pins differ

The west and east pins sat at other heights on their edges, because the pin
placer places each edge's band by the new netlist's placement. The floorplan
now takes every signal pin from release 1.1's committed abstract when a
block names one (``pin_reference``). ``gcr``'s rebuilt final DEF keeps
release 1.1's digest with that change.

gcr_lp-lane-02 is the same layout with release 1.1's pins, and gives the
figure that the gating was costed on::

  PASS  power        4 of 4 items passed, 343 s
  figures: power_mw=65.625
  PASS  insertion/slow: latest 2.123 ns at 18689 pins (8 SRAM, 0 untimed), cap 2.700 ns
  PASS  stage_slack: spread 0.465 ns (worst 1.341, best 1.806), limit 1.0 ns

Its split (``make power-split LEVEL=gcr_lp-lane POWER_RUN=build/gcr_lp-lane-power``)
puts 27.49 mW in the 4,414 flops of the ungated clocks and 9.40 mW in the
tree's buffers. The ungated ``clk`` group has 4,085 flops, 2.768 mW of tree
cells and 4.939 mW of net switching, so each of its flops carries 1.887 uW
of leaf share (review P7).

Cost of the clock gates
-----------------------

``power/gate_cost.py`` costs each gate of ``gcr_lp/gates.tsv`` on that split:
its flops' internal power and their leaf share, taken out over the share of
cycles in which they do not load, less one enable register (4.7 uW) and one
gate (2.1 uW) for each new gate::

  python3 power/gate_cost.py build/gcr_lp-lane-power/power/instances.tsv \
    build/gcr_lp-lane-power/split/clock_power.txt gcr_lp/gates.tsv
  leaf share 1.887 uW per flop (ungated clk tree cells and nets over 4085 flops)
  ...
  total                                           445                           2.5792

The first patch (b505915) gated 256 flops, costed at 1.44 mW. Its first
layout, gcr_lp-route-01, ran before the costing was written. The second
patch (e134487) added the registers whose load condition comes from another
unit, 445 flops in all, costed at 2.58 mW, or about 63.0 mW with measures 1
and 2.

Layouts with the gates
----------------------

gcr_lp-route-01 (b505915, 8 gates) read 65.066 mW, 0.56 mW under
gcr_lp-lane-02. Its reset report showed no video reset tree::

  reset tree: 1 loads of _321_, 5 buffers, trunk of 1
  buffers: sg13g2_buf_16 6, sg13g2_inv_8 1, sg13g2_buf_8 40, sg13g2_buf_4 41, sg13g2_inv_4 1, sg13g2_buf_2 404, sg13g2_buf_1 2678
  deepest chain: 37 buffers
  arrival at the reset pins, slow corner: 5.225 to 8.005 ns, spread 2.780 ns

The delay fetch's enable took ``~reset_n`` as data, so that its gate passes
clock edges during reset. Synthesis shared the inverter of that term with
every reset pin, and the tree step then found one load on the reset's root
net. The enables that must pass edges during reset (the delay fetch and, from
e134487, the eight window delays) are now set by the reset instead
(11c2210), and the reset net drives only reset pins. Its whole sign-off,
gcr_lp-signoff-01, passed 30 items and failed only on the missing record,
DRC and LVS among them.

gcr_lp-route-02 (11c2210, 22 new gates) was built in a folder of its own
while gcr_lp-signoff-01 still read route-01's files, and gcr_lp-route-03 is
the same flow in ``build/gcr_lp``. Both final DEFs have the digest
``d1afe3a9...``, which ``gcr_lp/release-1.4.sha256`` records.

=============================  ==============  ==============  ==============  ==============
Figure                         lane-02         route-01        route-03        Limit
=============================  ==============  ==============  ==============  ==============
RTL                            lane patches    b505915         11c2210
Gated flops added              0               256             445
Adapted power                  65.625 mW       65.066 mW       64.085 mW       67.0 mW
Setup, slow (flow)             +0.796 ns       +0.796 ns       +0.793 ns       0
Hold, fast (flow)              +0.074 ns       +0.084 ns       +0.086 ns       0
Insertion, slow                2.123 ns        2.176 ns        2.288 ns        2.7 ns
Stage spread, routed           0.465 ns        0.550 ns        0.359 ns        1.0 ns
Stage spread, placed           0.614 ns        0.654 ns        0.440 ns        1.0 ns
Reset tree spread              --              2.780 ns        0.186 ns
Cells without fill             105,985         --              103,543
=============================  ==============  ==============  ==============  ==============

The gates saved 1.54 mW against the 2.58 mW costed. By cell class, the
ungated flops fell from 27.49 to 25.77 mW, while the tree's buffers rose
from 9.40 to 9.62 mW and 22 new gates and their buffers came in. The 0.8 mW
by which two layouts of the same RTL differ (review P6) is of the same order,
so the gap was not traced further.

Sign-off
--------

gcr_lp-signoff-02, ``signoff run signoff/gcr_lp.toml`` on route-03 with 8
threads, passed every item but the record, which only ``--record`` writes::

  PASS  slack        39 of 39 items passed, 203 s
  PASS  power        4 of 4 items passed, 949 s
  PASS  equiv        6 of 6 items passed, 1083 s
  PASS  ir           2 of 2 items passed, 1285 s
  PASS  lvs          14 of 14 items passed, 1427 s
  PASS  drc          3 of 3 items passed, 1438 s
  PASS  mutants      2 of 2 items passed, 1590 s
  figures: ... synth_cells=84140 ... power_mw=64.085 period_ns=9.259 setup_slack_ns=0.80193 hold_slack_ns=0.079797
  SIGNOFF FAIL gcr_lp (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

=============  ===========  ===========  ===========
Slack (ns)     slow         typical      fast
=============  ===========  ===========  ===========
setup, func    +0.802       +4.085       +4.617
hold, func     +0.228       +0.137       +0.080
setup, shift   +2.256       +5.206       +6.818
hold, shift    +0.228       +0.137       +0.080
=============  ===========  ===========  ===========

The own checks (``make gcr_lp-checks``) pass on route-03 but two, both
listed in ``signoff/pending``. The floorplan's utilization at release 1.1's
outline is 59.57% against 62% +/- 1%, since the lanes lost 1,473 flops, and
the slow timing model is up to 13 ps more pessimistic than the block on
three host address arcs, against 10 ps. The pin check, the scan shift
through all 16 chains (19,023 flops), the four-state check, the spare and
reset reports, the insertion delay and the stage slack pass.

Mutants and the equal-function check
------------------------------------

The mutant draw ran on each patch (Payette-GCR verification, Low-power
implementation gcr_lp). gcr_lp-mutants-01 was still running when
gcr_lp-route-01 started, and gcr_lp-mutants-02 had passed before the
layouts of 11c2210, which only gave two enables and their marker a reset;
that patch's own draw, gcr_lp-mutants-03, ran after gcr_lp-route-02. Each
passed its bars:
27 of 30 and 17 of 20 on b505915, and 27 of 30 and 16 of 20 on e134487 and
11c2210, with the new survivors 93 (an equivalent enable mutant) and 102 (a
lost reset of ``refuse_count`` that the locked testbench never reads).
``make gcr_lp-equal`` passed on every patch, 104,495,074 values over 1.1
million cycles, and its fault run failed on both hand-made mutants.

Not run or not checked
----------------------

* Glitch power is not counted, and the one-stage lanes glitch more.
* No DRC with the deck's extra rules and no density check ran on
  ``gcr_lp``.
* The gap between the gates' costed and measured saving was not traced.
* The equal-function check is a simulation over random stimulus, not a
  proof, and leaves the solver and host to the locked testbench.
