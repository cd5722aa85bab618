Floorplan
=========

The block is a rectangle 1.5 times as wide as it is tall. Eight SRAMs stand
in two rows along the north and south edges of the core, and the logic fills
the band between them. Video enters on the west edge and leaves on the east
edge, the host port sits on the north edge and the clock and scan pins on the
south edge. The floorplan is built by ``flow/floorplan.tcl`` from the
synthesized netlist, and every size below follows from the cell area, the
macro sizes and the rules in ``flow/config.tcl``.

The figures here come from run place-09, at ``LANES`` = 40.

Outline
-------

We size the core so that the standard cells, with every flop already counted
as its scan twin, and the macros fill 62% of it. The die keeps a 10 um margin
on each side for pins, and its width is exactly 1.5 times its height.

================================  ======================
Item                              Value
================================  ======================
Standard cells with scan          1,837,162 um2
Macros                            968,871 um2
Core at 62%                       4,525,860 um2
Die                               2630.53 x 1753.69 um
Core                              2610.24 x 1731.24 um
Core origin                       (10.08, 11.34) um
Rows                              458 of 5438 sites
Utilization at the outline        62.09%
================================  ======================

The core corner snaps to whole sites (0.48 um) and rows (3.78 um), which is
why the core is slightly smaller than the die less twice the margin. Once the
RTL is frozen the outline is fixed, and later changes of cell area show as a
change of utilization, not of size. The frozen outline is 2664.165 x 1776.110
um (run place-10). Revision 3's fixes add about 86,600 um2 of cells with scan
(1,997,840 um2 in all, run rev3-02), so ``gcr`` now fills 63.98% of the core at
the floorplan, outside the 62% +/- 1% that the floorplan check holds, and
66.94% after placement and repair. The outline is not changed, since
revision 3 must stay a drop-in for release 1.1, and the floorplan check's
miss is listed as an open item.

Tracks use the cell grid on Metal1 to Metal5: 0.48 um across the rows and
0.42 um along them. Signals are routed on Metal2 to Metal5, with Metal1 for
the cell pins. TopMetal1 carries only the supply grid, and TopMetal2 is left
to the chip.

Macro rows
----------

The macros are found by cell name and by the unit that owns them, never by a
fixed instance name. Each keeps a 40 um halo, and neighbours in a row stand
one 120 um channel apart: the two halos and 40 um of free channel, which
carries a soft blockage so that only repair buffers land there. The SRAMs'
own obstructions cover Metal1 to Metal4, so only Metal5 crosses them.

North row, pins facing down (R0), from the east edge westward:

=========================  ============  ========  ===================
Macro                      Cell          Width um  West edge um
=========================  ============  ========  ===================
Inverse spectrum           1024x64       784.48    762.24
FFT bank 0                 1024x32       416.64    1667.04
FFT bank 1                 1024x32       416.64    2203.68
=========================  ============  ========  ===================

The banks sit at the east end over the transform logic. The west end of the
row, 752.5 um wide, is the host strip with the AHB pins above it. The plan
asks for at least 300 um there, and the flow stops if the strip gets
narrower.

South row, mirrored so that the pins face up (MX), west to east:

=========================  ============  ========  ===================
Macro                      Cell          Width um  West edge um
=========================  ============  ========  ===================
History copy 0             1024x16       236.80    209.76
History copy 1             1024x16       236.80    566.88
Tap store                  512x16        236.80    923.52
Capture accumulator        1024x32       416.64    1667.04
Twiddles                   512x32        416.64    2203.68
=========================  ============  ========  ===================

The history copies and the tap store sit under the window lanes, after a
200 um strip for the scan pins. The capture SRAM and the twiddles close the
east end. Between the tap store's halo and the capture SRAM's halo lies the
clock channel, from 1200.32 to 1627.04 um. The ``clk`` pin is placed at the
middle of the south edge (1315.20 um), and the flow moves the west group
westward if that would bring the tap store's halo within 60 um of the pin,
as long as the scan strip keeps 120 um.

Note that this does not hold at 16 lanes. From the area of run synth-05 the
die would be about 2,156 um wide, so the pin would stand at 1,078 um, while
the scan strip, the west group and the clearance need 1,170 um. The flow
stops with an error there. The west group would need channels of the halos
alone (80 um) and a scan strip under 100 um.

The band between the rows runs from 387.80 to 1366.12 um, 978 um tall.

Regions
-------

Each unit has a region sized from its cell area at a stated density: 70% for
the filter as a whole and 55% for the rest. The transform is the exception
when the band is short. Revision 3's gain sums bring its cells to 226,528
um2, which is 412 um of the band at 55%, and the lane array's 2,291 um leaves
338 um after one 15 um lane channel. The transform then takes all of that
width, at 67%, and the flow stops if this would exceed the lane array's 70%.
``gcr_lp`` and ``gcr_fast`` have smaller lane arrays, so their transform
stays at 55%. The figures in this section come from run rev3-02.

==============  ==================  ==================  =========  =================
Unit            x um                y um                Density    Cell area um2
==============  ==================  ==================  =========  =================
Filter          10.1 to 2301.1      387.8 to 1388.8     70%        1,605,307
Transform       2316.1 to 2653.9    387.8 to 1388.8     67%        226,528
Solver          1200.3 to 1660.6    11.3 to 425.2       55%        104,782
Host port       10.1 to 755.8       1648.5 to 1765.3    55%        47,895
==============  ==================  ==================  =========  =================

