Integration notes
=================

Payette-GCR is a flat hard block for the video decoder. It takes the front
end's samples on its west edge, gives the cancelled samples to the comb
filter on its east edge, and is programmed over AHB-Lite from the north.
The scan and clock pins are on the south edge.

Clocks
------

=========  ==========  ==========  ====================================================
Clock      Frequency   Pin         Notes
=========  ==========  ==========  ====================================================
``clk``    108 MHz     south, mid  shared with the front end and the comb filter
``hclk``   50 MHz      north       asynchronous to ``clk``
=========  ==========  ==========  ====================================================

The front end and the comb filter are balanced to the block's ``clk``
insertion delay, which must stay at or below 2.7 ns at every corner, SRAM
clock pins included. In scan shift both clocks run at 25 MHz.

Resets
------

``rst_n`` resets the video domain. It may be asserted at any time and is
synchronized inside the block, so the first sample taken is the one sampled
at the third rising edge of ``clk`` after release. ``hresetn`` must be
released in step with ``hclk``, as AHB requires, because the host port's
flops take it directly. Either reset may be asserted alone. ``interface.rst``
gives what each does. In test mode (``test_mode`` high) both reset pins reach
every flop directly.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every
output comes straight from a register, and every input goes to a register
after at most one level of logic.

==================  ==========  =========  ==========  =======  =========
Interface           Clock       Input      Output      Load     Driver
==================  ==========  =========  ==========  =======  =========
Video in            ``clk``     3.7 ns     --          10 fF    buf_4
Video out           ``clk``     --         4.2 ns      10 fF    --
AHB and interrupt   ``hclk``    9 ns       10 ns       20 fF    buf_4
Scan                ``clk``     40%        40%         20 fF    buf_4
==================  ==========  =========  ==========  =======  =========

Pins by edge
------------

=====  ==================================================================
Edge   Pins
=====  ==================================================================
West   ``rst_n``, ``vin_data[9:0]``, ``vin_strobe``, ``vin_line_start``,
       ``vin_field_start``, ``vin_ref_line``
East   ``vout_data[9:0]``, ``vout_strobe``, ``vout_line_start``,
       ``vout_field_start``, ``vout_ref_line``
North  ``hclk``, ``hresetn``, the AHB-Lite slave, ``irq_update``
South  ``clk`` (middle of the edge), ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ==================================================================

Signals use Metal1 to Metal5, and the pins sit on Metal3 (north and south)
and Metal2 (east and west) within the block's outline.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
vertical TopMetal1 straps, on which the chip's TopMetal2 grid lands.
TopMetal2 belongs to the chip and is not used inside the block. The block's
own static drop is held to 3% of the supply on each rail at the workload's
power. The chip's grid above it adds its own drop, so the chip must keep its
share of the total within its budget less the block's 3%.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are held low. The block
has 16 scan chains of balanced length, with the ``hclk`` flops on a chain
of their own. ``scan_en`` is also the test enable of every clock gate.
