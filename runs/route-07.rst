Spare cells, the video reset tree and the ECO round's hold margin
==================================================================

Route-07 to route-09 build the layout of release 1.1 from the unchanged
RTL and floorplan of route-06. Route-09 is the layout adopted; route-10 is
the same flow rebuilt in the project's build folder, whose final DEF must
equal route-09's.

Spare cells
-----------

Route-06 had no spare cells. From route-07 on, ``flow/spares.tcl`` adds 107
clusters after global placement (floorplan notes, Spare cells): 89 on the
grid and the dense lines, and 18 where a row was still beyond the reach, in
the channels between macros and along the core's edges. The first try, at a
240 um pitch with the spine on a 120 um line and six inputs per tie, held
118 clusters and 1.36% of the cell area; the spine at the full pitch and
eight inputs per tie brought it to 107 clusters. The first report also
failed every spare flop's scan enable, because repair had buffered the
enable and the report did not trace through buffers and inverter pairs. It
now does.

``make report-spares`` on route-09::

  type       cell                 host solver spine lanes transform other total  reach um
  inv        sg13g2_inv_2           14     32    20   108        12    28   214     224.4
  mux2       sg13g2_mux2_2           7     16    10    54         6    14   107     240.6
  flop_clk   sg13g2_sdfrbpq_1        7     16    10    54         6    14   107     235.3
  flop_hclk  sg13g2_sdfrbpq_1        7      0     0     0         0     0     7     161.0
  spares: 107 clusters, 1612 cells, 24329.8 um2, 1.13 % of 2148197.0 um2 of standard cells
  PASS spares

``make check-report-spares`` plants a floating NAND input and removes one
cluster's exclusive or in a copy of the database; the report then fails::

  FAIL spares: cluster 1 has 0 xor2 of 1
  FAIL spares: spare_0_nand2_0 A floating
  PASS spare report check: both faults reported

A partial sign-off on route-07 (``--only`` size, equiv, rtl, structure,
crossings and the timing and layout checks but DRC and LVS) passed all 20
of its checks with the spares in, rtl and crossings among them.

Video reset tree
----------------

In route-06 the video reset ran through whatever repair had left
(``make report-reset`` on route-06's database)::

  buffers: sg13g2_buf_2 1041, sg13g2_buf_8 5, sg13g2_buf_1 2908, sg13g2_buf_4 16
  deepest chain: 30 buffers
  arrival at the reset pins, slow corner: 3.131 to 8.160 ns, spread 5.029 ns
  recovery slack 2.239 ns, removal slack 0.407 ns

Three runs led to the tree that route-09 holds:

* Route-07 built groups of eight down from the root, but the placement's
  timing repair sized the tree's buffers down (7,059 cells resized, 6,054
  of them down), and repair after the tree then chained buffers behind the
  weak ones: 2,934 ``sg13g2_buf_1`` and a deepest chain of 33.
* Route-08 held the tree's cells and its lower nets, but left the root net
  and the first level's nets to repair, since they cross the core. Repair
  put 15 buffers of mixed drive on the root net: a deepest chain of 23 and
  a spread of 2.619 ns.
* Route-09 builds a trunk of 16x repeaters at most 500 um apart from the
  root buffer to the loads' centre, then halves the loads three times,
  each half's buffer at the centre of its loads, before the groups of eight.
  Every cell and net of the tree is held as built.

``make report-reset`` on route-09::

  buffers: sg13g2_buf_16 18, sg13g2_buf_8 64, sg13g2_buf_4 512, sg13g2_buf_2 2560
  deepest chain: 10 buffers, to u_filter.g_fir\[3\].u_lane.data\[11\]$_DFF_PN0_/RESET_B
  arrival at the reset pins, slow corner: 4.251 to 4.494 ns, spread 0.243 ns
  recovery slack 5.905 ns, removal slack 0.846 ns

==========================  ============  ============
Video reset                 route-06      route-09
==========================  ============  ============
Buffers                     3,970         3,154
Deepest chain               30            10
Arrival spread, slow        5.029 ns      0.243 ns
Recovery slack              +2.239 ns     +5.905 ns
Removal slack               +0.407 ns     +0.846 ns
==========================  ============  ============

ECO round
---------

The round now holds 0.03 ns of hold, and 0.1 ns at SRAM inputs, before it
takes a database as clean. On route-09 it started at -0.044 ns (with the
SRAM margin), added 249 cells, routed 639 nets again with no violation,
and ended at +0.093 ns of fast-corner hold on the flow's extraction.

Cloning, before and after
-------------------------

The clone report's old "before" figure (-66.4 ns on a net of 1,025 loads)
was read on the bare net before any repair. ``make clones-before`` places
the same floorplan with the same flow and every broadcast register single
(``GCR_CLONING=off``), and sets the register's worst slack after the
placement's repair against the worst over its copies in the real
placement. ``make report-clones`` now prints that table after the copies on
the final database. With route-09's scripts (place-14)::

  register                                fanout  single ns  copies  copied ns  gain ns
  u_filter.lane_select[3]$_DFF_PN0_            1      1.727      40      4.978    3.251
  u_filter.lane_select[6]$_DFF_PN0_            5      1.824      40      5.336    3.512
  u_filter.shadow_value[11]$_DFFE_PN0P_        1      2.420      12      4.584    2.164
  u_filter.shadow_lane[1]$_DFFE_PN0P_          6      2.514       1      2.576    0.062
  u_filter.shadow_position[7]$_DFF_PN0_        6      2.793       2      4.112    1.319
  worst: 1.727 ns single, 2.576 ns copied

Copying gains 2.26 to 3.51 ns on the lane select, 0.10 to 2.68 ns on the
tap loader's word and 0.28 to 1.32 ns on its position and broadcast flag,
at placement. The registers that stay single move by -0.02 to +0.16 ns
between the two placements. With the registered one-hot lane select, repair
alone keeps these registers 1.7 ns or more positive, so the design's worst
placed slack is the same either way (+0.904 ns single, +0.905 ns copied, on
other paths). Place-13, the same comparison with route-07's scripts, read
2.020 ns single against 2.359 ns copied. The clone-off layout was not
routed, so there is no sign-off figure for it.

Results
-------

==========================  ==========  ==========
Flow figures                route-06    route-09
==========================  ==========  ==========
Setup, slow, placement      +0.905 ns   +0.905 ns
Setup, slow, final          +0.857 ns   +0.873 ns
Hold, fast, final           +0.015 ns   +0.093 ns
Cells, final database       225,496     223,105
Router violations           0           0
==========================  ==========  ==========

The final database counts fill cells. The sign-off's figures for the
adopted layout are in its own record.

Own checks and views on route-10
--------------------------------

``make check-insertion check-stage-slack check-utilization
check-floorplan`` passed on route-10 with the flow's extraction: insertion
1.953, 1.244 and 0.848 ns at the slow, typical and fast corners, a stage
spread of 0.607 ns, 67.39% of the core, and 39 and 41 floorplan items. The
scan shift run passed through 16 chains of 20,479 flops, and the final
netlist was proved equal to the RTL (``make equivalence-layout`` on the
final database). ``make views`` rebuilt every view (views-03).
``make check-views`` passes the abstract and the fast model. The slow model
misses again by one figure::

  haddr[1]           hclk  slack_max_rise      17.499    17.488   -0.011  FAIL
  FAIL  views/slow: 586 figures compared, 1 beyond 0.010 ns, 1 ports not compared, 10 untimed

The miss stays in ``signoff/pending``.