The transform, solver and host regions are start places. The placer closes a
region that holds cells to every other cell, so the clock tree and repair
buffers would have to stand outside it (run place-01). Placement therefore
starts each of these units spread over its region and lets timing-driven
placement move the cells from there.

Lane array
----------

The filter's region is divided into ten lane groups and a spine. A group is
the four lanes that the adder tree's first stage sums: FIR lanes 0 to 3 and 4
to 7, and the four lanes of each window. It holds the lanes' registers, the
window's head register, the tree's first sum of the group, and the logic
between them. Synthesis names only registers, so the flow finds that logic by
a breadth-first search over nets of at most 12 pins from every register at
once (``flow/lane_groups.tcl``). Broadcast nets are never crossed, and logic
shared with the rest of the filter is split where the searches meet.

The groups stand in five columns of two, in the tree's order from west to
east, so that the groups of each second-stage sum (0 to 3, 4 to 7, 8 and 9)
stand side by side and the FIR lanes sit by the video inputs:

======  =====================  =====================  ==============
Column  South row              North row              x um
======  =====================  =====================  ==============
0       FIR lanes 0 to 3       FIR lanes 4 to 7       10.1 to 433.0
1       window 0               window 1               448.0 to 904.0
2       window 2               window 3               919.0 to 1372.7
3       window 4               window 5               1387.7 to 1839.8
4       window 6               window 7               1854.8 to 2302.7
======  =====================  =====================  ==============

Even windows read history copy 0 and take the south row, nearer the history
SRAMs. Odd windows read copy 1 from the north row. A column's width follows
its larger group's cell area, and the rows are 475.4 um tall. Each group
holds 142,000 to 155,000 um2 of cells, which fill its box to 72 or 73%.
Between the rows, a 50 um spine (863.2 to 913.4 um) takes the later tree
stages, the accumulator and the filter's control at 55%. Channels of 15 um
between the columns take clone copies and repair buffers.

The groups are fences through global placement only. The flow then releases
them, so that clone copies, repair buffers and the clock tree can stand among
the lanes, and legalization moves cells only locally. In route-05 the largest
lane's registers span 455 x 476 um, the size of its group's box. In route-04,
with a single start region for the whole filter, lanes spread over the whole
band and beyond (2,627 x 1,697 um for the widest).

Pins
----

===========  =====  ===================================================
Edge         Pins   Ports
===========  =====  ===================================================
West         15     ``vin_*``, ``rst_n``, within the band
East         14     ``vout_*``, within the band
North        96     ``h*``, ``irq_update``, over the host strip
South        35     ``clk`` at the middle; ``scan_*``, ``test_mode`` in
                    the scan strip
===========  =====  ===================================================

Pins are on Metal2 on the north and south edges and on Metal3 on the east
and west edges.

Power grid
----------

==========================  ======================================================
Layer                       Straps
==========================  ======================================================
Metal1                      rails of 0.44 um along every row (3.78 um pitch)
Metal5 (core)               1.0 um wide, VDD and VSS pairs every 75.6 um, 37.8 um
                            apart, along the middle of a row
Metal5 (over each SRAM)     2.0 um wide every 20 um, from 5 um above its edge
TopMetal1                   4.0 um wide, pairs every 75.6 um from 30 um; the
                            block's supply pins
==========================  ======================================================

The rails join TopMetal1 through via stacks where they cross. The core
Metal5 straps stay clear of the rails because a via stack from a rail
cannot pass a strap of the other net, and the first grid with 2 um straps
over the rails left rows of VDD unconnected. Over the SRAMs, Metal5 crosses
the Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``. ``VDD!`` covers only
the 39 um at the pin edge, so the 20 um pitch puts at least two straps across
it in either orientation. ``VDDARRAY!`` joins ``VDD``, because the block has
one supply.

Two short ``VDD`` pieces on TopMetal1 stand off the strap pitch, 4 um wide,
at x = 505.52 um (y = 370.22 to 393.75 um) and x = 863.48 um (y = 219.02 to
250.11 um). They are channel repairs that ``pdngen`` adds on its own, and no
line of ``flow/pdn.tcl`` names them. The SRAM grid draws only Metal5, and the
SRAMs' own supply pins are on Metal4. ``cut_rows`` leaves rows in the free
40 um of the channels between the two history copies (x = 486.72 to 526.56 um)
and between history copy 1 and the tap store (x = 843.84 to 883.20 um). A
``VSS`` strap crosses each of these channels (x = 493.68 and 871.68 um), but
the ``VDD`` straps stand on either side of them, and the channels' ``VDD``
rails reach no strap. ``pdngen`` therefore puts a strap of the core grid's
TopMetal1 width in the middle of each channel, with via stacks onto the
rails. Over most of the channel that strap reaches nothing else of ``VDD``.
The grid generator then builds again, removes the row slivers that it cannot
join (252 in the block, with nothing placed yet), and keeps a few rows at the
top of each channel. It redraws the strap over those rows alone, up to the
first ``VDD`` rail that runs on past the channel (y = 393.12 and 249.48 um).
The floorplan log shows the cut-off channel straps and the second build, and
the pieces stand unchanged from the floorplan DEF to the final one. The core
grid's ``-pins TopMetal1`` makes both pieces part of the ``VDD`` pin, which
has 37 shapes against 35 on ``VSS``.

