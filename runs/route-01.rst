First routed layout
===================

Route-01 took the place-12 database through the clock tree, global and
detailed routing and fill to a GDS. It routed with no router violation and no
antenna violation, and the flow's own timing met at both corners. The first
sign-off run on it (signoff-01) then read the slow corner 0.73 ns worse than
the flow did on one path, and found three faults of the scan stitching.

Clock tree
----------

The SRAM clock pins were taken off their nets before the tree was built and
each was hung on a copy of the nearest leaf buffer of its own tree
afterwards. The seven filter, capture and solver clock gates each drove one
tree buffer. The transform's gate drove more than one load, so the flow put a
``sg13g2_buf_16`` beside it.

=====================================  =======================
Figure (slow corner, placement wires)  route-01
=====================================  =======================
clk sinks                              19,558 and 8 SRAMs
Tree cells                             5,186 (12 levels)
Latency, tree builder's own reading    1.893 to 2.012 ns
Latest clock pin, derated              2.212 ns (twiddle read data)
SRAM clock pins, derated               2.034 to 2.209 ns
hclk latency                           0.658 to 0.672 ns
=====================================  =======================

The insertion delay script read 1.503 ns at the typical corner and
1.088 ns at the fast one, so all three stay under the cap of 2.7 ns. After
repair, setup was 0.699 ns and hold 0.042 ns at the fast corner, with 375
hold buffers.

Global route
------------

Setup on global routes was 0.156 ns before repair and 0.319 ns after it,
hold 0.091 ns. The router reported::

  [INFO GRT-9010] 17696 gcell edges exceed the adjusted capacity by 23325 tracks; all have free tracks.

No edge is over its real track count, so there is no overflow. What is used
up is part of the reserve that the layer adjustments (65% on Metal2, 50% on
Metal3, 15% above) hold back for the detailed router. The congestion report
puts most of it in the east half of the lane array (x from 1,500 to
1,750 um), where the products converge on the adder tree, and over the
solver. We judged that the detailed router could take it, and it did.

Detailed route
--------------

The router ended with no violation after seven passes, and cured 990
antenna violations on the way. ``check_drc`` and ``check_antennas`` on the
final database found nothing.

===================  ==============
Figure               route-01
===================  ==============
Setup WNS, slow      0.352 ns
Hold WNS, fast       0.032 ns
Router violations    0
Cell area            3,105,414 um2 (67% of the core)
===================  ==============

These slacks rest on the flow's extraction with nominal rules.

Sign-off run
------------

Signoff-01 was stopped after 23 minutes, because a rebuild of the flow on a
later RTL (route-02) rewrote the DEF under it. Its parasitics had been read
from the route-01 DEF, so its timing and electrical items stand for route-01::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.37399 ns, u_filter.slot_select[0]$_DFF_PN0_/Q
        to u_filter.g_window[3].g_quarter[0].u_lane.operand_tap[2]$_DFF_PN0_/D;
        14 of 40157 endpoints miss, by 1.114 ns in all
  FAIL  electrical  capacitance/func/slow_1p08V_125C: u_filter.g_window[6].g_quarter[2].u_lane.data[6][2]$_DFF_PN0_/Q
        308.7 fF (at most 300)
  FAIL  electrical  port_buffers: scan_in[8]
  FAIL  structure  drivers: scan_out[0]

The failing path is the slot select decode, which runs across the lane array.
In the sign-off's extraction (the same rules, with capacitance times 1.12 at
the slow corner) a ``sg13g2_a22oi_1`` drove 117 fF with a 1.57 ns slew and a
``sg13g2_buf_2`` 398 fF, nets that the flow had left at their limits. The
capacitance miss is a scan flop that drives its own loads and the next
chain's hop. Repair had removed the buffer that the stitching put at
``scan_in[8]``. The tie net that had driven the scan outputs kept the name
``scan_out[0]``, so the netlist gave that name to two nets.

Fixes, all in the next runs:

* Repairs after the tree keep 20% of every slew and capacitance limit in
  hand and a setup margin of 0.3 ns.
* The scan port buffers are ``dont_touch``.
* The old tie net is renamed and each scan output's net takes the port's
  name.
* While a sign-off runs, our own checks read a copy of the database, since a
  make target would rebuild the layout under it when anything upstream
  changed.

The stopped run also failed structure on eight unread AHB inputs
(``hburst``, ``hprot``), which the interface defines as ignored. Its other
results (decks, power, drop) are not taken, as they read a mix of old and new
files.
