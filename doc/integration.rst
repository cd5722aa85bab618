Integration notes
=================

Payette-GCR is a flat hard block for the video decoder in IHP SG13G2. It
takes the front end's samples on its west edge, gives the cancelled samples
to the comb filter on its east edge, and is programmed over AHB-Lite from the
north. The clock, scan and test pins are on the south edge. The block holds
eight single-port SRAMs and 226,186 placed cells with fill, spare cells
included (rev3-02).

Revision 3 (``ID[7:0]`` 0x03) is the delivered revision of every level, and
release 1.6 (commit ``44810e1``, signed off by release-07) carries it.
Every figure below names the run that gave it. The layouts are those of
rev3-02 (``gcr16``'s laid out again with release 1.3's pins), and the
sign-off figures come from signoff-13 and signoff-14, the recorded sign-offs
of those layouts, which release-07 repeated within 2%. Releases 1.1 to 1.5 are earlier
releases: revision 1 and revision 2 of ``gcr``, and the first ``gcr16``,
``gcr_lp`` and ``gcr_fast``. Their figures belong to their run records and
do not describe the delivered block. The few that these notes still quote
are named as an earlier release's.

Revision 3's ``gcr`` is a new layout in release 1.1's outline, with release
1.1's supply grid and every signal pin at release 1.1's place, edge and
layer. Its cells, placement, clock tree and timing are its own, so a chip
takes its views from ``views/rev3``. ``views/gcr.lef`` stays release 1.1's
abstract, because it is the pin reference that ``gcr``, ``gcr_lp`` and
``gcr_fast`` keep. The timing models beside it are release 1.1's, and those
of ``views/rev2`` are revision 2's. Neither may stand in for revision 3's.

The 16-lane block ``gcr16``, the low-power block ``gcr_lp`` and the speed
grade ``gcr_fast`` are revision 3 too, each in a layout of rev3-02 with views
of its own (``gcr16``'s with release 1.3's pins, laid out again after
rev3-02). The last three sections give what differs for a chip that uses
one of them.

Outline and layers
------------------

==========================  ===================================================
Item                        Value
==========================  ===================================================
Die                         2664.165 x 1776.110 um (4.732 mm2), origin at the
                            lower left corner
Aspect ratio                1.5, wider than tall
Core                        2643.84 x 1753.92 um at (10.08, 11.34) um
Signal routing              Metal1 to Metal5
Supply grid                 Metal1 rails, Metal5 and TopMetal1 straps
TopMetal2                   not used by the block, free for the chip
Utilization (rev3-02)       63.98% of the core at the floorplan, cells with
                            scan and macros, and 69.60% routed, fill left out
==========================  ===================================================

The outline is release 1.1's and was fixed at RTL freeze. Revision 3's
larger transform therefore raises the utilization at the floorplan above
the 62% that the outline was sized for, a listed miss of rev3-02.

The abstract obstructs the whole outline on Metal1 to Metal5 and TopMetal1.
The chip may route over the block on TopMetal2 only.

Pins
----

Every signal pin is a 0.2 x 0.72 um rectangle at the die edge. Positions are
the pin centers along the edge, measured from the die origin. rev3-02 places
every signal pin from release 1.1's abstract. The pin check finds all 162
pins of its final DEF, supplies included, at release 1.1's place, edge and
layer, and its abstract in ``views/rev3`` gives each pin exactly.

=====  ======  ==================================================  ===============
Edge   Layer   Pins                                                Along the edge
=====  ======  ==================================================  ===============
West   Metal3  ``vin_field_start``, ``vin_ref_line``,              1252.9 to
               ``vin_line_start``, ``vin_strobe``,                 1388.9 um
               ``vin_data[9:0]``, ``rst_n``
East   Metal3  ``vout_data[9:0]``, ``vout_ref_line``,              732.9 to
               ``vout_line_start``, ``vout_strobe``,               1067.2 um
               ``vout_field_start``
North  Metal2  ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``,   10.1 to
               ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,        756.0 um
               ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
               ``hready``, ``hreadyout``, ``hrdata[31:0]``,
               ``hresp``, ``irq_update``
South  Metal2  ``scan_in[15:0]``, ``scan_out[15:0]``,              10.1 to
               ``test_mode``, ``scan_en``                          169.4 um
South  Metal2  ``clk``                                             1332.0 um
=====  ======  ==================================================  ===============

``hburst``, ``hprot`` and ``htrans[0]`` are not read (the slave takes single
word transfers), and their pins sit together at the west end of the north
edge. In rev3-02 every other input drives one cell beside its pin, a buffer
or on ``vin_data[7]`` a hold delay cell, and three video inputs also have an
antenna diode. Every output is driven by one buffer.

Supplies
--------

The block has one supply pair. Its supply pins are the vertical TopMetal1
straps of its grid, 4 um wide, which run the height of the core from
y = 11.1 to 1765.5 um. rev3-02's abstract has exactly release 1.1's supply
shapes.

======  ========  ======================================  =====================
Net     Straps    Strap centers                           Pitch
======  ========  ======================================  =====================
VSS     35        x = 40.08 + 75.6 k um, k = 0 to 34      75.6 um
VDD     35        x = 77.88 + 75.6 k um, k = 0 to 34      75.6 um
======  ========  ======================================  =====================