They are not a fault. Each piece is the only ``VDD`` connection of the rail
pieces it lands on. We took the two pieces out of route-09's final database
(release 1.1) in memory and ran the router's ``check_power_grid``. It found
five rail pieces and 115 cell supply pins cut off, fill included, among them
spare cluster 98, a ``clk`` leaf buffer, three hold cells, five buffers and
two flops. With the pieces in, the same check finds every shape of both nets
connected. Route-09 passed DRC with the kit's main deck and its extra rules,
LVS and the drop check (signoff-07, release-02 and drc-extra-01), and the
nearest TopMetal1 shape to a piece is a ``VSS`` strap 4.2 um away.

The current path is sound but longer than elsewhere. It rises through a via
stack to the piece, comes down another onto one Metal1 rail, and runs along
that rail to the next ``VDD`` strap, 26 um away for the piece at
x = 505.52 um and 46 um for the one at x = 863.48 um. A cell in these rows can thus lie
up to 66 um of rail and three via stacks from a strap, where a cell in the
band lies at most 37.8 um of rail and one stack from one. The chip's landing
points leave the pieces out, and the sign-off's drop therefore already
includes this path. Route-05's worst ``VDD`` node lay beside the piece at
x = 505.52 um, at 1.17 mV against 36 mV (run ir-01).

One weakness remains. The pieces come from the tool's repair and not from the
script, and another version of the grid generator may draw them elsewhere or
not at all. Revision 2 holds TopMetal1 as it is, and the digest check at the
start of its stage stops on such a difference (Design review, Revision 2,
E2). The integration notes list the pieces as pins that need no connection
from the chip.

Clock tree and routing
----------------------

Both clocks get a tree of the kit's buffers (``sg13g2_buf_4``, ``_8`` and
``_16``). Liberty limits every cell to eight loads, clock cells included, so
the sink clusters hold eight. The tree builder is held to 0.2 ns of skew,
because it otherwise spends skew on the data paths and the insertion delay
must stay under 2.7 ns. The ``clk`` tree starts at the pin in the middle of
the south edge.

The tree builder puts macros on a tree of their own, balanced apart from the
registers. We therefore take the SRAM clock pins off their nets before the
tree is built, and afterwards hang each one on a copy of the nearest leaf
buffer of its own tree (the root tree, the capture gate's or the transform
gate's), driven from the same net as that leaf. A parent net that already
has eight loads is passed over. Each SRAM then sees the latency of the
registers at its pins. The kit's clock gate has a single drive strength, so
a gate must drive one tree buffer within 20 um of it, or the flow puts a
``sg13g2_buf_16`` beside it.

The figures below are from run route-09, rebuilt as route-10, on the routed
database, extracted as the sign-off does (run corr-01) and timed with the
constraints' 5% derates, one corner in each session (``make check-insertion``).

============================  ==========  ==========  ==========
Insertion delay of ``clk``    slow        typical     fast
============================  ==========  ==========  ==========
Latest register clock pin     1.953 ns    1.244 ns    0.848 ns
Earliest register clock pin   1.754 ns    1.106 ns    0.738 ns
SRAM clock pins               1.804 to    1.130 to    0.754 to
                              1.935 ns    1.221 ns    0.822 ns
============================  ==========  ==========  ==========

At the slow corner the latest pins are the capture SRAM's read data
registers, and the earliest are FIR lane registers and spare flops at the
west end. Route-06 read 2.036, 1.295 and 0.875 ns at the latest pin.

In route-09 the tree builder made 5,303 buffers on up to 11 levels for
``clk`` and 63 on 4 levels for ``hclk`` (route-06: 5,579 in all, 55 of them
on ``hclk``). After the tree, we set
``clock_tree_built``, read the constraints again so that the port budgets
follow the mean clock arrival, and repair setup with a margin of 0.3 ns and
hold with 0.03 ns, or 0.1 ns at the SRAM inputs. Route-04 also held every
data net to a slew of 0.6 ns, because the sign-off read long nets with slower
edges up to 0.9 ns worse than the flow did. That cost about 32,000 buffers.
From route-05 on, the flow reads wires as the sign-off does (run corr-01),
the broadcast registers are copied by placed cluster and the lanes stay in
their groups, so the blanket target is gone and repairs keep a fifth of the
Liberty slew and load limits in hand.

Signals are routed on Metal2 to Metal5. The global router keeps back 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for the detailed router.
In route-03 no gcell edge was over its track count, while 23,818 edges used
part of that reserve, most of them in the east half of the lane array. The
detailed router ended with no violation and no antenna violation.

In the sign-off run on route-03 (signoff-02), both supply nets pass the grid
check with every shape connected, and the static drop at the workload's power
is 0.69 mV on VDD (0.06%) and 0.57 mV on VSS (0.05%), against the
specification's 3%. That run feeds each net over all its TopMetal1 pins (37
for VDD, 35 for VSS), so the figure leaves out the chip's own grid above the
block.

Spare cells
-----------

The block carries spare cells so that a fault found after tape-out can be
fixed by a change of metal and via masks alone. ``flow/spares.tcl`` adds them
after global placement, before the scan chains are stitched, so that
legalization moves only a few neighbours. Each cluster holds the mix below.

====================  ======================  =====  ==========================================
Type                  Cell                    Count  Why
====================  ======================  =====  ==========================================
Inverter              ``sg13g2_inv_2``        2      polarity fixes, the most frequent late
                                                     change, and a second inverter to build
                                                     any two-input function with the gates
