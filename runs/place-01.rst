Regions at placement
====================

The floorplan sizes a region for each unit from its cell area at a stated
density. The first placement at 40 lanes (place-01) held each region to its
density with a partial blockage (``create_blockage -max_density``), after a
trial on a development netlist with the regions as groups of cells had shown
that the placer closes such a region to every other cell, port buffers and
clock tree buffers among them.

The partial blockages were counted as full ones: the rows outside them held
482,908 um2 for 1,814,322 um2 of cells, and legalization stopped::

  [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize

A fence around the lane array would push its clock tree and its repair
buffers outside, and the filter holds 17,226 of the 19,936 flops, so we
did not pursue fences. The regions are now kept as empty regions in the
database, and placement starts each unit's cells spread over its own region
before timing-driven global placement (place-02).

=================  ==================  =====================
Run                place-01            place-02
=================  ==================  =====================
Regions            partial blockages   start places
Reached            floorplan           placement
Setup WNS (slow)   none                -0.084 ns
=================  ==================  =====================

Place-02 copied no register: the cloning rule then asked for 64 loads a copy,
and the bank-swap register drives 41 clock gates, one a lane. The rule now
copies any listed register with more loads than the cells' fanout limit of 8.
Not checked: how far the units stray from their regions after placement.