``VDD`` also has two short TopMetal1 pieces, 31 and 24 um long, at
x = 863.48 and 505.52 um. They are part of its pin but need no connection
from the chip.

We assume that the chip's grid lands on these straps from TopMetal2 as
follows:

* TopMetal2 straps 10 um wide run east to west across the block, ``VDD`` and
  ``VSS`` alternating, so that each net has a strap every 180 um.
* In block coordinates the ``VDD`` straps lie at y = 45 + 180 k um and the
  ``VSS`` straps at y = 135 + 180 k um (k = 0 to 9).
* Each TopMetal2 strap joins every TopMetal1 strap of its own net that it
  crosses, through TopVia2. That gives 350 landing points on each net.

We chose 10 um straps at 180 um per net so that the two nets take 20 um of
every 180 um and leave about nine tenths of TopMetal2 to the chip's own
wiring, while no point of a block strap lies more than 90 um from a landing
point. At 0.0145 ohm per square (technology LEF), such a strap has
1.45 mohm per um. A chip that lands differently must repeat the drop
analysis with its own points.

The landing points are the ``[power]`` sources of the block's sign-off
configuration. They are written by ``make power-sources`` from the TopMetal1
straps of the final database, and hold for any placement, because the grid
does not follow the cells.

===============================  ============  ============  ======  ==================
Static drop, fed                 ``VDD``       ``VSS``       Limit   Run
===============================  ============  ============  ======  ==================
at the 350 landing points, in    1.39 mV,      0.44 mV,      3%      signoff-13
the whole sign-off               0.116%        0.037%                (rev3-02)
the same, release 1.1            0.51 mV,      0.43 mV,      3%      signoff-07
                                 0.042%        0.036%                (route-09)
===============================  ============  ============  ======  ==================

Revision 3's drop on ``VDD`` is nearly three times release 1.1's. Its worst
point lies among the host port's table registers near the north edge, at
(744, 1671) um.

The drop is the block's own, from the landing points down, at the power of
the sign-off's workload (66.66 mW in signoff-13). The chip's TopMetal2 grid, its pads
and the package add their own drop, so the chip must hold the sum of its
share and the block's 3% within its total budget. The drop over fewer
landing points was studied on release 1.0's layout (ir-02) and is not
repeated for revision 3.

Power by phase
--------------

The sign-off's workload is compressed: its taps stay at zero for more than
half the run, and it captures the reference line in every field where a
receiver captures about 1% of its samples. A chip's budget should therefore
take the phases rather than the whole-run figure. Filtering only is
a receiver's steady state, with adapted taps and the capture, transform and
solver idle. The adapted phase adds back-to-back captures and updates, and
bounds what the block draws while it adapts. The zero-tap phase runs from
reset to the first non-zero taps, with the table loads, two captures, the
window placement and the first update.

On revision 3 the sign-off's whole workload draws 66.66 mW on ``gcr``
(signoff-13) and 31.18 mW on ``gcr16`` (signoff-14) at the typical corner,
with 0.03 and 0.02 mW of leakage.

The phases have not been measured on revision 3's layouts. The table gives
them for the earlier releases, revision 2 of ``gcr`` (release 1.2) and
release 1.3's ``gcr16``, as a guide to their ratios only.

=========================  ==============  ==============  ==================
Phase (typical corner,     ``gcr``,        ``gcr16``,      Run
108 MHz)                   release 1.2     release 1.3
=========================  ==============  ==============  ==================
whole workload             67.96 mW        32.19 mW        release-04, and
                                                           power-01, power-02
zero taps                  57.94 mW        27.95 mW        power-01, power-02
adapted                    82.89 mW        38.29 mW        power-01, power-02
filtering only             76.97 mW        32.91 mW        power-01, power-02
=========================  ==============  ==============  ==================

Every power figure is the sign-off's power check on a final layout over the
workload run or a window of it (Payette-GCR verification, Workload phases),
with parasitics extracted and activity from a simulation without cell
delays, so glitch power is not counted. On release 1.2 about half of the
block's power was in the clock network, 39 to 44 mW with the flops' clock
pins, and it is drawn as long as ``clk`` runs, whatever the video.

Clocks
------

=========  ==========  ============  =====================  ==================
Clock      Frequency   Pin           Uncertainty            Notes
                                     (setup, hold)
=========  ==========  ============  =====================  ==================
``clk``    108 MHz     south,        0.28 ns, 0.05 ns       shared with the
                       1332.0 um                            front end and the
                                                            comb filter
``hclk``   50 MHz      north,        0.6 ns, 0.05 ns        asynchronous to
                       752.2 um                             ``clk``
=========  ==========  ============  =====================  ==================

The front end and the comb filter are balanced to the block's ``clk``
insertion delay, which must stay at or below 2.7 ns at every corner, SRAM
clock pins included. The figures are the latency from the ``clk`` pin,
through the driving buffer that the constraints put on it, to every register
and SRAM clock pin, with the 5% OCV derates and parasitics extracted as at
sign-off. They come from ``make check-insertion`` on rev3-02's final
database.