NAND2, NOR2           ``sg13g2_nand2_2``,     2, 2   gating a term in or out of a condition
                      ``sg13g2_nor2_2``
Multiplexer           ``sg13g2_mux2_2``       1      choosing between two sources, such as a
                                                     missed bypass or a wrong select
AND-OR                ``sg13g2_a21o_2``       1      adding a term to an enable
Exclusive or          ``sg13g2_xor2_1``       1      compares, parity and an inverter under
                                                     control; the library has only this drive
Buffer                ``sg13g2_buf_8``        1      a new load far away, or the way back for
                                                     the exclusive or
Scan flop with reset  ``sg13g2_sdfrbpq_1``    1      a missed pipeline stage or state bit; the
                                                     design's own scan flop
Tie-low, tie-high     ``sg13g2_tielo``,       3, 1   one tie-low for every eight inputs, one
                      ``sg13g2_tiehi``               tie-high for the flop resets
====================  ======================  =====  ==========================================

The gates are of the 2x drive, because a spare usually drives a longer wire
than the cell it replaces. Every gate input and each flop's data pin is tied
low, and each flop's reset high, through the cluster's own tie cells, so a
metal-only change only cuts and reconnects wires. Outputs stay open. The
gates, the ties and the tie nets are ``dont_touch`` from the start, so that
repair, resizing and buffer removal leave them alone. The flops are left
free until the clock tree is built, because a flop that may not be touched
stops the tree builder, and are ``dont_touch`` from then on.

Each flop takes its domain's clock from the tree: clusters in the host strip
carry one flop on ``hclk`` and one on ``clk``, all others one on ``clk``. A
spare flop's reset is tied inactive rather than taken from its domain's
reset. A spare holds no state that matters until a change uses it, and the
tie keeps the reset nets' loads, recovery timing and the crossing check
exactly as in the design. A change that needs a reset reconnects the pin to
a nearby net of its domain's reset, which reaches flops all over the core.
The spare flops are stitched into the scan
chains like any other flop, so a change that uses one connects only its data
input and output and leaves the chain whole. A spare flop then also gets
stuck-at coverage through the chain.

Clusters stand on a regular grid of 220 um, starting half a pitch inside the
core, wherever two rows of 34 um fit clear of the macros' halos. The host
strip and the solver, where late fixes are most likely (the host port and its
crossing, the solver's control), take a grid of half that pitch, and the
filter's control spine, which runs between two rows of the grid, takes a line
of clusters at the full pitch. The flow then samples every row every 10 um
and puts a further cluster at each point still beyond the reach below, less
the cluster's own extent. In route-09 that added 18 clusters, in the channels
between macros and along the core's edges.

We derive the reach from the delay that one detour may add. A spare at a
Manhattan distance *d* from the logic that it repairs adds up to *d* of wire
on the net into it and *d* on the net out. Metal2 to Metal5 carry 0.173 fF/um
in the platform's correlated values, 0.194 fF/um with the slow corner's 1.12
spread, and 2.07 ohm/um. At the slow corner the 2x gates of the mix and the
flop slow down by at most 4.6 ns/pF of load (``sg13g2_nor2_2`` at a 0.17 ns
input slew), and we take the same for the design's driver into the spare. The
detour then adds 9.2 ns/pF x 0.194 fF/um x *d* = 1.79 ps/um x *d*, and the
wires' own delay, 0.0004 ps/um2 x *d* squared. We allow 0.5 ns for it, so
that a path at the worst slack of any region at sign-off (+0.862 ns in
signoff-06) keeps more than 0.3 ns for the fix's own gates. That gives 264
um, which we round down to a reach of 250 um. The exclusive or, at 9.1 ns/pF,
drives the way back through the cluster's buffer (0.55 ns/pF and about
0.1 ns of its own), which stays within 0.4 ns at 250 um.

``make report-spares`` lists the spares by type and region and the largest
distance from any row to the nearest spare of each type, from cell centre to
cell centre, with every row sampled each micron. It fails on a spare input
that is floating or not tied, on a cluster short of a type of the mix, and
on a type beyond the reach (for the ``hclk`` flop, beyond the reach of any
row of the host strip). ``make check-report-spares`` cuts one NAND input from
its tie and removes one cluster's exclusive or in a copy of the database, and
passes only if the report fails on both. On route-09, whose spares stand
exactly where route-07's do:

==========  ====  ======  =====  =====  =========  =====  =====  ========
Type        Host  Solver  Spine  Lanes  Transform  Other  Total  Reach um
==========  ====  ======  =====  =====  =========  =====  =====  ========
inv         14    32      20     108    12         28     214    224.4
nand2       14    32      20     108    12         28     214    227.6
nor2        14    32      20     108    12         28     214    235.9
mux2        7     16      10     54     6          14     107    240.6
ao21        7     16      10     54     6          14     107    232.7
xor2        7     16      10     54     6          14     107    228.8
buf         7     16      10     54     6          14     107    227.8
flop_clk    7     16      10     54     6          14     107    235.3
flop_hclk   7     0       0      0      0          0      7      161.0
==========  ====  ======  =====  =====  =========  =====  =====  ========

The 107 clusters hold 1,612 cells and 24,330 um2, 1.13% of the routed
standard-cell area of 2,148,197 um2. "Other" counts the clusters by the
macro rows, in the channels and along the core's edges.

Checks
------

