Hand-off views with the sign-off's parasitics
=============================================

Views-01 rebuilt the hand-off views from a copy of route-04's final database
and compared the slow and fast timing models with the block's own timing of
the same paths. The views that ``make views`` had written before were timed
on the flow's own wire values, which the platform correlates for estimates.
Those values put every via between Metal1 and Metal5 at 2 ohm, where the
technology LEF and the sign-off use 20 ohm, and they left the capacitance
nominal at every corner, where the sign-off scales it by 1.12 at the slow
corner and 0.88 at the fast one.

Fix
---

* The views and the insertion delay report now extract with the flow's
  shared procedure of corr-01: the cuts take the technology LEF's
  resistance, the rules file is the sign-off's, and the corner's capacitance
  scale goes into the SPEF's unit (``*C_UNIT 1.12 PF`` at the slow corner),
  which the timer then reads back. A first version of ours also set the
  routing layers to the LEF's values. Its slow SPEF and Liberty file were
  identical to the shared procedure's, so the wires take their resistance
  from the rules alone.
* The constraints of both modes are written as separate files, resolved at
  the slow corner with its SPEF.
* Every written text view names ``make views`` on its first line instead of
  the tool's stamp. The sign-off compares a LEF word for word, comments
  included, so without this the committed abstract could never equal the
  built one.
* ``make views`` copies the abstract and the slow and fast models into
  ``views/`` once the abstract passes its own check, and the sign-off's
  ``rebuilt`` check holds the copies equal to the built views.

Extraction against the sign-off
-------------------------------

We compared the typical SPEF net by net with the sign-off's typical SPEF of
the same database (signoff-03 on route-04, 134,507 nets in common).

=======================================  =============  =============
Views' SPEF over the sign-off's          before         after
=======================================  =============  =============
Resistance, median net                   0.175          0.996
Resistance, all nets                     0.285          0.995
Capacitance, median net                  1.038          1.038
Capacitance, all nets                    1.013          1.013
=======================================  =============  =============

Resistance now agrees within 0.5%. The capacitance difference comes from the
two extraction engines, since the rules file is the same, and it stays
listed in the integration notes.

Models against the block
------------------------

``make check-views`` sets every compared port to a delay of zero against its
clock, times the final database with the view's SPEF and the functional
constraints without driving cells, and times the model under a one-instance
top with the same clocks, uncertainty, derates and loads. Each input gives
setup and hold slack by edge, and each output its late and early arrival by
edge. Some lines of the slow corner::

  port               clock figure               block     model difference
  vout_data[0]       clk   arrival_max_rise     2.600     2.601    0.001
  vout_data[0]       clk   arrival_min_rise     2.352     2.351   -0.002
  vin_strobe         clk   slack_min_rise      -1.295    -1.295    0.000
  haddr[1]           hclk  slack_max_rise      17.276    17.263   -0.013  FAIL
  scan_out[15]       hclk  arrival_max_fall     2.274     2.277    0.003
  rst_n              not compared: bound by set_max_delay -ignore_clock_latency, which a clock arc cannot hold
  FAIL  views/slow: 586 figures compared, 2 beyond 0.010 ns, 1 ports not compared, 10 untimed

The hold slacks of the ``vin_*`` inputs are negative only because their delay
is set to zero against the clock pin here; the functional budget counts from
the mean register clock arrival.

Largest difference, model minus block, over 163 setup and 163 hold figures
and 130 figures for each kind of output arrival:

=========================  ============  ============  ============  ============
Figure                     slow before   slow after    fast before   fast after
=========================  ============  ============  ============  ============
Setup slack                +0.248 ns     -0.013 ns     -0.097 ns     -0.006 ns
Hold slack                 -0.202 ns     0.000 ns      +0.101 ns     0.000 ns
Late output arrival        -0.441 ns     +0.003 ns     -0.084 ns     +0.001 ns
Early output arrival       -0.400 ns     -0.002 ns     -0.077 ns     -0.001 ns
Figures beyond 10 ps       559 of 586    2 of 586      573 of 586    0 of 586
=========================  ============  ============  ============  ============