==================================  ============  ============  ============
Insertion delay of ``clk``          slow          typical       fast
==================================  ============  ============  ============
Latest register clock pin           2.071 ns      1.325 ns      0.893 ns
Earliest register clock pin         1.881 ns      1.176 ns      0.784 ns
SRAM clock pins                     1.933 to      1.220 to      0.813 to
                                    1.975 ns      1.254 ns      0.853 ns
Latest pin, release 1.1 (route-09)  1.953 ns      1.244 ns      0.848 ns
==================================  ============  ============  ============

At the slow corner the latest pins are the butterfly's product registers in
the transform, and the earliest are spare flops and operand registers of
window 7's lanes. The latest pin is 0.118 ns later than in release 1.1 at
the slow corner, 0.081 ns at typical and 0.045 ns at fast. A chip that
balanced its front end and comb filter to release 1.1 must therefore balance
them again to revision 3's latency, which the views of ``views/rev3`` carry.

The timing views carry the insertion delay as the clock pins'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so a chip that
propagates its clocks sees the block's latency without further settings.
Like every delay arc of the views, these leave out the driving buffer and
the OCV derate, which the chip applies itself. At zero input slew the views
of rev3-02 (``views/rev3``) read:

==========  =====================  =====================
Clock pin   slow                   fast
==========  =====================  =====================
``clk``     1.732 to 1.913 ns      0.726 to 0.829 ns
``hclk``    0.499 to 0.523 ns      0.226 to 0.246 ns
==========  =====================  =====================

Nothing outside the block is balanced to ``hclk``.

Port budgets
------------

Revision 3 keeps release 1.1's constraint files, so the budgets below are
unchanged. Budgets count from the mean clock arrival at the block's
registers, in both modes. Every input has an ``sg13g2_buf_4`` as its driver,
every minimum delay is 0 ns, and the 5% OCV derates apply to cells and nets.

Functional mode (``scan_en`` and ``test_mode`` low):

================================================  ======  =========  =========  ======
Ports                                             Clock   Input      Output     Load
================================================  ======  =========  =========  ======
``vin_*``                                         clk     3.7 ns     --         --
``vout_*``                                        clk     --         4.2 ns     10 fF
``hsel``, ``haddr``, ``htrans``, ``hwrite``,      hclk    9.0 ns     --         --
``hsize``, ``hburst``, ``hprot``, ``hwdata``,
``hready``, ``hresetn``
``hreadyout``, ``hrdata``, ``hresp``,             hclk    --         10.0 ns    20 fF
``irq_update``
``scan_in[14:0]``, ``scan_out[14:0]``             clk     3.704 ns   3.704 ns   20 fF
``scan_in[15]``, ``scan_out[15]``                 hclk    8.0 ns     8.0 ns     20 fF
``rst_n``                                         --      9.259 ns   --         --
================================================  ======  =========  =========  ======

``rst_n`` has no budget against a clock. It is held to a maximum delay of one
``clk`` period (9.259 ns) to the reset synchronizers, ignoring the clock
latency, and has no hold check.

Scan shift (``scan_en`` and ``test_mode`` high, both clocks at 25 MHz): every
port takes 16 ns (40% of the 40 ns period) against its clock, the host pins
and chain 15 against ``hclk`` and all others against ``clk``. Every output
has a load of 20 fF. ``rst_n`` and ``hresetn`` are held to 9.259 ns with no
hold check, because in test mode each reaches every flop of its domain
directly.

Resets
------

=============  ===========  ====================================================
Reset          Domain       What it does alone
=============  ===========  ====================================================
``rst_n``      ``clk``      Every ``clk`` register returns to its reset value,
                            the delay line, history and lane taps become zero
                            and the solver clears the tap store. The spectrum
                            and twiddle tables keep their contents. The host
                            port keeps running, answers every video access
                            with ERROR while the video domain is in reset and
                            sets ``IRQ_STATUS.VIDEO_RESET``. From revision 2
                            on, with ``IRQ_ENABLE[1]`` set, ``irq_update``
                            rises once after the reset.
``hresetn``    ``hclk``     Every host register returns to its reset value and
                            ``irq_update`` falls. The video domain keeps
                            running and keeps its registers. An access in
                            flight is lost.
=============  ===========  ====================================================

``rst_n`` may be asserted at any time. Its release is synchronized by two
flops, and the first sample taken is the one whose strobe is sampled at the
third rising ``clk`` edge with ``rst_n`` high. ``hresetn`` must be released
in step with ``hclk``, as AHB-Lite requires, because the host port's flops
take it directly. The transfer whose address phase is sampled at the first
rising ``hclk`` edge with ``hresetn`` high is taken. The full rules, with
the accesses in flight, are in the Payette-GCR interface, Resets.

In test mode (``test_mode`` high) both reset pins bypass the synchronizers
and reach every flop of their domain.

