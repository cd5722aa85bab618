Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it and reported
only faults they could show. A second reading of the plan later added S1 to
S5. The table keeps each failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Testbench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Window candidates on one 16-sample grid from delay 3 end at 979 to
       1010, so a post-ghost at delay 1011 to 1023 is never cancelled.
     - serious
     - Placement scores every start from 3 to 992 (see S5), which reaches
       1023.
     - run ``edges`` (ghosts at delays 3 and 1023)
   * - R2
     - A window at delay 3 in the fourth read slot gets its head from the
       history SRAM at cycle 21 of 24, so added stages would make it use
       ``y[n-4]``.
     - serious
     - The loop is counted to the head register. Each output is written to
       both history copies one cycle after rounding, and a delay-3 head is
       read two to five edges later, so the fixed 523-cycle pipeline closes
       the loop without a bypass. Added stages would need one.
     - run ``short_windows`` (delays 3, 4, 5 in every read slot of both
       copies)
   * - R3
     - The slot schedule was loose. If the delay line shifts when the newest
       sample arrives, one sample is counted twice and one never.
     - serious
     - The schedule is stated: the delay line and the windows shift on the
       edge after slot 7's operands are selected, and lane 0 slot 7 alone
       reads the broadcast register.
     - run ``taps`` (a distinct value on every FIR and window tap, isolated
       impulses)
   * - R4
     - Two tap banks of ``8 x LANES`` entries overflow the 512x16 tap store
       above 32 lanes.
     - serious
     - The store holds one entry per tap and is updated in place. The lanes'
       two register banks give the atomic swap.
     - synthesis at ``LANES`` = 16 and 40 in CI; the testbench at the chosen
       ``LANES``
   * - R5
     - A square lane array does not fit the band between two SRAM rows, and
       the north row left no room for the host pins below about 24 lanes.
     - serious
     - Twiddles move to the south row, the lane array is a strip, and
       regions are sized from cell area at a stated density.
     - the placed floorplan, its picture, and the floorplan check
   * - R6
     - A reset of one domain alone made false events and torn reads (a false
       interrupt after an odd number of updates, a Gray count read as 127
       for 85 going to 0, a write answered ERROR that still lands).
     - serious
     - Reset indicators set by the raw reset, toggle reference reloaded and
       Gray copies held while set, the video side waits for the request low
       after reset, counters restart at 0, no event from either reset.
     - runs ``video_reset`` and ``host_reset`` (mid-traffic, odd update
       count, a pulse shorter than one ``hclk`` period)
   * - R7
     - A posted video write answered OKAY is lost when ``rst_n`` falls before
       the request is synchronized, leaving a stale table word.
     - serious
     - Every video write completes only on its acknowledge, OKAY if
       performed and ERROR if the video reset was seen first. A sticky bit
       records the video reset.
     - run ``video_reset`` (table load with long and short pulses, response
       and contents checked)
   * - R8
     - With ``hresetn`` through a synchronizer, a transfer in the first cycle
       after reset is answered OKAY and dropped.
     - serious
     - The host flops take ``hresetn`` directly. It is timed as an ``hclk``
       input.
     - runs ``host_reset`` and ``video_reset`` (a read and a write in the
       first cycle after each reset ends)
   * - R9
     - ``haddr[11:0]`` cannot map the 2,048-entry spectrum and the other
       tables.
     - minor
     - Indirect table port with an incrementing address.
     - run ``tables`` (full loads and read-back of every table)
   * - R10
     - A field without a reference line leaves seven fields in the
       accumulator, so the next line's sync near delay 858 looks like an
       echo.
     - minor
     - A capture is used only if all eight fields were good. Otherwise it is
       discarded, counted and started again.
     - run ``capture_faults`` (a missing reference flag, a field start inside
       a capture)
   * - R11
     - The block floating point rule was ambiguous at exactly half scale.
     - minor
     - A stage halves when the peak exceeds ``2^14``. A peak of exactly
       16,384 does not halve.
     - model self-test and run ``bfp`` (product peaks of 16,384 and 16,385)
   * - R12
     - The SRAM list counted four 1024x32 macros, nine in all.
     - minor
     - Three 1024x32, eight macros in all.
     - the macro list in the sign-off configuration and the placed design
   * - R13
     - SRAM input hold is 0.92 to 0.97 ns at the slow corner, so about 580
       inputs need a delay cell.
     - minor
     - Noted in the plan. Hold repair covers it.
     - hold at both corners in the first routed sign-off run
   * - R14
     - The clock insertion estimate is 2.1 to 2.4 ns against the 2.7 ns cap,
       with the smallest clock gate driving long nets.
     - minor
     - Clock gates are followed by buffers.
     - the insertion delay script after the first clock tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - After a restart nothing cleared the taps, so a tap converged at one
       window delay acts at the new delay that placement picks, and a new
       ghost appears. After power-up the tap store holds random values.
     - serious
     - After ``rst_n`` and on every restart the solver writes zero to the
       whole tap store and both lane banks before the placement capture.
       New window delays take effect only while the active taps are zero.
     - run ``restart``
   * - S2
     - The reset indicators rose asynchronously to the logic that reads
       them, so one flop of a response could see the reset and another not.
     - serious
     - Each indicator passes two plain flops before use.
     - the sign-off crossing check (reset scheme); runs ``video_reset`` and
       ``host_reset`` for the outcome
   * - S3
     - A host reset cleared the crossing's held address and data while the
       video side was using them, so a table write could land on a wrong
       word.
     - serious
     - The held register has no reset, and after ``hresetn`` no new request
       starts until the video side is seen idle.
     - run ``host_reset`` (a table write in flight, then the whole tap
       store read back)
   * - S4
     - A capture could start between the end of an update and its bank
       swap, so it mixed fields from before and after the swap.
     - serious
     - No capture starts between the end of an update and its swap. The
       first field of the next capture is the one whose start performs the
       swap.
     - run ``workload`` (every output checked bit for bit across each swap)
   * - S5
     - With candidates on a 16-sample grid, two strong echoes at delays 18
       and 35 cannot share one window, so the last echo is never cancelled.
     - serious
     - Placement scores every start from 3 to 992 with a running sum, one
       pass per window, within the update budget.
     - run ``capture_faults`` (echoes at 18 and 35, one window reads back
       between 4 and 18)