"Before" is the model that ``make views`` wrote from the same database with
the flow's wire values, timed against the block with the sign-off's. Its
clock-to-output arcs were up to 0.44 ns early at the slow corner, which
would have hidden setup misses at the chip.

The tolerance of 10 ps is a fifth of the 50 ps hold uncertainty. The slow
model misses it on two setup figures, ``haddr[1]`` rising and ``haddr[8]``
falling, by 3 ps. Both are pessimistic, with 17 ns of slack, and no figure
at either corner has the model more optimistic than the block by more than
1 ps. We did not find the cause; the two paths end at the host port's read
data registers through 16 cells of address decoding. The check stays as it
is and fails at the slow corner.

The delay arcs of the models leave the 5% OCV derate out and the setup and
hold arcs keep it, so the comparison matches only because the model's top
applies the same derates. The check was seen to fail on a copy of the fast
model with 50 ps added to the rising clock-to-output table of
``vout_data[0]``: 53 ps late and 47 ps early, the derated step.

Abstract check
--------------

The abstract passes every item: size equal to the frozen outline, 160
signal pins each on its interface edge and on Metal2 (north and south) or
Metal3 (east and west), the same ports and directions as the netlist,
``VDD`` with 37 and ``VSS`` with 35 shapes on TopMetal1, obstructions on
Metal1 to Metal5 and TopMetal1, and nothing on TopMetal2. It was seen to fail
on copies with a TopMetal2 obstruction, a pin moved onto Metal4, a pin moved
5 um off its edge, a height of 1770.11 um, a renamed pin and a statement
that it does not know.

Insertion delay
---------------

``make check-insertion`` on route-04 with the same extraction gives a latest
register clock pin at 2.323, 1.516 and 1.039 ns at the slow, typical and fast
corners, against 2.155 ns at the slow corner with the flow's wire values
(route-04's record). The sign-off's own SPEF gave 2.329 ns on eco-01. All
eight SRAM clock pins and every register were timed, and the cap of 2.7 ns
holds at every corner.

Committed views
---------------

Two runs of the slow view wrote the same Liberty file byte for byte, and the
abstract too. With the built paths of a copy of the sign-off configuration
pointed at this build, ``signoff run --only rebuilt`` passed on all three
views. Its first try failed on the abstract, whose first line still held the
tool's stamp, which led to the generator line above.

Not checked
-----------

* Arcs were compared at zero input and clock slew and at the constraints'
  output loads only. The rest of each table was not compared.
* ``rst_n`` is not compared, and neither is scan shift, which has no model.
  The typical model is built but not compared.
* The mode constraints were not compared with the ones that the sign-off
  resolves. Their reference registers are chosen at the slow corner and
  differ from the sign-off's own choice at each corner, near the same mean.
* The netlist was not simulated, and the abstract was not read by a router at
  a chip level.
* These runs used a copy of route-04's final database.

Views-02 on route-06
--------------------

``make views`` then built the views from route-06's final database, and
``make update-views`` copied the abstract and the slow and fast models into
``views/``. ``signoff run --only rebuilt`` (run rebuilt06) passed 3 of 3.
``make check-views`` gave::

  PASS  abstract: all passed
  FAIL  views/slow: 586 figures compared, 1 beyond 0.010 ns, 1 ports not
        compared, 10 untimed (haddr[1] slack_max_rise -0.012 ns)
  PASS  views/fast: 586 figures compared, 0 beyond 0.010 ns, 1 ports not
        compared, 10 untimed

The one miss is pessimistic: the slow model gives the setup of ``haddr[1]``
12 ps less slack than the block's own timing. It stands in the pending list
under ``check-views``. We did not find its cause.