Inside the block the video reset leaves the test-mode multiplexer behind the
synchronizer through a tree of its own (floorplan notes, review row R24): a
trunk of 16x repeaters to the loads' centre, halving levels and then groups
of eight. In rev3-02 the tree has 3,154 buffers and drives all 19,329 reset
pins on ``clk``, with 10 buffers on its deepest chain. Its arrivals at the
slow corner lie within 0.408 ns of each other, with +5.661 ns of recovery
and +0.851 ns of removal slack on the flow's extraction (``make
report-reset``). In release 1.1 (route-09) the spread was 0.243 ns. The host
reset keeps its repair buffering, because it reaches only the host port's
flops.

Interrupt and revisions
-----------------------

``irq_update`` is a level, active high, driven by a register on ``hclk``. In
revision 1 (releases 1.0 and 1.1) it signals only a finished update. In
revision 2 (release 1.2) ``IRQ_ENABLE[1]`` also lets it signal the end of a
video reset, so that software can restore the video registers without
polling ``HOST_STATUS``. The exact rules are in the Payette-GCR interface,
Interrupt.

Revision 3 (``ID[7:0]`` 0x03, release 1.6) keeps revision 2's interrupt. A
driver for it must set ``SPEC_SHIFT`` to 8 or more, since the block refuses
every response below, and reads ``MAIN_TAP`` as the main tap over the kept
bins, about ``16 N`` times the main path's gain, where revisions 1 and 2
gave ``v[0]`` (Payette-GCR interface, Registers and Tables).

A driver must read ``ID[7:0]`` (0x01 for revision 1, 0x02 for revision 2,
0x03 for revision 3) before it sets ``IRQ_ENABLE[1]``, and must write every
undefined register bit as 0. A revision 1 driver that wrote ones to the
undefined bits of ``IRQ_ENABLE`` would enable the new term on revision 2 or
3. If it then never cleared ``IRQ_STATUS[1]``, ``irq_update`` would stay
high from the first video reset on.

With ``IRQ_ENABLE[1]`` set, a video reset looks as follows at
``irq_update``:

* While ``rst_n`` is low, and until the video reset indicator
  (``HOST_STATUS[0]``) clears after it, the term stays low. Video accesses
  answer ERROR and ``IRQ_STATUS[1]`` is set in every cycle, so a write of 1
  to it in that time does not clear it.
* At the ``hclk`` edge after the indicator clears, ``irq_update`` rises,
  once for a reset of any length. From then on video accesses are performed
  again, and the handler can restore the video registers. A table access
  still answers ERROR while ``BUSY`` is set for the tap store's clear.
* One write of 1 to ``IRQ_STATUS[1]`` clears the bit, and ``irq_update``
  falls one cycle after the write's data phase, unless ``UPDATE_DONE`` with
  ``IRQ_ENABLE[0]`` holds it high.
* If the bit is still set when the next video reset begins, the term falls
  while the indicator is set and rises again when it clears.

``hresetn`` clears both enables and ``irq_update`` falls, so the driver sets
the enables again after a host reset.

Scan
----

The block has full scan with 16 chains, stitched by placed location so that
both ends of every chain lie near the south edge. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``, each through one buffer. ``scan_en``
selects shift and is also the test enable of every clock gate, and
``test_mode`` must be high during test. The tester shifts both clocks at 25
MHz (40 ns).

=====================================  ======  ===========  =======================
Chains                                 Clock   Flops each   Run
=====================================  ======  ===========  =======================
0 to 14                                clk     1,382        rev3-02
15                                     hclk    329          rev3-02
=====================================  ======  ===========  =======================

That is 21,059 flops, where release 1.1 had 20,479 on chains of 1,343 or
1,344 and 328, so the tester's shift count changes. The chains include the
114 spare flops (107 on ``clk``, 7 on ``hclk``), so a metal-only change that
uses one leaves its chain whole.

No chain crosses a clock domain, and no chain's last flop, which drives its
``scan_out`` pin, is a synchronizer stage (rev3-02). On ``gcr``, ``gcr16``
and ``gcr_lp`` chain 15 begins at a stage of the host port's video reset
synchronizer, which ``scan_in[15]`` loads like any other flop.
The SRAMs are not on any chain. The scan shift simulation and what it leaves
out are described in the Payette-GCR verification, Scan shift simulation.

Views
-----

``make views`` builds every view from the final database into
``build/gcr/views``. Each corner is written in a session of its own.
``make update-views`` copies revision 3's committed views into
``views/rev3``.

=====================  ============================================  ==========
File                   Contents                                      Kept
=====================  ============================================  ==========
``gcr.gds``            the layout, linked from the final GDS         built
``gcr.lef``            abstract: pins on their edges and layers,     committed
                       obstructions on Metal1 to Metal5 and
                       TopMetal1, nothing on TopMetal2
``gcr_slow.lib``,      timing models of the ports in functional      committed
``gcr_fast.lib``       mode, slow and fast corner
``gcr_typical.lib``    the same at the typical corner                built
``gcr.v``              scan netlist of the final database, without   built
                       fill cells
``gcr_slow.spef``,     parasitics of the slow, typical and fast      built
``gcr_typical.spef``,  corners
``gcr_fast.spef``
``gcr.sdc``,           the constraints of functional mode and of     built
``gcr_shift.sdc``      scan shift
=====================  ============================================  ==========

