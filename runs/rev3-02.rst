Revision 3: the delivered layouts
=================================

These runs lay out revision 3 of every level as its delivered layout, in
``build/<level>`` with the level's default design file (``make finish``,
``make DESIGN=<level> finish``, 8 threads each). They start from the trial
layouts of rev3-01 and take four changes of the flow, each found by a check
that failed. The RTL is that of commit ``46de58f`` and the cases those of
``2959d85``.

Transform region of ``gcr``
---------------------------

rev3-01 stopped at the floorplan::

  Error: floorplan.tcl, 181 lane array (2291.0043236752017 um) and transform (411.4573426572907 um) do not fit across the band

The transform now takes the band's east end at the unit density where it
fits, and otherwise all that the lane array leaves but one lane channel, at
a density no higher than the lane array's 70% (``flow/floorplan.tcl``). The
region is 2316.1 to 2653.9 um at 67% for 226,528 um2 of cells. With the
flow's own pin placement the layout routed with +0.812 ns of setup and
+0.083 ns of hold (``build/rev3``, the same DEF as in ``build/gcr``).

Pins of ``gcr``
---------------

The pin check against release 1.1's abstract (``make gcr_lp-check-pins
PIN_DEF=build/gcr/6_final.def``) found 95 of 162 signal pins moved, since
the pin placer follows the netlist::

  MISS  pins/vout_strobe  layout Metal3 (2663.445 607.64 2664.165 607.84) east, release 1.1 Metal3 (2663.445 1061.24 2664.165 1061.44) east
  pin check: 95 of 162 pins differ

Revision 3 must be a drop-in for release 1.1, so ``gcr`` now places every
signal pin from release 1.1's committed abstract, as ``gcr_lp`` and
``gcr_fast`` do (``flow/gcr/config.tcl``). Setup fell from +0.812 to
+0.486 ns. gcr's own views therefore go to ``views/rev3``, and
``views/gcr.lef`` stays the pin reference.

Region overlap in ``gcr16``
---------------------------

``gcr16``'s floorplan routed in rev3-01, but its floorplan check failed::

  MISS  regions/band                 lane_group_2, lane_group_3 overlap the transform

Its own floorplan script reported the misfit and went on. The same rule as
``gcr``'s gives its transform 1476.9 to 2101.9 um at 57%, and the item
passes. Setup went from +0.705 to +0.710 ns.

Reset tree of ``gcr`` and ``gcr_lp``
------------------------------------

The reset root check failed on both::

  not a reset load: _518_/A (sg13g2_inv_4), net reset_tree_top_2_3_net, depth 5
  FAIL reset root _368_: 1 other load, no reset pin; 0 reset pins, 5 tree buffers, depth 0

Synthesis had buffered the root net with an inverter pair (``_518_``,
``_519_``) that drove all 17,868 reset pins, and the tree script had taken
the pair's input as the tree's only load. The tree then had 5 buffers, and
the pins hung on synthesis's four-drive inverter and repair buffers. The
script now folds each buffer or inverter pair on the root net whose loads
all see the reset in its own sense (``flow/reset_tree.tcl``)::

  reset tree: 2 buffers and inverters of synthesis folded into the tree
  reset tree: 17868 loads of _368_, 3154 buffers, trunk of 3
  PASS reset root _368_: 17868 reset pins, 3154 tree buffers, depth 10

``gcr_fast``'s synthesis had no pair, and its DEF is unchanged by the fold.
``gcr`` also gained room: its routed utilization fell from 70.02% (over
the utilization check's 70% ceiling) to 69.60%.

Results
-------

======================  ===========  =================  ===========  ===========  ===========
Run                     Synthesized  Placed and routed  Setup, slow  Hold, fast   Hold, slow
======================  ===========  =================  ===========  ===========  ===========
rev3-02 ``gcr``         93,844       226,186 with fill  +0.664 ns    +0.080 ns    +0.295 ns
rev3-02 ``gcr16``       49,619       120,391 with fill  +0.710 ns    +0.086 ns    +0.281 ns
rev3-02 ``gcr_lp``      90,074       230,789 with fill  +0.698 ns    +0.074 ns    +0.278 ns
rev3-02 ``gcr_fast``    90,400       231,313 with fill  +0.350 ns    +0.080 ns    +0.271 ns
======================  ===========  =================  ===========  ===========  ===========

Every level routes with 0 violations in the router's check. The own checks
on these databases pass but for the listed misses:

* ``gcr``'s floorplan reads 63.98% outline utilization and ``gcr16``'s
  65.13%, against 62% +/- 1% (release 1.1's 62.11% and release 1.3's
  62.23%). Both outlines are locked and fixed at RTL freeze, and revision
  3's gain sums add about 86,600 and 84,000 um2 of cells with scan.
  ``gcr_lp`` and ``gcr_fast`` now pass this item at 61.45% and 61.52%.
* The slow timing models miss the view check by 11 to 15 ps on two or
  three host address arcs, with the cause given in views-04.

The final DEFs' digests are recorded in ``rev3/``, ``gcr16/``, ``gcr_lp/``
and ``gcr_fast/release-1.6.sha256``. The layout proofs of ``gcr_lp`` (before
the fold) and ``gcr_fast`` passed, and the synthesis proof of ``gcr``.

Cloning report
--------------

``make report-clones`` on ``gcr``'s final database lists 48 broadcast
registers with 484 copies, and the placement without copies
(``clones-before``) gives their paths a worst slack of 1.659 ns against
2.795 ns with the copies::

  registers 48, copies 484
  worst: 1.659 ns single, 2.795 ns copied

On the other levels (``make DESIGN=<level> report-clones``):

============  =========  ======  ======================  =====================
Level         Registers  Copies  Worst, single           Worst, copied
============  =========  ======  ======================  =====================
``gcr``       48         484     1.659 ns                2.795 ns
``gcr_lp``    48         478     1.817 ns                2.735 ns
``gcr_fast``  48         489     1.111 ns                2.410 ns
``gcr16``     48         176     --                      --
============  =========  ======  ======================  =====================

``gcr16``'s report of copies was run alone (``flow/report_clones.tcl``), since
its placement without copies stops in ``flow/place.tcl`` at line 23, where
a lane group region that it looks for is not in the floorplan of that run.
That comparison was not mended in this run. Its cause (the comparison
placement ran with ``gcr``'s settings on every level) and the four reports
again are in clones-01.