After RTL freeze
----------------

Changes after RTL freeze get the same review and continue the R numbers.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R15
     - In signoff-02 (layout route-03) setup missed by 0.258 ns at the slow
       corner on 6 endpoints, from ``u_filter.slot_select`` to the window
       lanes' ``operand_tap`` registers. Every lane decoded the 3-bit slot
       count, synthesis shared those decode gates, and they drove the
       select across the 2.2 mm lane array. The count itself had only 4 to
       6 loads, so the flow never copied it.
     - serious
     - The filter decodes the operand position one cycle early into a
       one-hot register (``lane_select``) that drives the lanes directly,
       and each lane selects by an AND-OR of its bits. The flow copies
       ``lane_select`` by placed region, as it does the broadcast sample
       and the bank swap.
     - all testbench runs (bit-exact at 523 cycles, 8 cycles per sample);
       the sign-off's slack and rtl checks on route-05 (signoff-05). The
       change was also read by a reviewer with no part in it: no
       functional fault, and a side-by-side simulation of the old and new
       filter at 16, 20, 36 and 40 lanes (1 to 2 million cycles each,
       random strobes, phase jumps and resets) matched every output and
       operand in every cycle. The reading found that the copy list of the
       RTL's commit still named ``slot_select``; the flow's next commit
       (R17) names ``lane_select``. The review's synthesis puts the
       change's own cost at 75 cells in the filter.
   * - R16
     - The sign-off's rtl comparison of signoff-02 paired the wrong
       registers. Its reader numbers an unpacked array's bits from the
       last element and synthesis names them by element, so
       ``read_stale[0]`` of one is ``read_stale[1]`` of the other. The
       history read flags, the staged window heads and both history SRAM
       enables were reported as different, and 768 data bits of windows
       6 and 7 found no partner.
     - minor
     - Register arrays in the filter and its lanes are packed, so both
       name every bit alike. The function is unchanged.
     - the sign-off's rtl check
   * - R17
     - The flow copied a broadcast register only when it had more than 8
       loads, split the loads by x alone and stopped at the first buffer,
       so no register was ever copied (place-09: ``slot_select`` at 5 to 8
       loads).
     - serious
     - Buffers on the net are removed first, then the loads are grouped by
       k-means over their placed x and y, about 26 loads a copy, and each
       copy stands at its group's centre. The tap loader's word, position
       and lane registers are copied too. ``make report-clones`` lists each
       register's copies with loads and slack.
     - route-05 and route-06 cloning reports (run record route-05)
   * - R18
     - The filter had a single start region of 2.23 x 0.98 mm, so a
       lane's cells spread over the band (route-04: the widest lane spans
       2,627 x 1,697 um), and the window heads drove long nets (3.21 ns
       slew in signoff-02).
     - serious
     - Ten lane groups (the adder tree's first-stage groups), fenced
       through global placement in data-flow order and released before
       repair (floorplan notes, Lane array).
     - route-05 (widest lane 455 x 476 um); sign-off slew checks on
       route-05
   * - R19
     - The flow read the same path 0.87 ns apart from the sign-off
       (route-03: +0.616 ns against -0.258 ns). Its wires had nominal
       capacitance and a tenth of the LEF's cut resistance.
     - serious
     - Estimates and extraction take the sign-off's capacitance spread and
       the LEF's cut resistance. Repair margins follow the measured
       difference.
     - run corr-01 (at most 6 ps optimistic over the worst 100 endpoints)
   * - R20
     - A blanket 0.6 ns data slew target (route-04) added about 32,000
       buffers and pushed routed utilization to 72% after eco-01, over our
       70% ceiling, and the stage spread to 1.093 ns.
     - minor
     - Removed once R17 to R19 fixed the causes. Repairs keep a fifth of
       the Liberty slew and load limits in hand.
     - route-06: 67.04% routed, spread 0.587 ns, no slew miss
   * - R21
     - The sign-off fed each supply over every TopMetal1 strap along its
       whole length, so its 0.06% drop left out where the chip's grid
       really lands.
     - minor
     - The integration notes state the chip's TopMetal2 landing points,
       and the sign-off's ``[power] sources`` are set to them.
     - run ir-01; the whole sign-off's ir check
   * - R22
     - eco-01 wrote ``6_eco.gds`` while the sign-off configuration named
       ``6_final.gds``, and no whole run read the ECO layout.
     - minor
     - The ECO round is the flow's last stage: it reads ``6_1_finish``
       and writes ``6_final``, which the sign-off, the views and the own
       checks read, so ``make signoff`` rebuilds it from a clean checkout.
     - the whole sign-off from a clean checkout
   * - R23
     - Route-06 carried no spare cells, so any fix to release 1.0 needs
       every mask again.
     - serious
     - Clusters of spare gates and one scan flop, on a 220 um grid with
       denser clusters in the host strip, the solver and the spine, inputs
       tied, outputs open, flops on their domain's tree and on the scan
       chains (floorplan notes, Spare cells).
     - ``make report-spares`` and ``make check-report-spares``; the sign-off's
       rtl, structure, crossings and equiv checks with the spares in
   * - R24
     - The video reset reached the clk flops through whatever repair left:
       in route-06 up to 30 buffers after the test-mode multiplexer, most
       of them 1x or 2x, with arrivals spread over 5.0 ns.
     - minor
     - A tree built for it after placement: a trunk of 16x repeaters to the
       loads' centre, three halving levels, then groups of at most eight
       down to eight flops a leaf, held as built. The crossing still reads
       one synchronizer.
     - ``make report-reset`` (deepest chain, arrival spread, recovery and
       removal slack); the sign-off's crossings and slack checks
   * - R25
     - The flow states 0.03 ns of hold margin (0.1 ns at SRAM inputs), but
       the ECO round took a database as clean at zero hold, so route-06
       kept +0.015 ns at the fast corner.
     - minor
     - The ECO round holds the stated margin, with the SRAM inputs' extra
       margin as an uncertainty on their clock pins, and repairs and routes
       again when it is not met.
     - the ECO round's start and end lines in the flow log; the sign-off's
       hold slack

Revision 2
----------

The plan for revision 2, a metal-only change on release 1.1's spare cells
(Payette-GCR specification, Revision 2), was reviewed before design work by
reviewers who had only the requirements, the plan and the interface
specification of revision 1. They worked cases in ordinary operation, at
limits and mode changes, and against the budgets. The plan was fixed as the
table shows. The review also worked through these points and found them
sound:

* ``hclk`` setup from the AHB inputs, with about 10.4 ns left after the 9 ns
  input delay and 0.6 ns of uncertainty
* every net of the change within the host strip, and within 250 um of a
  spare cluster there
* the new flop's ``hresetn`` recovery and removal, timed like the other
  host flops
* scan shift, with the chain order and clocks unchanged
* an access answered ERROR, which changes nothing because the new bit uses
  the existing write strobe
* the new ``ID[7:0]``, made of spare gates and wiring alone

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - ``IRQ_STATUS.VIDEO_RESET`` is set in every ``hclk`` cycle while the
       video reset indicator is set. With the new enable, a 10 ms video
       reset would hold ``irq_update`` high for 500,000 cycles, the
       handler's write of 1 would lose to the set, and its video register
       writes would answer ERROR. Only disabling the term and polling would
       end it, which the change was meant to remove.
     - serious
     - The new term is ``VIDEO_RESET`` and ``IRQ_ENABLE[1]`` and the
       indicator clear, at the cost of one more spare NOR2. A video reset
       of any length raises ``irq_update`` once, after the indicator
       clears.
     - revision 2's bench run ``reset_irq``, case ``long_video_reset``
       (``rst_n`` low for over 1,000 ``hclk`` cycles with ``IRQ_ENABLE[1]``
       set, ``irq_update`` low throughout, one rise after the indicator
       clears, a fall after one write of 1 and a video write answering OKAY),
       with cases ``clear_against_set``, ``reset_while_pending``,
       ``update_meets_video_reset`` (both interrupt terms set in one window,
       with the update's event meeting the fall of ``rst_n``),
       ``host_reset_in_video_reset`` and ``host_reset_over_indicator``;
       ``make rev2-bench-rev1`` shows each case that it lists failing on
       revision 1
   * - E2
     - The frozen start was make's rebuild of release 1.1, not the layout
       that was released. After a tool update that moves one host cell,
       the change and its frozen check would agree with each other and
       pass, while the new metal is drawn for pins that are not where the
       released base layers put them. The frozen table also left other
       nets' wires on Metal4 and above free.
     - serious
     - Revision 2's ECO stage stops unless the rebuilt release 1.1 final
       DEF has the digest recorded from release 1.1's clean rebuild. The
       frozen layers hold Via3 and every layer above unchanged.
     - the ECO stage's base-layer digest check (``make check-base``, the
       rebuilt release 1.1 final DEF against the recorded digest), seen to
       fail on a changed DEF in ``make check-base-fault`` (a CI step); the
       frozen check in revision 2's sign-off (15 of 15 items in
       release-03)
   * - E3
     - The edited netlist keeps the spare flop's name, while the
       resynthesized RTL names the register after ``IRQ_ENABLE[1]``.
       Pairing by name would leave both unmatched and the cones of
       ``irq_update`` and ``hrdata[1]`` unproved. Renaming the spare would
       count as one cell removed and one added.
     - minor
     - The spare keeps its name. The equivalence checks must pair it with
       the RTL's register and prove every compare point, with none
       unmatched or undecided.
     - the equiv and rtl checks in revision 2's sign-off (release-03: each
       pairs one register more than release 1.1's; equiv proves every
       point; rtl proves every host register and leaves 1,961 datapath
       registers and one SRAM address bit to random simulation, as on
       release 1.1); the project's own equivalence proof of revision 2's
       ECO netlist in CI (``make equivalence-rev2``)
   * - E4
     - A revision 1 driver may write ones to the undefined bits of
       ``IRQ_ENABLE``. On revision 2 that enables the new term, and
       ``irq_update`` stays high from the first video reset on if the
       driver never clears ``IRQ_STATUS[1]``.
     - minor
     - Undefined bits are written as 0 (Payette-GCR interface, Registers).
       Drivers read ``ID[7:0]`` before they set bit 1 (integration notes,
       Interrupt and revisions).
     - the interface specification and the integration notes; revision 2's
       bench run ``reset_irq``, case ``enable_bit``