The committed copies are in ``views/rev3``, and the sign-off holds them
equal to the ones just built (Liberty figures within 1% or 0.5 ps). Their
first line names ``make views`` as their generator.

The SPEF files are extracted as the sign-off extracts. They use its rules
file, the via resistances of the technology LEF and the rules' nominal
capacitance scaled by 1.12 at the slow corner, 1.0 at typical and 0.88 at
fast, written as the SPEF's capacitance unit. The timing models are written
from the functional constraints without their driving cells, so no arc
contains a driver's delay. The mode constraints are written as they resolve
at the slow corner with its SPEF, so each port budget names a reference
register near the mean clock arrival and the file needs no helper script.

The models leave the 5% OCV derate out of their delay arcs and keep it in
their setup and hold arcs. A chip that applies the same cell derates then
times the ports as the block does. ``make check-views`` checks the abstract
(edges, layers, outline, supply pins) and then compares every port arc of the
slow and fast models, as the chip reads them, with the block's own timing of
the same paths. A figure may differ by 10 ps, a fifth of the hold
uncertainty.

===========================  =============================  =====================
Check of the views           Result                         Run
===========================  =============================  =====================
Abstract                     all items pass                 rev3-02
Slow model against block     583 of 586 figures within      rev3-02
                             10 ps, 2 at 14 ps, 1 at 11 ps
Fast model against block     586 of 586 within 10 ps        rev3-02
Views equal to the           3 of 3                         signoff-13 (rev3-02)
committed ones
===========================  =============================  =====================

Known limits and misses
-----------------------

The whole sign-off passes on rev3-02's ``gcr`` in signoff-13, with +0.671 ns
of setup slack at the slow corner. These items are known limits, each with
its figure and the run that gave it.

* Hold at the fast corner is +0.077 ns beyond the constraints' 0.05 ns hold
  uncertainty in signoff-13 (rev3-02), where release 1.1 had +0.093 ns
  (signoff-07). The flow holds 0.03 ns of margin, and 0.1 ns at the SRAM
  inputs, in the ECO round too. A chip that adds more skew than that at the
  block's ports must repair hold at its own level.
* Three setup arcs of the slow model (``haddr[10]`` and ``haddr[11]`` by
  14 ps, ``haddr[1]`` by 11 ps, all rising) are more pessimistic than the
  block's own timing, so ``make check-views`` fails at the slow corner in
  rev3-02. No model figure is more optimistic than the block's. The model
  writer times each input's setup arcs with the other data inputs at the
  library's slew limit, and the address and size bits share decode gates
  (views-04, on release 1.1). In rev3-02 those arcs are up to 14 ps
  pessimistic at the slow corner and 8 ps at the fast one.
* ``rst_n`` has setup arcs in the models, but the block bounds it only by a
  maximum delay of 9.259 ns that ignores the clock latency. The chip must
  keep that bound itself, and the port check does not compare ``rst_n``.
* The models of rev3-02 give the block an area of 4,272,648 um2. The
  footprint is the die in the abstract, 4,731,861 um2.
* The layout tool's extraction, from which the views' SPEF files come, read
  1.3% more capacitance over all nets than the sign-off's extraction of the
  same layout with the same rules (3.8% at the median net), while the
  resistance agreed within 0.5%. This was measured on route-04, a layout
  before release 1.0 (views-01), and not repeated since.
* The drop at the landing points assumes the chip's grid above them to be
  ideal, and feeds each point over a 4 x 4 um square rather than a via
  array.
* The 107 spare clusters are for metal-only changes of the block itself.
  Their outputs are open and their inputs tied, and the spare flops sit on
  the scan chains, so a chip's test program shifts through them (floorplan
  notes, Spare cells).

The 16-lane block ``gcr16``
---------------------------

``gcr16`` is the block at 16 lanes, for receivers that need only two
post-ghost windows. At revision 3 it carries revision 3's function and has
the same ports as ``gcr``. A chip that already integrates ``gcr`` keeps its
connections, constraints and software, and takes the outline, the pin
positions, the supply landing points, the chain lengths and the views from
``gcr16``'s own data.

The figures below come from ``gcr16``'s final layout of revision 3, whose
pins are release 1.3's (commit ``de1f162``), and its sign-off signoff-14,
unless another run is named. Release 1.3 was the first ``gcr16``, on
revision 2 (release-04). The whole sign-off passes on it in signoff-14.

What stays as in ``gcr``
~~~~~~~~~~~~~~~~~~~~~~~~

===============================  ==================================================
Item                             In ``gcr16``
===============================  ==================================================
Ports                            the same names, directions and widths
Pin edges and layers             video inputs and ``rst_n`` west on Metal3, video
                                 outputs east on Metal3, the host port and
                                 ``irq_update`` north on Metal2, scan pins and
                                 ``clk`` south on Metal2; every pin the same
                                 0.2 x 0.72 um rectangle at the die edge
Clocks                           ``clk`` 108 MHz and ``hclk`` 50 MHz, asynchronous,
                                 with the uncertainties of Clocks above
Port budgets                     those of Port budgets above, in both modes; the
                                 block uses ``gcr``'s constraint files unchanged
