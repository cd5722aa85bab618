Slew target after the tree, and the first ECO round
===================================================

Route-04 holds every data net to a slew of 0.6 ns in the repairs after the
tree and on global routes, as route-03's record proposed. The slot select
paths that failed signoff-02 were fixed, at a price in area. An ECO round on
the routed database, timed with the sign-off's own parasitics, then repaired
what the sign-off still found (eco-01).

Route-04
--------

The slew target took 9,920 buffers in design repair after the tree and
21,940 in setup repair, against 18 and 2,749 in route-03. The global route
used the layers' reserve on 49,350 gcell edges (23,818 in route-03), still
with no edge over its track count, and read setup at -0.209 ns after
repair, inside the 0.5 ns that the detailed route is allowed to start from.
The detailed router ended with no violation.

A sign-off run of the timing and electrical groups alone on route-04 left
one setup miss and one slew miss, both at the slow corner::

  fail setup/func/slow_1p08V_125C: -0.095111 ns, u_filter.shadow_value[10]$_DFFE_PN0P_/Q
       to u_filter.g_window[5].g_quarter[1].u_lane.g_shadow[5].shadow_tap[10]$_DFFE_PN0P_/D;
       1 of 40155 endpoints miss
  fail slew/func/slow_1p08V_125C: load_slew215970/A 2.56 ns (at most 2.507)

Our own utilization check fails on route-04: cells and macros fill 71.48%
of the core, against the 70% that we hold a routed block to. The other own
checks pass (insertion delay 2.155 ns at the slow corner, stage slack spread
0.893 ns).

ECO round
---------

``make eco`` read route-04's final database and the sign-off's SPEF files of
the slow and fast corners. The timer then read setup at -0.096 ns, within
1 ps of the sign-off. Design repair at the same slew target added 680
buffers, setup repair resized 14 cells, and hold repair added 2,448 delay
cells, most of them at ends that met hold by less than the 0.03 ns margin.
New cells were legalized with every standing cell locked. The 7,121 nets
whose pins changed or moved lost their wires and were routed again, and the
detailed router ended with no violation and no antenna violation.

The timing and electrical groups of the sign-off on the ECO's DEF
(signoff-04) passed at every corner in both modes: setup 0.194 ns and hold
0.060 ns, with no slew, capacitance or fanout miss. Their only failures are
the pending rows of signoff-02, under which nothing fails any more.

Our own checks on eco-01, with the sign-off's SPEF files:

* Insertion delay passes: 2.329, 1.522 and 1.043 ns at the slow, typical
  and fast corners.
* Stage slack fails: the spread is 1.093 ns, from 0.322 ns at the first
  tree stage to 1.415 ns at the accumulator (route-03: 0.248 ns).
* Utilization fails: 71.97% against our ceiling of 70%.

=====================  ===========  ===========  ===========
Figure                 route-03     route-04     eco-01
=====================  ===========  ===========  ===========
Setup WNS, flow        0.616 ns     0.528 ns     0.479 ns
Setup WNS, sign-off    -0.258 ns    -0.095 ns    0.194 ns
Hold WNS, sign-off     0.004 ns     0.049 ns     0.060 ns
Slew misses, sign-off  2            1            0
Router violations      0            0            0
Cell and macro area    3,123,995    3,314,513    3,347,904
Utilization            67.37%       71.48%       71.97%
=====================  ===========  ===========  ===========

Not done on eco-01: the whole sign-off (decks, gate simulation,
equivalence, power and drop were run on route-03 only). Its GDS is
``6_eco.gds``, while the sign-off configuration names ``6_final.gds``.

Next
----

* The slew target of 0.6 ns cost 190,000 um2 of cells. A target between
  0.6 ns and the 1.0 ns at which route-03's failing nets began would cost
  less; it was not tried.
* The stage spread of eco-01 can be closed by an ECO round that repairs setup
  to a margin of about 0.5 ns, which lifts the tree's first stage without
  touching the accumulator.