Derivative ``gcr16``
--------------------

The plan for ``gcr16`` (Payette-GCR specification, Derivative ``gcr16``) was
reviewed before design work by reviewers who had only the requirements, the
plan and the kit's SRAM abstracts. They worked cases in ordinary operation,
at limits and mode changes, and against the budgets, and the plan was fixed
as the table shows. The review also worked through these points and found
them sound:

* 0.872 mm2 of macros, and a band of 590 to 630 um between the rows for the
  lane array at 70% density
* the ``clk`` pin inside the clock channel for any scan strip up to about
  220 um, and a clock reach of about 2.05 mm, inside ``gcr``'s 2.6 mm
* at most four reads per history copy for every ``LANES`` from 16 to 40, and
  both window heads of ``gcr16`` read by cycle 19 of the 24 that the
  recursion allows
* the output delay of 523 cycles against the limit of 530
* 256x16 as the smallest macro of the kit for 128 taps, and ``ID[15:8]`` =
  0x10
* the cell estimate, well under the 140,000 ceiling

Each row gives the outcome of its cover in the run named. The sign-off
covers rest on the whole run gcr16-signoff-06 (SIGNOFF PASS, 30 items) on a
clean rebuild of commit ``7881eca``, after the partial runs
gcr16-signoff-02 to 05 on gcr16-route-02. The floorplan figures are in the
floorplan notes, Derivative gcr16.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - The tap store stood on top of the history copy. Every SRAM of the
       kit has its signal pins along one long edge, so the 110 pins of the
       history copy faced the tap store across 80 um of halo, with no site
       for their read registers, hold cells or ties. The nearest site was up
       to 270 um away, on the 7.25 ns SRAM read path and on the window
       recursion. The fallback (twiddles over the capture SRAM) had the same
       fault.
     - serious
     - No macro is stacked on another. The south row runs, from the west,
       scan strip, capture SRAM, history copy, clock channel, tap store and
       twiddles, 80 um apart, every pin edge facing the band.
     - the placed floorplan picture of ``gcr16`` and the ``gcr16``
       floorplan check (``make check-floorplan DESIGN=gcr16``), which
       passes on gcr16-route-02; setup of every SRAM read register at the
       slow corner in ``gcr16``'s sign-off, met in gcr16-signoff-06 (worst
       setup of the block 0.716 ns, a spectrum SRAM read register). On the flow's extraction the worst
       read path has 0.698 ns.
   * - D2
     - The copy count and the tap store size were to become parameters of
       ``rtl/``. A generate scope around the tap store puts its name into
       the macro's instance name at 40 lanes too, so release 1.1's rebuilt
       final DEF loses its recorded digest and revision 2's ECO stops. A
       comparator for the table range would also change ``gcr_host``, which
       revision 2's patch edits.
     - serious
     - ``rtl/`` stays as release 1.1 was released. ``gcr16``'s RTL is built
       in ``build/gcr16/rtl`` from it, revision 2's patch and patches of its
       own (Payette-GCR specification, Derivative ``gcr16``).
     - the CI step that compares ``rtl/`` with release 1.1's recorded
       digests (``make check-rtl``), seen to fail on a changed, an added
       and a removed file in ``make check-rtl-fault``; release 1.1's base
       digest check (``make check-base``), in CI and at the start of
       ``make signoff``
   * - D3
     - The history copy did not sit under the window lanes. The FIR lanes
       take the west half of a lane array about 1,450 um long, while the
       west group of the south row ended near 730 um. The band over a
       stacked pair was also 440 um, not 630.
     - minor
     - The history copy moves under the west end of the windows, and the
       capture SRAM (one write per sample, one read per update) under the
       FIR lanes.
     - timing of the history write and read paths at the slow corner in
       ``gcr16``'s sign-off, met in gcr16-signoff-06. On the flow's
       extraction of gcr16-route-02 the history copy's read path has
       0.833 ns of slack and its inputs 7.163 ns.
   * - D4
     - The north row is the tight one (1,818 um with 80 um gaps), yet the
       fallback moved a south-row macro. Below about 47,000 placed cells the
       host strip falls under 180 um, and at 42,000 cells to about 130 um
       for 96 host pins and the ``hclk`` registers.
     - minor
     - A check of our own at RTL freeze: host strip at least 150 um wide,
       the clock channel over the middle of the south edge, and no macro
       facing another's pin edge. A fallback acts on the north row.
     - the ``gcr16`` floorplan check, seen to fail on the host strip
       (139.7 um) of a 1938 x 1292 um outline in ``make
       gcr16-check-floorplan-small``. On the frozen outline the strip is
       313.9 um and the check passes (gcr16-route-02).
   * - D5
     - The solver stood in the clock channel, while every channel carried a
       soft blockage, so global placement would push it out. The channel
       (about 380 x 376 um) also holds less than the solver's cell area at
       55%.
     - minor
     - Soft blockages cover only the 80 um gaps between macros. The solver
       gets a region in the clock channel with a corridor for the trunk, and
       the band east of the lane array as its area needs.
     - the placed picture and the region densities in the ``gcr16``
       floorplan notes. The solver's region takes both sides of a 40 um
       trunk corridor in the channel at 55%. In gcr16-route-01 371 solver
       cells stood in the corridor, and a partial blockage keeps it empty
       from gcr16-route-02 on.
   * - D6
     - Sixteen products need four adder levels, not six. In ``gcr``'s three
       tree stages the split at 16 lanes gives single-level stages, which
       gain a 30-bit carry-propagate add of slack, an estimated 1.5 to 3 ns
       at the slow corner against the 1.0 ns stage-slack limit.
     - serious
     - At 16 lanes the tree has two stages of two levels each, and the freed
       register stands on the output path after rounding and saturation, so
       the output delay stays 523 cycles.
     - the stage-slack report on ``gcr16``'s first placed database (``make
       gcr16-stage-slack-place``). It missed by 4 ps on gcr16-place-01
       (spread 1.004 ns, the second tree stage lowest), and gave 0.934 ns
       placed and 0.520 ns routed on gcr16-route-02. The testbench's
       output delay is 523 cycles in gcr16-signoff-06 (recorded in the
       sign-off's figures).
   * - D7
     - The outline estimate applied the area per cell of synthesized counts
       to placed counts. On synthesized counts the cells take about
       0.75 mm2, the core about 1,983 x 1,322 um, the host strip about
       80 um and the channels 120 um. The fallback moved a south-row macro
       although that row had about 600 um to spare.
     - serious
     - The estimate is a range from measured areas (core 2,010 to 2,070 um
       wide), neighbouring macros stand 80 um apart, the 16-lane synthesis
       fixes the outline, and the fallback acts on the north row (D4).
     - the ``gcr16`` floorplan notes at RTL freeze. The cells came out at
       0.93 mm2, above the estimate, so the core is 2,092 um wide, about
       20 um over the planned range, and every row still fits. The
       ``gcr16`` floorplan check passes on gcr16-route-02.
   * - D8
     - The 256x16 tap store is 118.78 um tall, the first macro under
       191 um, so Metal5 straps at a fixed pair pitch above about 110 um can
       miss its ``VDD!`` or ``VSS!`` pins and leave a supply unconnected.
     - minor
     - The straps must cross every SRAM's ``VDD!``, ``VDDARRAY!`` and
       ``VSS!`` pins, found by query or by a pitch under 110 um.
     - the grid and LVS items of ``gcr16``'s sign-off, passed in
       gcr16-signoff-06 (and before in gcr16-signoff-03 and 04). The floorplan check finds
       every one of the 728 supply pin shapes of the seven SRAMs crossed by
       a strap of its net (gcr16-route-02).
   * - D9
     - Release 1.2 is built from patches on ``rtl/``, and only release
       1.1's final DEF has a recorded digest, so a patch that applies with
       fuzz, or a flow change after the ECO, would change release 1.2
       unseen.
     - minor
     - A digest of revision 2's final DEF, recorded from a clean rebuild of
       release 1.2's sources, is checked in ``make signoff``, and the
       patches apply with no fuzz.
     - the digest of revision 2's final DEF checked by ``make signoff``
       (``make check-rev2-def``), seen to fail on a DEF with one coordinate
       1 nm larger in ``make check-rev2-def-fault``. A clean clone rebuilt
       from an empty build folder gave the recorded digest.

Power recovery ``gcr_lp``
-------------------------

The plan for ``gcr_lp``, revision 2 laid out again on every layer for less
power in release 1.1's outline, was reviewed before any design work against
the requirements, the plan and the released project. It had set a 10% cut
of the whole workload's power. P1 to P3 showed that target to rest on
measures already in the design or gaining only while the taps are zero, so
the target was withdrawn until revision 2's power had been split, and the
measures are now costed on that split (run record of power-01) before a target is
locked on the adapted phase.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The memory measure (a select only on an access, no unused read) is
       already in the RTL: every SRAM select is registered from its access
       condition, and the capture and transform SRAMs run on gated clocks.
       The history reads left feed window heads that are all used, and
       skipping those of a zero-tap window gives wrong outputs for up to 32
       samples after the next swap.
     - serious
     - The measure is dropped and counted at 0 mW, and head reads are never
       skipped.
     - power-01: the SRAMs take 4.52 mW of 82.89 adapted, 3.35 mW of it the
       two history copies; the transform and capture take 0.02 and 0.03 mW
       in the filtering-only window, behind their gates. ``gcr_lp``'s SRAMs
       read the same 4.52 mW (power-03).
   * - P2
     - The workload keeps every tap at zero for its first 62,034 of 111,322
       samples and captures back to back, so holding zero products gains
       about 5 mW there and nothing in a receiver with adapted taps.
     - serious
     - The workload is split into zero-tap, adapted and filtering-only
       windows, the target is set on the adapted phase, and every measure is
       costed per phase.
     - power-01 and power-02 over five windows (``signoff/phases``); held
       zero products gain about 2 mW net in the zero-tap phase and nothing
       adapted (estimate in power-01). ``gcr_lp``'s goal is locked on the
       adapted phase, and power-03 reports its other windows (42.67 mW zero
       taps, 58.72 mW filtering only).
   * - P3
     - The named measures leave the largest pool untouched: about 3,970
       flops clocked in every cycle in the lanes, the adder tree and the
       accumulator.
     - serious
     - The candidates include fewer lane pipeline registers, the clock
       tree, sizing and the multiplier structure, each costed on the split.
     - the costed table of power-01: the 3,966 such flops take 29.56 mW
       adapted (25.86 mW in the lanes, with 5.87 mW of leaf buffers), and
       one multiplier stage less saves 12.96 mW (lane-tapside). In
       ``gcr_lp`` (power-03) the window and FIR lanes read 32.92 mW adapted
       against revision 2's 43.33 mW.
   * - P4
     - Revision 2 catches 27 of 30 drawn mutants against a bar of 26, and
       new power enables are what the control draw targets; two undecided
       enable mutants fail the sign-off with a locked testbench.
     - serious
     - Each new enable is a single register beside its gate with nothing
       else loading it, and the mutant draw runs on the patched RTL before
       any layout.
     - the mutant draws on ``gcr_lp``'s patched RTL: gcr_lp-mutants-02 on
       e134487 passed before the final patch was laid out, and
       gcr_lp-mutants-03 on that patch (11c2210, which gave two enables a
       reset) ran after its first layout: 27 of 30 and 16 of 20, lines
       98.48% and branches 97.61%. Survivor 93 is an enable mutant whose
       proof was not settled (an extra load that takes the value already
       held), and 102 a lost reset of ``refuse_count`` that the locked
       testbench does not read; both are listed in ``signoff/pending``.
   * - P5
     - A zero-tap flag computed from the active bank reads zero one edge
       after the bank loads, so the first output after a swap is wrong.
     - minor
     - The flag is computed from the shadow bank and loaded on the same edge
       as the active bank.
     - no measure: ``gcr_lp`` holds no zero products and has no zero-tap
       flag, so nothing is left to cover.

The measures chosen from the split and the goal of 67.0 mW over the adapted
phase were reviewed again against the budgets, with the requirements, the
plan and the released project to read.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P6
     - The lane pipeline and the clock tree were said to reach 65.8 to 66.6
       mW alone, but they were never laid out together, and two layouts of
       the same RTL differ by 0.8 mW, so that combination could read 67.4
       mW.
     - serious
     - The goal rests on the enable gating as well. Measures 1 and 2 are
       laid out together first and measured, and measure 3 is costed on
       that layout.
     - gcr_lp-lane-02, measures 1 and 2 in release 1.1's pins, read 65.625
       mW adapted. The gates were costed on its split at 2.58 mW
       (``power/gate_cost.py``) and measured at 1.54 mW less on
       gcr_lp-route-02 (64.085 mW). The mutant draw ran on the gating patch
       before that layout.
   * - P7
     - The gating estimate counted each flop's leaf share from the released
       four-drive leaves, which the clock tree measure already takes, and
       its pool held ``history_address``, the solver's ``cycle_count`` and
       ``out_data``, which load too often.
     - minor
     - Measure 3 is costed on the new tree's leaf share, on registers that
       load in at most a quarter of the cycles, with ``round_data`` in place
       of ``out_data``.
     - the split of gcr_lp-lane-02: 1.887 uW of tree cells and nets per
       flop of the ungated clock. The 445 gated flops (specification,
       Clock gates) exclude the three registers named.
   * - P8
     - One gate for each spare flop's cluster costs about what it saves, and
       one gate for all of them makes a die-wide subtree.
     - serious
     - The spares stay on the ungated clock as in release 1.1.
     - the spare report of gcr_lp-route-03: 107 clusters, 1,612 cells,
       1.22% of the cell area, every row within 250 um of a free spare of
       each type, the 107 ``clk`` spare flops on the ungated clock.


Speed grade ``gcr_fast``
------------------------

The plan for ``gcr_fast``, ``gcr_lp`` closed at 118 MHz, was reviewed before
any design work against the budgets and the locked limits, by reading the
requirements, the plan, the released project, the SRAM Liberty files and the
worst ``clk`` endpoints of the rebuilt release 1.1 and ``gcr_lp`` layouts at
9.259 ns. The rows below give each finding with the run or test that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - An earlier clock at an SRAM was weighed against its input hold
       times, while it adds hold at ``A_ADDR``, ``A_DIN`` and ``A_BM`` and
       costs setup there instead, where every input keeps more than 1.1 ns
       at 8.474 ns.
     - serious
     - The earlier SRAM clock is the first skew measure, each lead set from
       that macro's input setup slack (less 1.0 ns, at most 0.5 ns). Late
       read registers are the second resort, and were not needed.
     - gcr_fast-route-04 and -05: each SRAM's clock pin latency beside its
       read registers' (leads of 0.21 to 0.59 ns at the slow corner), with
       the setup and hold at the SRAM inputs at both corners (setup 2.4 ns
       or more slow, hold 0.134 to 0.189 ns fast); runs/gcr_fast-01.rst.
   * - S2
     - The locked testbench assumes 2.16 ``clk`` cycles per ``hclk`` cycle:
       at 8.48 ns ``reset_irq`` fails on its fixed long video reset of 2,162
       cycles (916 ``hclk`` edges, not 1,000). The generator's crossing
       bound of 40 ``clk`` cycles becomes 42.4 at the new ratio.
     - serious
     - ``gcr_fast/tb/gcr_tb.patch`` sets the long reset from the period
       (2,162 cycles at 9.26 ns, 2,362 at 8.48 ns) and changes nothing
       else. The model runs at the new ratio on the locked stimulus.
     - ``make gcr_fast-bench`` passes all twelve runs at 8.474 ns and at
       9.259 ns, and reset_irq fails at 8.474 ns without the patch.
       ``make gcr_fast-model`` gives revision 3's committed 892,173 outputs
       and 6,804 host reads at 8.48 ns with the pacing kept (release 1.5's
       cases gave 516,619 and 4,914). With the pacing scaled too the model
       refuses every run (``gcr_fast-model-pacing``, listed).
   * - S3
     - The released constraints write 9.259 ns into the scan budgets and
       the crossings' maximum delays in both modes.
     - serious
     - ``constraints/gcr_fast`` holds both modes, each derived from one
       ``clk_period`` variable. The released files stay as they are.
     - the sign-off's constraint items on ``gcr_fast`` (signoff-12).
   * - S4
     - A read register that ends a scan chain is a port register, held
       within 0.5 ns of the mean arrival, and the tree step hangs each
       SRAM's clock pin on a copy of its read registers' leaf, so a late
       leaf moves the SRAM with it.
     - serious
     - The lead moves the SRAM's own clock buffer up the tree after the
       tree step, and no read register is clocked late.
     - the latency report of gcr_fast-route-04 (``4_cts_sram_lead.rpt``)
       and the sign-off's port-register skew item (signoff-12).
   * - S5
     - The read margin was taken from release 1.1's layout, while
       ``gcr_lp``'s reads sit at +0.008 ns at 8.474 ns and need about
       8.25 ns with no wire and no skew.
     - minor
     - The specification derives the read budget from access, derate,
       setup, wire and skew. The SRAM clock pins get a slew aim of their own.
     - gcr_fast-place-01 and route-01 (``gcr_lp``'s settings: reads at
       +0.117 ns routed), and the read budget of route-05 (specification,
       SRAM read budget).
   * - S6
     - The port figures of the endpoint list were counted from the ideal
       clock edge, while the constraints count from the mean arrival.
     - minor
     - The port paths are read from the flow's own reports.
     - gcr_fast-place-01's port groups: video inputs +1.95 ns, video outputs
       +2.52 ns, scan inputs +2.36 ns, scan outputs +2.26 ns at placement;
       +2.6, +2.7, +3.0 and +2.5 ns routed (route-05).
   * - S7
     - The window generator fixed the bench period at 9.259 ns, so it could
       not write ``gcr_fast``'s windows.
     - minor
     - ``power/windows.py`` takes each level's period from its design file.
     - ``make check-power-windows`` in CI, which holds the five
       ``gcr_fast`` windows (adapted from 4,208,937.760 ns) and leaves every
       released window unchanged.

Revision 3
----------

Revision 3 changes the adaptation (Payette-GCR specification, Transform and
Tap update), so the change was reviewed before its RTL by a reviewer who had
only the requirements and the plan, with a bit-level model of the transform,
capture, filter and solver written from the plan alone. The plan then under
review took away a fixed echo-free product, ``2^(S + 4 - E_F)``, in every bin
with ``Q[k] != 0``, and checked ``-8N <= m <= 8N`` on ``m = v[0]``. R9 is the
fault that started the change, and R10 to R16 are the review's findings on
that first plan. Runs named below are those of ``tests/cases_rev3`` and
``tests/cases16_rev3``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R9
     - Through a spectrum with zero bins an echo-free channel gives the main
       path's band-limited shape, not an impulse. A chirp band-limited to
       0.62 of Nyquist, at ``MU`` = 4, took ``v[0]`` from 21,616 down to
       16,500 over 30 updates, with taps of up to 11,986 and an output error
       of 13.4 LSB rms on a channel with no echo, and a check that then
       refused every response.
     - serious
     - The product takes away what a channel without echo gives, so the
       response is the residual.
     - ``bfp``, echo-free part: residual zero, taps at most 2 after two
       updates, every response accepted.
   * - R10
     - With ``Q = 2^(S+1) / G`` and the shift by ``S``, the main path is
       only ``2^(4 - E_F)`` steps of ``P`` in a bin, so a residual echo
       under half a step rounds away. A chirp of amplitude 250 (``E_F`` = 2)
       with echoes 0.15 at 829 and 0.14 at -15 stopped at taps of -1,813
       and -1,790 against -4,915 and -4,588, with 11.0 LSB rms of error.
     - serious
     - The product shifts by ``S - 8``, which keeps eight more fraction bits
       of the residual, and ``v`` is scaled by ``2^-8``. ``S`` must be 8 or
       more.
     - ``bfp``, pedestal part (``E_F`` = 6, pre-echo 0.10 at -20, ``MU`` =
       0): ``v[-20]`` reads 1,838 and then 136, where the first plan's
       residual of the same capture was zero.
   * - R11
     - A bin with ``Q != 0`` in which the capture has no energy keeps a
       residual of ``-u`` that no tap can change, so the updates add it up
       without end (taps of 12,531 after 150 updates, with 88 such bins). A
       channel with a null does the same through a full-band spectrum.
     - serious
     - A bin counts in ``N``, ``A`` and the subtraction only when ``4 a[k]
       >= 2^(S + 4 - E_F)``, a quarter of the reference's level.
     - ``bfp``, part with the spectrum also set in 335 bins without energy:
       ``N`` = 1,351, none of the 335, largest tap 1 and 2 after two
       updates.
   * - R12
     - At a main path gain other than 1 the residual holds ``(gain - 1)``
       times the echo-free shape, so placement still lands on its side
       lobes. At gain 0.7, with echoes 0.15 at 829 and 0.06 at 400, the
       windows went to 816 and 3 on a 16-lane block.
     - serious
     - A gain pass measures the mean real product ``b = floor(A / N)`` over
       the kept bins, and the product takes ``b`` away, so the residual
       holds no main path at any gain. The check reads the main tap ``M``
       from ``A``.
     - ``bfp``, gain part at 16 lanes: placement at 815 and 383, ``M`` 0.699
       of ``16 N``, update accepted.
   * - R13
     - A spectrum of zeros gives ``N`` = 0 and ``m`` = 0, which the first
       plan accepted, with a swap, a count and an interrupt.
     - minor
     - The check refuses ``N`` = 0.
     - ``bfp``, part with a spectrum of zeros: refused.
   * - R14
     - With ``S + 4 < E_F`` the first plan took nothing away, but still
       checked against ``N``, and accepted a response of rounding noise.
     - minor
     - The check refuses ``S`` below 8, and ``S + 4 > E_F`` then holds
       always.
     - ``bfp``, part at ``SPEC_SHIFT`` 7: refused by the shift alone.
   * - R15
     - The first plan called the product's sum exact without its width.
       ``u`` reached ``2^35`` at ``S`` = 31.
     - minor
     - The plan gives ``a[k]`` as exact in 33 bits, and ``b`` is at most
       ``2^31``.
     - every adapting run, bit for bit against the model.
   * - R16
     - ``t - floor(v / 2^MU)`` is biased: a residual of -1 moves a tap by
       +1 at every update, while +1 to +15 move nothing.
     - minor
     - Not changed. The update rule is older than this change and outside
       it. With the residual exactly zero on an echo-free channel, the
       bias acts only on rounding noise of the residual.
     - none; listed in the README.