Insertion delay limit            at most 2.7 ns at every corner, SRAM clock pins
                                 included
Output delay                     523 ``clk`` cycles from input strobe to output
                                 strobe, so the comb filter needs no retiming
Resets                           as in Resets above
Interrupt                        revision 2's (``IRQ_ENABLE[1]``), as in Interrupt
                                 and revisions above; ``ID[7:0]`` reads 0x03
Scan                             16 chains, chain 15 on ``hclk``, the same
                                 ``scan_en`` and ``test_mode`` use and 25 MHz shift
Supply scheme                    one supply pair, TopMetal1 straps 4 um wide at a
                                 75.6 um pitch as the pins, landed by TopMetal2
                                 straps every 180 um per net as in Supplies above
Routing layers                   signals on Metal1 to Metal5, TopMetal2 free for
                                 the chip
===============================  ==================================================

What differs
~~~~~~~~~~~~

===============================  ============================  =========================
Item                             ``gcr``                       ``gcr16``
===============================  ============================  =========================
Die                              2664.165 x 1776.110 um        2112.39 x 1408.26 um
                                 (4.732 mm2)                   (2.975 mm2)
Core                             2643.84 x 1753.92 um          2091.84 x 1383.48 um
                                 at (10.08, 11.34) um          at (10.08, 11.34) um
Utilization, floorplan and       63.98%, 69.60%                65.13%, 69.69%
routed
West pins, Metal3                1252.9 to 1388.9 um           601.0 to 905.1 um 
East pins, Metal3                732.9 to 1067.2 um            393.5 to 572.5 um
North pins, Metal2               10.1 to 756.0 um              10.1 to 283.7 um
                                 (``hclk`` at 752.2 um)        (``hclk`` at 276.0 um)
South pins, Metal2               scan pins 10.1 to             scan pins 10.1 to
                                 169.4 um, ``clk`` at          69.6 um, ``clk`` at
                                 1332.0 um                     1056.0 um
Lanes and windows                40 lanes, windows 0 to 7      16 lanes, windows 0 and 1
Taps                             320                           128
Post-ghost reach                 3 to 1023 samples, eight      3 to 1023 samples, two
                                 windows of 32 taps            windows of 32 taps
SRAMs                            eight: tap store 512x16,      seven: tap store 256x16,
                                 two history copies            one history copy
                                 1024x16                       1024x16
Update time (bench)              52,857 cycles for a           49,539 cycles for a
                                 placement                     placement
``ID``                           0x4743_28_03                  0x4743_10_03
``clk`` insertion delay,         2.071, 1.325, 0.893 ns        1.658, 1.047, 0.707 ns
latest (slow, typical, fast)
``clk`` insertion delay,         1.881, 1.176, 0.784 ns        1.470, 0.919, 0.611 ns
earliest (slow, typical, fast)
Power at the workload            66.66 mW                      31.18 mW
Setup, slow, functional          +0.671 ns                     +0.682 ns
Hold, fast, functional           +0.077 ns                     +0.087 ns
TopMetal1 straps                 35 ``VSS``, 35 ``VDD``        28 ``VSS``, 27 ``VDD``
Landing points                   350 on each net               216 on ``VDD``, 196 on
                                                               ``VSS``
Static drop at the points        0.116% ``VDD``,               0.069% ``VDD``,
                                 0.037% ``VSS``                0.031% ``VSS``
Flops on the scan chains         21,059                        10,293
===============================  ============================  =========================

The SRAMs that both blocks hold (capture 1024x32, transform banks 1024x32,
spectrum 1024x64, twiddles 512x32) are the same macros. ``gcr16``'s scan
chains 2, 5, 8, 11 and 14 hold 665 flops each, the other chains on ``clk``
664 and chain 15 on ``hclk`` 328, so the tester's shift count differs from
``gcr``'s and from release 1.3's (9,719 flops). ``gcr16``'s insertion delay
was measured on rev3-02's final database with the flow's insertion report,
as ``make check-insertion`` runs it.

Every signal pin of ``gcr16`` stands at its place in release 1.3, since the
floorplan places them from release 1.3's committed abstract
(``views/gcr16/gcr16.lef``), and the die, the supply straps and the places
of ``clk`` and ``hclk`` are release 1.3's. A chip that placed release 1.3's
``gcr16`` keeps its routing to the block, and takes revision 3's timing
models.

Software sees these differences:

* ``ID[15:8]`` gives the lane count (16). A driver sizes its window and
  tap loads from it.
* Only windows 0 and 1 exist. ``WIN_DELAY`` of windows 2 to 7 reads zero
  and ignores writes, and tap store entries from 128 up read zero, answer
  OKAY and store nothing, so a full ``gcr`` load raises no error
  (Payette-GCR interface, Registers and Tables).
* Updates and placements take fewer cycles (Payette-GCR specification,
  Update timing).

Views to use
~~~~~~~~~~~~

``make gcr16-views`` writes ``gcr16``'s views into ``build/gcr16/views``
with the cell name ``gcr16``, each corner in a session of its own, in the
same form as ``gcr``'s (Views above). A chip uses:

