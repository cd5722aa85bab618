Static drop from the chip's landing points
==========================================

The sign-off of route-03 (signoff-02) fed each supply net over every one of
its TopMetal1 pins along their whole length, and read 0.06% of drop on
``VDD`` and 0.05% on ``VSS``. That says little about the block in a chip,
where the supply arrives only where the chip's TopMetal2 straps cross the
block's straps.

Fix
---

We stated the chip's connection in the integration notes (Supplies):
TopMetal2 straps 10 um wide, ``VDD`` and ``VSS`` alternating, each net every
180 um, with ``VDD`` at y = 45 + 180 k um and ``VSS`` at y = 135 + 180 k um.
``flow/power_sources.tcl`` (``make power-sources``) reads the TopMetal1
straps of the final database, keeps those that span most of the core (35 of
each net), and writes a landing point at each crossing of a chip strap with
a block strap of its own net, 350 points per net. These are the ``[power]``
sources of the sign-off configuration. The sign-off holds each net at its
voltage over a 4 x 4 um square at every point.

The generator gave the same 700 points on route-04 and on route-06, whose
RTL and placement differ, because the grid follows the frozen outline and
not the cells.

Runs
----

Each run was ``signoff run signoff/gcr.toml --only ir`` with its own output
folder, on whatever ``build/gcr/6_final.def`` held at its start. The layout
there was rebuilt twice while these runs went on, so ir-01 read route-05 and
the other two read route-06, the adopted layout. Ir-02 used a copy of the
configuration outside the project that kept only every third chip strap
(each net every 540 um). On route-06 the sign-off reported::

  PASS  ir           2 of 2 items passed, 1304 s
        note: static, with ideal supplies: VDD at the 350 points of power.sources; VSS at the 350 points of power.sources
  drop/VDD: 0.03875 % (at most 3), 0.465 mV at clkbuf_6_9_0_clk (1980.24, 1104.27)
  drop/VSS: 0.036417 % (at most 3), 0.437 mV at clkbuf_leaf_203_clk (155.404, 1100.36)

=====================  ==========  ==========  ==========  ===========  ==========
Run                    Layout      Fed at      Power       ``VDD``      ``VSS``
=====================  ==========  ==========  ==========  ===========  ==========
signoff-02             route-03    every pin   77.3 mW     0.69 mV      0.57 mV
ir-01                  route-05    350 points  81.3 mW     1.17 mV      0.58 mV
ir-02                  route-06    140 points  67.1 mW     0.67 mV      0.65 mV
ir-03                  route-06    350 points  67.1 mW     0.47 mV      0.44 mV
Limit                                                      36 mV (3%)   36 mV (3%)
=====================  ==========  ==========  ==========  ===========  ==========

Both rails stay below 0.1% of the supply, at least thirty times inside the
limit.
Tripling the chip's strap pitch on route-06 raised the drop by about half.
The drop stays small because a TopMetal1 strap has 5 mohm per um, so the
current of one landing point (0.2 mA or less) loses well under a millivolt
over the 90 um to the next one. Most of the drop is in the vias and rails
below. Route-05's worst ``VDD`` node lay between the two history SRAMs,
beside one of the two short TopMetal1 pieces of ``VDD`` (x = 505.52 um), and
route-06's lies in the lane array. We did not look further into either.

Not checked
-----------

* The chip's own grid, pads and package are ideal here. Their drop adds to
  the block's.
* A real landing is a TopVia2 array under a 10 um strap, not a 4 x 4 um
  square. The square is the smaller contact, so the figure errs high.
* Only one position of the chip's straps over the block was run. Another
  offset moves the points by up to 90 um along each strap.
* Current density and electromigration were not judged.
* The drop comes from the sign-off's workload alone, with no glitch power.