``make check-floorplan`` runs ``flow/check_floorplan.tcl`` on the floorplan
and on the placed database. It holds them to the outline (aspect 1.5,
utilization 62% within one point on the floorplan), the macro count,
orientation, placement status and halos, the absence of cells inside a halo,
the edge of every pin and the clock pin's place, the routing layers, the
supply pins on TopMetal1 and nothing on TopMetal2, the scan swap (no plain
flop left, every scan enable connected) and the flow's own settings. It also
measures the host strip against its least width, the clock pin's clearance
from the south row's halos, that no macro stands within three halos in front
of another's pin edge, that every SRAM's ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pin on Metal4 is crossed by a Metal5 strap of its supply, and on the
floorplan that no lane group overlaps the transform's region. On the placed
database it traces the 16 chains from ``scan_in`` to ``scan_out``.

We saw the check fail twice: on the first floorplan of place-04, whose macros
had no halo in the database (``macros/halo`` missed eight times), and on a
copy of the place-09 floorplan with the spectrum SRAM mirrored to MX
(``macros/orientation`` missed). Both times the script exited with 1.

Derivative gcr16
----------------

``gcr16`` is the same block at ``LANES`` = 16, with one history copy and a
256x16 tap store, so it carries seven SRAMs. It runs the common flow with
``DESIGN=gcr16`` (``make place DESIGN=gcr16`` and so on) in ``build/gcr16``.
Its settings and floorplan stand in ``flow/gcr16``, and the other stages and
checks are the common scripts. The clock tree and the ECO round needed no
script of their own: the common ones read the block's settings, and the
make include would take a ``flow/gcr16/cts.tcl`` or ``eco.tcl`` if one were
added. ``gcr16/layout.mk`` adds the targets for its views, own checks and
scan shift run.

Outline
~~~~~~~

The outline follows ``gcr``'s rule: the standard cells with scan and the
macros fill 62% of the core, the die is 1.5 times as wide as tall, and the
margin is 10 um. The RTL was frozen at commit ec82d95, and its synthesis
(43,961 cells) gave the area below. The outline is fixed in
``flow/gcr16/config.tcl``. The only RTL change after the freeze (7bf2c3c,
an unsigned cast of the history read index) gives the same netlist.

At the freeze ``gcr16``'s outline is 2112.39 um wide and 1408.26 um tall,
and the sign-off reports ``die_area_um2`` = 2.97479e+06 (gcr16-signoff-06).
These three figures are the outline that a locked goal can hold.

================================  ======================
Item                              Value
================================  ======================
Standard cells with scan          928,962 um2
Macros (seven SRAMs)              872,015 um2
Core at 62%                       2,904,801 um2
Die                               2112.39 x 1408.26 um
Die area                          2.975 mm2
Core                              2091.84 x 1383.48 um
Core origin                       (10.08, 11.34) um
Rows                              366 of 4358 sites
Utilization at the outline        62.23%
================================  ======================

The cells came out above the plan's estimate of 0.80 to 0.90 mm2, so the
core is some 20 um wider than the plan's range of 2,010 to 2,070 um. Every
row below still fits with room to spare.

Macro rows
~~~~~~~~~~

A core about 2,090 um wide cannot hold ``gcr``'s rows with 120 um channels,
so neighbours in a row stand 80 um apart, the two halos. No macro is stacked
on another, because each SRAM has its pins along one long edge, and that edge
faces the band. North row, pins facing down (R0), from the east edge:

=========================  ============  ========  ============
Macro                      Cell          Width um  West edge um
=========================  ============  ========  ============
Inverse spectrum           1024x64       784.48    324.00
FFT bank 0                 1024x32       416.64    1188.48
FFT bank 1                 1024x32       416.64    1685.28
=========================  ============  ========  ============

The row is 1,777.76 um wide, and the host strip west of it is 313.9 um, where
the plan asks for at least 150 um. South row, pins facing up (MX):

=========================  ============  ========  ============
Macro                      Cell          Width um  West edge um
=========================  ============  ========  ============
Capture                    1024x32       416.64    70.08
History copy 0             1024x16       236.80    566.40
Tap store                  256x16        236.80    1368.48
Twiddles                   512x32        416.64    1685.28
=========================  ============  ========  ============

The west group starts after a 60 um strip for the 34 scan pins. The scan
pins take the whole strip up to the capture SRAM's edge, because the halo
leaves only 20 um of the strip to the sites. The capture SRAM sits under the
FIR lanes and the history copy under the west end of the windows. The east
group ends at the east edge, with the tap store beside the solver. The clock
channel between the halos runs from 843.20 to 1328.48 um, and the ``clk`` pin
at the middle of the edge (1056.00 um) stands 212.8 um from the west halo and
272.5 um from the east one. The band between the rows runs from 387.80 to
1018.36 um, 630.6 um tall.

Soft blockages cover only the 80 um gaps. The clock trunk has a corridor 40 um
wide up the middle of the channel, from the core's edge to the band, held by a
partial blockage of 10%. The legalizer treats it as full, so it stays free of
cells and fill, and the trunk's buffers stand at its edges. Before the
corridor, 371 solver cells stood there (run gcr16-route-01).

Regions and lane groups
~~~~~~~~~~~~~~~~~~~~~~~