=================================  ==================================  ==========
File                               Use                                 Kept
=================================  ==================================  ==========
``gcr16.lef``                      abstract for the chip's placement   committed
                                   and routing
``gcr16_slow.lib``,                timing models for the chip's        committed
``gcr16_fast.lib``                 setup and hold
``gcr16_typical.lib``              timing at the typical corner        built
``gcr16.gds``                      the layout for the chip's GDS       built
``gcr16.v``                        scan netlist for the chip's         built
                                   netlist and test program
``gcr16_slow.spef``,               parasitics for flat timing          built
``gcr16_typical.spef``,
``gcr16_fast.spef``
``gcr16.sdc``,                     the block's constraints of both     built
``gcr16_shift.sdc``                modes
=================================  ==================================  ==========

The committed views are in ``views/gcr16/rev3``. ``views/gcr16`` keeps
release 1.3's, whose pins revision 3 keeps, but whose arcs are revision 2's.
``gcr``'s views must not stand in for ``gcr16``'s: the outline, the pin
positions, the strap positions and every arc differ. The sign-off holds the
committed views equal to the ones just built (``rebuilt``). ``gcr16``'s
slow model misses our view check on one arc (``haddr[1]`` setup, 11 ps
pessimistic against the 10 ps tolerance, in signoff-13's own checks) for the
cause given under Known limits and misses, and the fast model passes.

``gcr16`` also has two short TopMetal1 pieces in its supply pins near the
west edge (``VDD`` at x = 17.6 um and ``VSS`` at x = 24.4 um, about 23 um
long near y = 382 um). They need no landing point (floorplan notes,
Derivative gcr16).

The low-power block ``gcr_lp``
------------------------------

``gcr_lp`` is ``gcr`` laid out again for less power (Payette-GCR
specification, Low-power implementation), at revision 3 with revision 3's
function. It is a drop-in for ``gcr`` of any revision. A chip keeps its
connections, constraints, supply landing points, register map and software,
and takes the views and the clock and test figures below from ``gcr_lp``'s
own data. Its views keep the cell name ``gcr``. The figures come from
rev3-02 and the own checks on its final database unless another run is
named. Release 1.4 was the first ``gcr_lp``, on revision 2
(gcr_lp-route-03, gcr_lp-signoff-02).

What makes it a drop-in
~~~~~~~~~~~~~~~~~~~~~~~

===============================  ==================================================
Item                             In ``gcr_lp``
===============================  ==================================================
Die and core                     release 1.1's, 2664.165 x 1776.110 um
Pins                             every signal pin at release 1.1's place, edge and
                                 layer, held by the pin check against the committed
                                 release 1.1 abstract (162 pins with the supplies,
                                 all in place on rev3-02's final DEF)
SRAMs                            the same eight macros at ``gcr``'s places and
                                 orientations (rev3-02)
Supplies                         the same TopMetal1 straps, and the same 350
                                 landing points on each net, computed again on
                                 ``gcr_lp``'s database
Function                         revision 3's, as ``gcr``'s, in every cycle at every
                                 port, with ``ID`` 0x4743_28_03, the 523-cycle
                                 output delay and revision 2's interrupt
Constraints                      ``gcr``'s files unchanged, both modes
Routing layers                   signals on Metal1 to Metal5, TopMetal2 free
===============================  ==================================================

What differs
~~~~~~~~~~~~

===============================  ============================  =========================
Item                             ``gcr``                       ``gcr_lp``
===============================  ============================  =========================
``clk`` insertion delay, latest  2.071, 1.325, 0.893 ns        2.121, 1.332, 0.888 ns
(slow, typical, fast)
``clk`` insertion delay,         1.881, 1.176, 0.784 ns        1.824, 1.130, 0.741 ns
earliest (slow, typical, fast)
Utilization, floorplan and       63.98%, 69.60%                61.45%, 66.11%
routed
Flops on the scan chains         21,059                        19,598
Flops a chain                    1,382 on ``clk``,             1,284 or 1,285 on ``clk``,
                                 329 on ``hclk``               329 on ``hclk``
===============================  ============================  =========================

At revision 3 ``gcr_lp``'s latest ``clk`` arrival is 0.050 ns later than
``gcr``'s at the slow corner and within 10 ps of it at the typical and fast
corners, all under the 2.7 ns limit. Release 1.4's ``gcr_lp`` had 2.288,
1.452 and 0.978 ns (gcr_lp-route-03), so a chip that balanced its front end
and comb filter to release 1.4 must balance them again to rev3-02's
latency, which its timing models carry. The tester's shift count follows the
chain lengths above.

Power by phase
~~~~~~~~~~~~~~

The sign-off holds ``gcr_lp``'s power over the locked adapted-phase window
of the workload, from 4,596,081 ns to the end of the run, to 67.0 mW, and
revision 3 reads 57.40 mW there (signoff-13), with +0.705 ns of setup at the
slow corner, +0.074 ns of hold at the fast one, and a static drop of 0.047%
on ``VDD`` and 0.036% on ``VSS``.

The phases have not been measured on revision 3's layouts. The table gives
them for the earlier releases, as a guide to the saving only.

=========================  ==============  ==============  ================================
Phase (typical corner,     ``gcr``,        ``gcr_lp``,     Runs
108 MHz)                   release 1.2     release 1.4
=========================  ==============  ==============  ================================
whole workload             67.96 mW        51.36 mW        power-01, power-03
zero taps                  57.94 mW        42.67 mW        power-01, power-03
adapted                    82.89 mW        64.08 mW        power-01, power-03,
                                                           gcr_lp-signoff-02
filtering only             76.97 mW        58.72 mW        power-01, power-03
=========================  ==============  ==============  ================================

Glitch power is not counted (Power by phase above), and the one-stage lanes
glitch more than two-stage ones, so ``gcr_lp``'s real saving is smaller by
an amount that was not measured.

Views to use
~~~~~~~~~~~~

``make gcr_lp-views`` writes the views into ``build/gcr_lp/views`` under
``gcr``'s file names. The abstract and the slow and fast timing models of
rev3-02 are committed in ``views/gcr_lp``, and the sign-off holds them equal
to the built ones. ``gcr``'s views must not stand in for ``gcr_lp``'s, since
every arc and the clock latency differ, and neither may release 1.4's. The
slow model misses our view check on two host address arcs (``haddr[10]``
and ``haddr[11]``), by 14 ps against the 10 ps tolerance, for the cause
given under Known limits and misses, and the fast model passes (rev3-02).

The speed grade ``gcr_fast``
----------------------------

``gcr_fast`` is ``gcr_lp`` closed at 118 MHz (Payette-GCR specification,
Speed grade). It is a drop-in for ``gcr`` and ``gcr_lp`` in the same way as
``gcr_lp``: the same die, pins (162, held by the pin check), SRAM places,
supply straps and landing points, register map and function. A decoder that
samples at 14.75 MS/s runs ``clk`` at 118 MHz, and one at 13.5 MS/s runs it
at 108 MHz, with the same block and the same views. At revision 3 it carries
revision 3's function, as ``gcr_lp`` does. The figures come from rev3-02 and
the own checks on its final database unless another run is named. Release
1.5 was the first ``gcr_fast``, on revision 2 (gcr_fast-route-05,
signoff-12).

Timing models at 118 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

``make gcr_fast-views`` writes the views into ``build/gcr_fast/views``. The
abstract and the slow and fast timing models of rev3-02 are committed in
``views/gcr_fast``, written from ``constraints/gcr_fast`` with ``clk`` at
8.474 ns. A chip that runs the block at 108 MHz uses the same models with its
own clock. The budgets in ns (video, AHB) do not change with the clock, the
scan port budget is looser there, and hold does not depend on the period.
The slow model misses our view check on three host address arcs
(``haddr[10]`` and ``haddr[11]`` by 15 ps, ``haddr[1]`` by 11 ps) against
the 10 ps tolerance, for the cause given under Known limits and misses, and
the fast model passes (rev3-02).

=====================================  ====================  ====================  ====================
Item (rev3-02)                         ``gcr``               ``gcr_lp``            ``gcr_fast``
=====================================  ====================  ====================  ====================
``clk`` period of the layout           9.259 ns              9.259 ns              8.474 ns
``clk`` insertion, latest              2.071, 1.325,         2.121, 1.332,         2.116, 1.344,
(slow, typical, fast)                  0.893 ns              0.888 ns              0.910 ns
``clk`` insertion, earliest            1.881, 1.176,         1.824, 1.130,         1.195, 0.758,
(slow, typical, fast)                  0.784 ns              0.741 ns              0.511 ns (SRAM pins)
Utilization, floorplan and routed      63.98%, 69.60%        61.45%, 66.11%        61.52%, 66.23%
Flops on the scan chains               21,059                19,598                19,609
=====================================  ====================  ====================  ====================

The SRAM clock pins of ``gcr_fast`` lead their read registers by 0.2 to
0.6 ns (specification, SRAM read budget), so the earliest ``clk`` arrivals
are at the SRAMs. ``gcr_fast``'s chains 2, 5, 8, 11 and 14 hold 1,286 flops,
the other chains on ``clk`` 1,285 and chain 15 on ``hclk`` 329. Its latest
arrival is within 25 ps of ``gcr_lp``'s at every corner (5 ps earlier at
the slow corner, 22 ps later at the fast one), so a chip that balanced its
front end and comb filter to ``gcr_lp`` keeps that balance within 25 ps.
Against ``gcr`` the latest arrival is 0.045 ns later at the slow corner.
Release 1.5's ``gcr_fast`` had 2.316, 1.477 and 1.007 ns (gcr_fast-route-05),
so a chip balanced to it must balance again to rev3-02's latency, about
0.2 ns earlier at the slow corner.

The sign-off holds ``gcr_fast``'s power over the locked adapted-phase window
at 118 MHz, from 4,208,938 ns to the end of the workload run, to 73.0 mW,
``gcr_lp``'s 67.0 mW at the same energy per cycle, and revision 3 reads
62.45 mW there (signoff-13), with +0.350 ns of setup at 8.474 ns and the
slow corner, +0.080 ns of hold at the fast one, and a static drop of 0.042%
on ``VDD`` and 0.041% on ``VSS``.
