Revision 3: trial layouts and sign-off runs
===========================================

These runs lay out revision 3 (Payette-GCR specification, Revision 3) with
each level's released flow and settings, to learn whether the larger
transform and the held clear close before the revision 3 layouts take the
place of the released ones. They are trial runs in their own build folders
and do not change any released layout. The RTL is that of commit
``46de58f`` (the butterfly patch differs from ``d32a5e8``'s in one comment
only, and synthesis gave the same netlist). The flow ran on 8 threads::

  make <level>-rev3-sources
  make DESIGN=<level> BUILD=build/<level>-rev3 DESIGN_JSON=<level>/rev3/design.json finish

``gcr`` ran with ``DESIGN=gcr BUILD=build/rev3 DESIGN_JSON=rev3/design.json``.

Layouts
-------

=================  ===========  =================  ===========  ===========  ===========
Run                Synthesized  Placed and routed  Setup, slow  Hold, fast   Hold, slow
=================  ===========  =================  ===========  ===========  ===========
rev3-gcr_fast-01   90,400       231,313 with fill  +0.350 ns    +0.080 ns    +0.271 ns
rev3-gcr_lp-01     90,074       232,636 with fill  +0.721 ns    +0.081 ns    +0.292 ns
rev3-gcr16-01      49,619       120,210 with fill  +0.705 ns    +0.087 ns    +0.299 ns
rev3-gcr-01        93,844       floorplan failed   --           --           --
=================  ===========  =================  ===========  ===========  ===========

Figures are the flow's final report (``6_final.rpt``). Each level took 1.5
to 3 minutes from synthesis to GDS.

``gcr``'s floorplan stops at its region check::

  Error: floorplan.tcl, 181 lane array (2291.0043236752017 um) and transform (411.4573426572907 um) do not fit across the band

The regions are sized from each unit's synthesized area at the unit
density (0.55). Release 1.1's transform region is 257 um wide, and revision
3's gain sums (two 16-bit multipliers, the 43-bit sum, the division and the
shift of ``M``, 5,781 cells) make it 411 um, so with the lane array's
2,291 um it passes the core's 2,644 um. ``gcr_lp``, ``gcr_fast`` and
``gcr16`` pass, because their lanes are smaller or their floorplan is their
own. A scratch copy of the flow with the transform region at a density of
0.65 (348 um, 4.7 um to spare) routed with +0.745 ns of setup and +0.087 ns
of hold, and a layout of that kind needs a setting of its own for
revision 3 of ``gcr``, which the released flow does not have. No setting
was committed.

The worst setup path of ``gcr_fast`` is still an SRAM read, the capture
memory's (``u_capture.u_memory.u_macro/A_DOUT[1]`` to its read register,
+0.350 ns, against +0.363 ns released), so the gain logic does not set the
period.

Sign-off runs
-------------

``gcr_fast`` and ``gcr_lp`` were signed off from configurations in the
build folder that take each level's locked limits and common settings and
name the revision 3 design file and layout, with no committed views
(``signoff run build/lay3/<level>-rev3.toml -j 7``, side by side, 46 and
47 minutes)::

  SIGNOFF FAIL gcr_fast-rev3 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL gcr_lp-rev3 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``record`` fails because ``runs/signoff.csv`` has no row for these names,
and ``rebuilt`` has nothing to compare, since no revision 3 view is
committed. Every other check passes:

==========================  ===============================  ===============================
Item                        ``gcr_fast``                     ``gcr_lp``
==========================  ===============================  ===============================
Setup, slow                 +0.350 ns at 8.474 ns            +0.726 ns
Hold                        +0.080 ns                        +0.081 ns
Update cycles (bench)       52,857                           52,857
Coverage                    98.76% lines, 97.75% branches    98.76% lines, 97.75% branches
Mutants                     28 of 30, 16 of 20               28 of 30, 16 of 20
Static IR, VDD / VSS        0.042% / 0.041%                  0.061% / 0.044%
Power                       62.45 mW                         57.33 mW
==========================  ===============================  ===============================

The power figure is the sign-off's check over the window of each level's
power configuration, which was placed on the released cases' workload. The
revision 3 workload adapts on other cycles, so the figure is not the
adapted phase and is not comparable with release 1.5's 70.20 and 64.08 mW.
The windows were not placed again.

The survivors are 0, 13, 93, 99 and 105, the released kinds (105 is the lost
reset of ``refuse_count``, 102 in the released draw), and 102, new: the
condition that loads ``SPEC_SHIFT`` at the start of forward stage 10
inverted, so that the register follows ``SPEC_SHIFT`` in every other
cycle. No case writes ``SPEC_SHIFT`` while an update runs, so the mutant
goes unseen. A case that does would kill it. The revision 3 ``bfp`` run now
writes ``SPEC_SHIFT`` 7 while the first echo-free update runs, and a copy of
the ``gcr_lp`` RTL with the mutant fails it there (the update is refused),
but the draw was not run again, so 102 still counts as a survivor above.

An earlier run on ``gcr_fast`` (rev3-signoff-gcr_fast-01), on the cases
before ``d7f92b1``, failed its bench on the 37 ``UPDATE_CYCLES`` that the
model did not count yet, and coverage, mutants and goals with it. It passed
every physical check.

What was not run: the sign-off of ``gcr16`` and ``gcr`` on revision 3, the
views and the own checks of any revision 3 layout, the power windows of the
revision 3 workload, and a mutant draw on ``gcr`` and ``gcr16`` at revision
3.