The regions are sized as for ``gcr``: 70% in the lane array and 55% for the
rest. The solver takes the channel on both sides of the corridor, which holds
its cell area at 55% (157,700 um2 against 167,600 um2), so it needs none of
the band. Its region is two boxes, and placement starts its cells spread over
both in proportion to their area.

==============  ====================  ==================  =========  =============
Unit            x um                  y um                Density    Cells um2
==============  ====================  ==================  =========  =============
Lane array      10.1 to 1465.6        387.8 to 1018.4     70%        642,445
Transform       1699.1 to 2101.9      387.8 to 1018.4     55%        139,711
Solver          843.2 to 1036.0 and   11.3 to 387.8       55%        86,757
                1076.0 to 1328.5
Host port       10.1 to 284.0         1083.0 to 1394.8    55%        46,980
==============  ====================  ==================  =========  =============

The 16 lanes form four groups of four in two columns: FIR lanes 0 to 3 and 4
to 7 at the west end by the video inputs, then window 0 in the south row over
the history copy, and window 1 in the north row. Both windows read the one
copy. The spine between the rows (678.9 to 727.3 um) takes the two tree
stages, the accumulator and the filter's control.

Power grid
~~~~~~~~~~

The grid is ``gcr``'s. The SRAM grid's Metal5 straps stand every 20 um, well
under the 110 um at which a fixed pitch could miss the supply pins of the
118.78 um tall tap store. The floorplan check finds all 728 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pin shapes of the seven SRAMs crossed by a strap
of their supply.

``gcr16`` has two short TopMetal1 pieces too, one on each net, made by the
same channel repair of the grid generator as ``gcr``'s (Power grid above).
They stand at the west edge, ``VDD`` at x = 17.60 um (y = 370.22 to
393.75 um) and ``VSS`` at x = 24.44 um (y = 370.22 to 393.34 um). The
capture SRAM stands at x = 70.08 um, east of the 60 um scan strip, and its
40 um halo leaves row pieces 19.68 um wide between the core edge and the
halo (x = 10.08 to 29.76 um). The first core straps lie east of them
(``VSS`` at x = 40.08 um, ``VDD`` at 77.88 um), so those rails reach no
strap. The generator draws a strap of each net inside the strip, removes
the 97 row pieces below y = 378.00 um that it cannot join, and keeps the
three rows at y = 378.00, 381.78 and 385.56 um under the first full row.
The ``VDD`` piece lands on the rails at y = 378.00, 385.56 and 393.12 um
and the ``VSS`` piece at 381.78 and 389.34 um, and the rails at 389.34 and
393.12 um run the whole core width, so the pieces join the three short rows
to the rest of the grid. The lowest 7.8 um of each piece carries no via.

The pieces feed 15 of the 32 scan port buffers and three fill cells in those
rows. With their via stacks taken out of gcr16-route-02's final database in
memory, the router's ``check_power_grid`` finds the ``VDD`` rails at
y = 378.00 and 385.56 um cut off with 18 cell supply pins and the ``VSS``
rail at 381.78 um with 12. With the pieces in, every shape of both nets is
connected. A rebuild of the grid step alone on a copy of the floorplan
database (grid-01) gives the same two pieces, and none once the three rows
are removed as well. The pieces stay, as ``gcr``'s do, and carry no landing
point.

Because no rows remain under the capture SRAM's halo, the 32 scan port
buffers stand about 380 um north of their pins on the south edge, in and
just above those short rows. The shift budgets hold them (shift setup
+1.507 ns in gcr16-signoff-06), and nothing checks the distance itself.

Results
~~~~~~~

The figures come from run gcr16-route-02 (commit e2f0234), timed at
placement on estimated wires and after the ECO round on the flow's own
extraction, one corner and one mode in each session.

==================================  =====================  =====================
Item                                Slow                   Fast
==================================  =====================  =====================
Setup slack at placement            0.720 ns
Setup slack, functional mode        0.698 ns               4.345 ns
Hold slack, functional mode         0.309 ns               0.088 ns
Setup slack, scan shift             1.535 ns               6.617 ns
Hold slack, scan shift              0.309 ns               0.088 ns
``clk`` insertion delay             1.874 ns               0.807 ns
==================================  =====================  =====================

The insertion delay at the typical corner is 1.195 ns, against the cap of
2.7 ns. The detailed router ended with no violation. Global routing left no
gcell edge over its track count, and 31 edges used part of the reserve. The
sign-off's own slack, electrical and clock checks on the same database
(gcr16-signoff-02) passed, with 0.716 ns of setup and 0.088 ns of hold. Its
placement, macro, grid, routing, antenna and constraint checks
(gcr16-signoff-03), its DRC and LVS (gcr16-signoff-04, without the deck's
extra rules or density), and its power, static drop, corners and rebuilt
views (gcr16-signoff-05) passed as well. The drop is 0.047% on ``VDD`` and
0.034% on ``VSS`` at 32.2 mW. The function, equivalence, crossing and record
items were not run in those partial runs. The whole sign-off
gcr16-signoff-06 on a clean rebuild of commit ``7881eca`` then passed every
item (``SIGNOFF PASS gcr16: 30 passed``), with the same setup and hold.

Every SRAM's read registers sit at its pin edge, and the read paths keep
their setup slack at the slow corner on the flow's extraction:

=========================  ==============  ===============
SRAM                       Read to flop    Into the SRAM
=========================  ==============  ===============
Capture                    0.750 ns        7.153 ns
History copy 0             0.833 ns        7.163 ns
Tap store                  2.774 ns        7.219 ns
FFT bank 0                 0.704 ns        5.241 ns
FFT bank 1                 0.936 ns        5.264 ns
Inverse spectrum           0.698 ns        7.046 ns
Twiddles                   1.526 ns        7.321 ns
=========================  ==============  ===============

=================================  ==========  ==========  ==========
Cells by unit                      Synthesis   Placement   Final
=================================  ==========  ==========  ==========
Filter                             28,067      26,931      26,858
Transform                          9,921       9,886       9,775
Solver                             3,336       3,262       3,260
Host port                          1,972       1,889       1,873
Capture                            614         699         695
Video input                        17          17          17
Top level, buffers, tree, spares   34          7,914       11,932
Total                              43,961      50,598      54,410
=================================  ==========  ==========  ==========

The final count leaves out fill. The plan expected about 45,000 synthesized
and 55,000 placed cells. After placement and repair the cells and macros fill
66.6% of the core.

The stage slack of the filter pipeline is judged on the placed database too,
with ideal clocks, because the tree is split over two stages at 16 lanes. On
the first placed database (gcr16-place-01, before the corridor) the spread was
1.004 ns, 4 ps over the limit, and on gcr16-route-02 it is 0.934 ns at
placement and 0.520 ns on the routed database.

==============  ================  ================  ================
Stage           place-01, placed  route-02, placed  route-02, routed
==============  ================  ================  ================
multiply_1      1.752 ns          1.701 ns          1.738 ns
multiply_2      1.138 ns          1.403 ns          1.496 ns
tree_1          1.459 ns          1.572 ns          1.575 ns
tree_2          0.748 ns          0.767 ns          1.219 ns
accumulator     1.593 ns          1.365 ns          1.599 ns
Spread          1.004 ns          0.934 ns          0.520 ns
==============  ================  ================  ================

The second tree stage adds the four first sums in 46 cells of carry logic,
about 7.5 ns of gates with little wire, so the placement cannot shorten it.
Its margin to the limit at placement is small.

Checks
~~~~~~

``make gcr16-checks`` runs the floorplan check on the floorplan and the
placed database, the stage slack at placement, the insertion delay at three
corners, the stage slack and utilization on the final database, the view
check, the spare report and its fault check, the reset report, the floorplan
check on an outline that is too small and on a faulty floorplan, and the scan
shift run. On
gcr16-route-02 every one passes but the view check.

* ``make gcr16-check-floorplan-small`` draws the floorplan again on a die of
  1938 x 1292 um. The check then fails on the host strip (139.7 um), the
  utilization (73.95%) and the lane groups overlapping the transform, and the
  target passes only on that failure.
* ``make gcr16-check-floorplan-fault`` stacks the tap store on the history
  copy, puts the ``clk`` pin inside the history copy's halo and removes the
  Metal5 straps over the history copy, in a copy of the floorplan. The check
  fails there on the pin edges, the clock channel and the SRAM straps, and the
  target passes only if it fails on all three.
* The slow timing view misses the view check on one arc (``haddr[1]``, 12 ps
  against the tolerance of 10 ps), the same cause as ``gcr``'s listed miss.
  The fast view passes.
* The spare report finds 60 clusters, 906 cells and 1.31% of the standard
  cell area, every type within 250 um of every row. The share is above
  ``gcr``'s 1.13%, because the dense grid over the host strip and the solver
  covers a larger part of the smaller core.
* The scan shift run passes all 16 chains, 626 or 627 flops on each ``clk``
  chain and 328 on the ``hclk`` chain. Since release 1.3 it simulates
  ``gcr16``'s netlist under its own top name, with the chain count of its
  report (signoff-10).

The picture shows gcr16-route-02's final database (``make gcr16-picture``),
whose DEF signoff-10 rebuilt with the same digest.

.. image:: images/gcr16_layout.png
   :alt: gcr16 layout with cells coloured by unit

Low-power implementation gcr_lp
-------------------------------

``gcr_lp`` runs the common flow with ``gcr``'s floorplan and settings
(``make DESIGN=gcr_lp finish``), in release 1.1's outline with the same
macro places, regions, lane groups, spare grid, video reset tree, scan
stitching and power grid. ``flow/gcr_lp/config.tcl`` changes three things.

* Pins. Every signal pin is placed where release 1.1's committed abstract
  (``views/gcr.lef``) has it, layer and rectangle, in place of the pin
  placer's choice inside each edge's band. The first layout of the lane
  pipeline alone (gcr_lp-lane-01) had 29 of 162 pins elsewhere on their
  edges, because the placer follows the new netlist's placement.
  ``make gcr_lp-check-pins`` compares the final DEF with that abstract to
  the database unit, supplies included, and its fault run must see a pin
  moved by one track, a pin on another layer, a missing pin and a cut-off
  file fail.
* Filter stages. The stage-slack report takes one multiplier stage, from
  the operand registers to the lane product.
* Clock tree. Sink clusters span 120 um in place of 60 um, on two-drive leaf
  buffers, with a clock-pin slew aim of 0.18 ns. A leaf of eight registers
  is some 35 fF, which the two-drive buffer turns in about 0.13 ns at the
  slow corner, above the libraries' 84 ps aim. The tree builder takes at
  most twice its aim, and 139 ps at the slow corner reads about 85 ps at the
  typical one, under the sign-off's 150 ps on clock pins. The settings are
  those of trial-cts-leaf.

