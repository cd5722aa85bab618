Lane groups, copied broadcast registers and correlated timing
=============================================================

Route-05 is the first layout of the RTL with the registered one-hot lane
select, and the first with the flow changes of this step. Route-06 is the
same flow after the last settings changed (0.3 ns of setup margin after the
tree, 0.05 ns in the ECO round); its layout is the one adopted for sign-off.

Causes in route-03 and route-04
-------------------------------

* Every lane decoded the 3-bit slot count. Synthesis shared the decode gates,
  so a few single-drive gates drove the real broadcast across the lane array
  (route-03: a tap select gate at x = 1,783 um driving a register at
  x = 1,047 um, 1.29 to 1.45 ns slews), and ``slot_select`` itself had 5 to 8
  loads, too few to be copied. This gave signoff-02's setup miss
  (-0.258 ns).
* The filter had one start region of 2.23 x 0.98 mm, so a lane's registers
  spread over the whole band (the widest lane of route-04 spans
  2,627 x 1,697 um). The window heads' long nets gave the slew miss of
  3.21 ns.
* The flow read wires with the kit's nominal capacitance and a tenth of the
  LEF's cut resistance, up to 0.77 ns better than the sign-off (corr-01).
  Route-04's blanket 0.6 ns slew target paid for that in buffers and area.

Fixes
-----

* RTL: an 8-bit one-hot ``u_filter.lane_select`` register drives the lanes'
  AND-OR operand selects, and register arrays are packed (review rows R15
  and R16).
* Floorplan: ten lane groups, fenced through global placement and released
  before repair (floorplan notes, Lane array).
* Cloning: each broadcast register is copied by k-means over its loads'
  placed x and y, about 26 loads a copy, after its buffers are removed.
* Timing: the sign-off's capacitance spread and the LEF's cut resistance in
  estimates and extraction. The slew target is gone.
* Stages: finish writes ``6_1_finish``, and the ECO round reads it with
  extracted parasitics and writes ``6_final``, which everything after reads.
  In route-06 the round found nothing to repair (setup 0.857 ns, hold
  0.015 ns, no slew, capacitance or fanout miss) and passed the database
  through.

Cloning report
--------------

From ``3_place_clones.rpt`` of route-06, at global placement before repair
(the slack before cloning is read with the unbuffered net, whose slew is
far outside the library)::

  register before cloning                 fanout     slack  copies  buffers
  u_filter.lane_select\[0\]$_DFF_PN0_       1025   -66.406      40        0
  u_filter.shadow_value\[0\]$_DFFE_PN0P_     319   -25.037      13        0

From ``make report-clones`` on route-06's final database, with the flow's
extraction at the slow corner (loads are the copies' direct loads after
repair)::

  register                          copies  loads  worst ns   best ns  max loads
  u_filter.lane_select[0]$_DFF_PN0_     39    187     5.471     7.118          8
  u_filter.lane_select[3]$_DFF_PN0_     39    188     4.974     6.955          8
  u_filter.shadow_value[11]$_DFFE_PN0P_ 11     47     4.227     6.848          6
  registers 48, copies 479

The longest net of a lane select copy is 198.5 um (half perimeter, route-05
placement).

Results
-------

=================================  ==============  ==============  ==============
Figure                             route-04        route-05        route-06
=================================  ==============  ==============  ==============
Setup at global route (flow)       -0.209 ns       0.700 ns        0.782 ns
Cells at global route              134,198         108,494         108,512
Setup, final database (flow)       0.528 ns [1]_   0.855 ns        0.857 ns
Hold, fast corner (flow)           0.052 ns        0.016 ns        0.015 ns
Setup, sign-off                    -0.095 ns       0.859 ns        [2]_
Hold, sign-off                     0.049 ns        0.013 ns        [2]_
Slew or load misses, sign-off      1               0               [2]_
Buffers (``sg13g2_buf_*``)         28,630          not counted     22,031
Cells with fill                    251,249         225,618         225,496
Routed utilization                 71.48%          67.03%          67.04%
Stage slack spread                 0.893 ns        0.661 ns        0.587 ns
Router violations                  0               0               0
=================================  ==============  ==============  ==============

.. [1] Read with the old extraction, which corr-01 showed to be optimistic.
.. [2] From the whole sign-off on route-06 (see the runs table).

The sign-off figures of route-05 come from run signoff-05, which ran the timing
and rtl groups only. Every slack and electrical item passed in both modes at
every corner, and the rtl comparison paired every register by name (no
'differs', 'only in' or 'unmatched' point); 1,962 multiplier and adder
registers and one SRAM address pin rest on the random runs, as the sign-off
allows.

Our own checks on route-06 all pass: insertion delay 2.036, 1.295 and
0.875 ns at the slow, typical and fast corners (cap 2.7 ns), stage slack
spread 0.587 ns (limit 1.0 ns), utilization 67.04% (ceiling 70%), the
floorplan and chain check (41 of 41 on the placed database), and the scan
shift through all 16 chains (20,365 flops).

Not checked here: the hold figure at the fast corner is thin (13 ps in the
sign-off's reading of route-05). It passes, but a top level that adds skew
at the block's ports will see it.