Each new clock gate drives one tree buffer beside it, as the existing gates
do, and its subtree is built and balanced with the rest. On gcr_lp-route-03
the own checks give these figures.

===================================  =========================  =========================
Check                                gcr_lp-route-03            Limit
===================================  =========================  =========================
``clk`` insertion, slow, typ., fast  2.288, 1.452, 0.978 ns     2.7 ns
Stage-slack spread, placed, routed   0.440 ns, 0.359 ns         1.0 ns
Utilization after routing            64.04%                     61% to 70%
Utilization at the floorplan         59.57%                     62% +/- 1% (missed)
Spares                               107 clusters, 1,612        every row within 250 um
                                     cells, 1.22% of the cell   of a free spare of each
                                     area                       type
Video reset tree                     3,153 buffers, deepest     as planned
                                     chain 9, spread 0.186 ns,
                                     removal slack +0.757 ns
Scan                                 16 chains, 19,023 flops    balanced, ``hclk`` alone
Pins                                 162 at release 1.1's       all
                                     place, edge and layer
===================================  =========================  =========================

The utilization at the floorplan misses the requirements' 62% because the
outline is release 1.1's, sized for ``gcr``'s cells, and ``gcr_lp`` has
1,473 fewer flops in its lanes. The core is not shrunk, since the block
must stay a drop-in, and the design is not padded, so the miss is listed in
``signoff/pending``.

The first full layout (gcr_lp-route-01) found the video reset net with a
single load, an inverter pair that synthesis had shared with enables that
took the reset as data, and built no tree on it (37 buffers deep, 2.78 ns of
spread). The enables are now set by the reset instead (specification, Clock
gates), and the tree is built as for ``gcr``.

Revision 3's synthesis buffered the video reset with an inverter pair again,
on ``gcr`` and ``gcr_lp``, this time with nothing but reset pins behind it,
and the tree was again built to the pair's input alone (rev3-02). The tree
script now folds synthesis's buffers and inverter pairs on the root net into
the tree, so the tree drives every reset pin itself. An inverter that has a
load which would see the reset inverted stays, as a load of the tree, and
the reset root check then reports it.

The picture shows gcr_lp-route-03's final database (``make
gcr_lp-picture``).

.. image:: images/gcr_lp_layout.png
   :alt: gcr_lp layout with cells coloured by unit

Speed grade gcr_fast
--------------------

``gcr_fast`` runs the common flow with ``gcr_lp``'s floorplan and settings
(``make DESIGN=gcr_fast finish``) and the constraints of
``constraints/gcr_fast``, in release 1.1's outline, pins and macro places.
``flow/gcr_fast/config.tcl`` adds the three read measures of the
specification (SRAM read budget) and one placement setting. Each measure was
laid out alone on top of the last, and ``make gcr_fast-measure
MEASURES=...`` builds any of them again with the same result
(runs/gcr_fast-01.rst).

* Read registers. After global placement each SRAM read register is set in
  front of the pin that loads it, at the halo's edge, in as many rows as the
  pin pitch needs, before cloning and scan stitching.
* SRAM clock pins. Each takes an eight-drive buffer of its own, or a
  sixteen-drive one where the slew at placement exceeds 40 ps.
* SRAM clock lead. After the tree is built and the constraints are read
  again, each SRAM's clock buffer moves up its tree by buffered nets until
  the SRAM leads its read registers by its input setup slack less 1.0 ns, at
  most 0.5 ns, and never past a clock gate. ``4_cts_sram_lead.rpt`` lists
  each SRAM's lead, levels and net.
* Placement repair. Placement repairs register paths to 0.6 ns with the SRAM
  reads set aside. On route-04 the placed estimate read the adder tree's
  second stage at +0.476 ns and its third at +1.517 ns, a spread of 1.04 ns,
  although the routed spread was 0.27 ns. Repair to 0.6 ns at placement
  brings the placed spread to 0.18 ns. Without the SRAM reads set aside, the
  reads, which repair cannot shorten, stop it early and the spread grew to
  1.63 ns (trial gcr_fast-margin-01).

On gcr_fast-route-05 the own checks give these figures.

===================================  ===========================  =========================
Check                                gcr_fast-route-05            Limit
===================================  ===========================  =========================
``clk`` insertion, slow, typ., fast  2.316, 1.477, 1.007 ns       2.7 ns
Stage-slack spread, placed, routed   0.178 ns, 0.401 ns           1.0 ns
Utilization after routing            64.41%                       61% to 70%
Utilization at the floorplan         59.69%                       62% +/- 1% (missed)
Spares                               107 clusters, 1,612          every row within 250 um
                                     cells, 1.21% of the cell     of a free spare of each
                                     area                         type
Video reset tree                     3,154 buffers, deepest       as planned
                                     chain 10, spread 0.173 ns,
                                     removal slack +0.784 ns
Reset root                           17,665 reset pins, no        reset pins and tree
                                     other load                   buffers only
Scan                                 16 chains, 19,028 flops      balanced, ``hclk`` alone
Pins                                 162 at release 1.1's         all
                                     place, edge and layer
===================================  ===========================  =========================

The utilization at the floorplan misses 62% for ``gcr_lp``'s reason and is
listed in ``signoff/pending``.

The picture shows gcr_fast-route-05's final database (``make
gcr_fast-picture``).

.. image:: images/gcr_fast_layout.png
   :alt: gcr_fast layout with cells coloured by unit
