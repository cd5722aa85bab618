Payette-GCR interface
=====================

This is what the block shows at its ports and registers. The function behind
them is in the Payette-GCR specification. Revision 1 is releases 1.0 and
1.1, and revision 2 is release 1.2. Revision 2 differs from revision 1 only
in ``ID[7:0]``, in ``IRQ_ENABLE[1]`` and in the interrupt. Revision 3 mends
three faults of revision 2 on every level (Payette-GCR specification,
Revision 3). It differs in ``ID[7:0]``, in ``MAIN_TAP``, in the responses
that it refuses, in the ``WIN_DELAY`` clamp and in the sample at which a
clear's zero taps take effect. Each difference below names its revision.

The 16-lane block ``gcr16`` has the same ports, timing at the ports and
registers as ``gcr``, and behaves as revision 2, or as revision 3 in its
revision 3, wherever the revisions differ. It builds fewer windows and taps, which shows in ``ID[15:8]``, in
the ``WIN_DELAY`` registers and in the size of the tap store table.

Ports
-----

====================  ===  =====  ====  ===================================================
Port                  Dir  Width  Edge  Function
====================  ===  =====  ====  ===================================================
``clk``               in   1      S     108 MHz video clock, pin in the middle of the edge
``rst_n``             in   1      W     video domain reset, active low, asynchronous
``vin_data``          in   10     W     composite sample, two's complement
``vin_strobe``        in   1      W     sample valid, one cycle in every eight
``vin_line_start``    in   1      W     first sample of a line (read with the strobe)
``vin_field_start``   in   1      W     first sample of a field (read with the strobe)
``vin_ref_line``      in   1      W     sample belongs to the reference line
``vout_data``         out  10     E     cancelled sample
``vout_strobe``       out  1      E     output valid, 523 cycles after its input strobe
``vout_line_start``   out  1      E     flag of the sample, delayed with it
``vout_field_start``  out  1      E     flag of the sample, delayed with it
``vout_ref_line``     out  1      E     flag of the sample, delayed with it
``hclk``              in   1      N     50 MHz host clock
``hresetn``           in   1      N     host domain reset, active low
``hsel``              in   1      N     AHB-Lite slave select
``haddr``             in   12     N     byte address
``htrans``            in   2      N     transfer type
``hwrite``            in   1      N     write
``hsize``             in   3      N     transfer size, word only
``hburst``            in   3      N     ignored
``hprot``             in   4      N     ignored
``hwdata``            in   32     N     write data
``hready``            in   1      N     bus ready
``hreadyout``         out  1      N     slave ready
``hrdata``            out  32     N     read data
``hresp``             out  1      N     error response
``irq_update``        out  1      N     update-done interrupt, active high, level
``scan_en``           in   1      S     scan shift enable, also the clock gates' test enable
``test_mode``         in   1      S     test mode, bypasses the reset synchronizers
``scan_in``           in   16     S     scan chain inputs
``scan_out``          out  16     S     scan chain outputs
====================  ===  =====  ====  ===================================================

Every output comes straight from a register. ``vin_line_start``,
``vin_field_start`` and ``vin_ref_line`` are read only with ``vin_strobe``. A
field start is also a line start. While ``rst_n`` is low, ``vout_strobe`` and
the output flags are low and inputs are ignored. In functional mode
``scan_en`` and ``test_mode`` are low.

AHB-Lite transfers
------------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high. IDLE and BUSY transfers get a zero-wait OKAY. A transfer whose
``hsize`` is not 2 (word) or whose address is not word aligned gets the
two-cycle ERROR response and changes nothing. Addresses that map no register
read as zero, ignore writes and answer OKAY. Writes to read-only registers
are ignored. Host registers answer with no wait state. Video registers and
table data cross to ``clk`` and hold ``hreadyout`` low until the crossing
returns. With ``clk`` at 108 MHz and ``hclk`` at 50 MHz, a video register
access takes 6 or 7 ``hclk`` wait states, and so does a table data access to
an entry with no table behind it (``TABLE_SEL`` 3, or an entry beyond the tap
store), which is answered without a memory access. Any other table data
access takes 8 to 12. The crossing is a request and acknowledge handshake,
so an access whose address phase comes in the cycle in which the previous
crossing access ends, or in the cycle after, first waits for the
handshake's return. A video register access, or one to an entry with no
table behind it, then takes 8 or 9 wait states in the first case and 7 or 8
in the second. Such an access answers OKAY when the video domain
performed it and ERROR when it did not (video reset, or a table access
while adaptation runs).

Registers
---------

Host registers (``hclk`` domain, reset by ``hresetn``):

=======  =================  ====  =======  ===========================================================
Address  Name               Kind  Reset    Fields
=======  =================  ====  =======  ===========================================================
0x000    ``ID``             RO    --       [31:16] 0x4743, [15:8] ``LANES``, [7:0] revision.
                                           It reads 0x4743_28_01 in ``gcr`` revision 1,
                                           0x4743_28_02 in ``gcr`` revision 2 and
                                           0x4743_10_02 in ``gcr16``. Revision 3
                                           reads 0x4743_28_03 in ``gcr``, ``gcr_lp``
                                           and ``gcr_fast`` and 0x4743_10_03 in
                                           ``gcr16``
0x004    ``IRQ_STATUS``     W1C   0        [0] ``UPDATE_DONE``, [1] ``VIDEO_RESET``
0x008    ``IRQ_ENABLE``     RW    0        [0] ``UPDATE_DONE`` drives ``irq_update``, [1]
                                           ``VIDEO_RESET`` drives it (revision 2 and
                                           ``gcr16``; in revision 1 bit 1 reads 0 and
                                           ignores writes)
0x00C    ``UPDATE_COUNT``   RO    0        [15:0] updates since the video reset
0x010    ``FIELD_COUNT``    RO    0        [15:0] output field starts since the video reset
0x014    ``SAT_COUNT``      RO    0        [15:0] saturated output samples since the video reset
0x018    ``HOST_STATUS``    RO    --       [0] video domain in reset, [1] crossing busy
0x180    ``TABLE_SEL``      RW    0        [1:0] 0 spectrum, 1 twiddles, 2 tap store
0x184    ``TABLE_ADDR``     RW    0        [10:0] entry, increments after each OKAY data access
=======  =================  ====  =======  ===========================================================

Video registers (``clk`` domain, reset by ``rst_n``, reached through the
crossing):

=======  =================  ====  =======  ===========================================================
Address  Name               Kind  Reset    Fields
=======  =================  ====  =======  ===========================================================
0x100    ``CTRL``           RW    0        [0] ``ENABLE``; [1] ``RESTART`` and [2] ``LOAD`` act on a
                                           written 1 and read 0
0x104    ``MU``             RW    4        [3:0] update step is ``2^-MU`` of the response
0x108    ``CAP_OFFSET``     RW    0        [10:0] capture start after the reference line start
0x10C    ``SPEC_SHIFT``     RW    15       [4:0] shift ``S`` of the spectrum product, 8 to 31 in
                                           use (revision 3 refuses a response with ``S``
                                           below 8)
0x110    ``SEQ_PHASE``      RW    0        [2:0] sequence index of the current field
0x114    ``STATUS``         RO    0        [0] ``BUSY``, [1] ``PLACED``, [2] ``FFT_SAT`` (sticky),
                                           [3] ``REFUSED`` (last response), [4] ``CLEARING``
0x118    ``DISCARD_COUNT``  RO    0        [7:0] discarded captures, wraps
0x11C    ``REFUSE_COUNT``   RO    0        [7:0] refused responses, wraps
0x120    ``EXPONENT``       RO    0        [3:0] ``E_F``, [11:8] ``E_I`` of the last transform
0x124    ``MAIN_TAP``       RO    0        [17:0] main tap ``M`` of the last response, saturated to
                                           18 bits (specification, Transform);
                                           ``v[0]`` in revisions 1 and 2
0x128    ``UPDATE_CYCLES``  RO    0        [15:0] ``clk`` cycles of the last update or placement
                                           (specification, Update timing)
0x140    ``WIN_DELAY[w]``   RW    3+32w    [9:0] delay of window ``w``, at 0x140 + 4w, w = 0 to 7
0x188    ``TABLE_DATA``     RW    --       table entry ``TABLE_ADDR`` of table ``TABLE_SEL``
=======  =================  ====  =======  ===========================================================

Bits that no field of a register defines must be written as 0. Revision 1
ignores them in a write, but a later revision may give them a function, as
revision 2 does with ``IRQ_ENABLE[1]``.

``WIN_DELAY`` reads the delays in force in the lanes. A write sets the value
that the next ``LOAD`` uses, and placement overwrites it. A written value
below 3 is stored as 3 and one above 992 as 992. Revisions 1 and 2 store
the written value, and a ``LOAD`` uses it. Windows that ``LANES`` does
not build read zero and ignore writes (windows 2 to 7 in ``gcr16``).

``BUSY`` is set while the solver clears the tap store after a reset or a
``RESTART``, from the end of a capture until its swap, and from a ``LOAD``
until its swap. A response that the main tap check refuses has no swap, so
``BUSY`` falls at the refusal. ``CLEARING`` marks the clear alone.

Tables
------

Table data are reached through ``TABLE_SEL``, ``TABLE_ADDR`` and ``TABLE_DATA``.
Every data access crosses alone, and ``TABLE_ADDR`` increments after each
one that answers OKAY. A table access while ``ENABLE`` or ``BUSY`` is set
answers ERROR and changes nothing, so a table access never meets a transform
or a tap update.

=====  ==============  ===========  =============  ====================================================
Sel    Table           ``gcr``      ``gcr16``      Entry
=====  ==============  ===========  =============  ====================================================
0      spectrum        2048         2048           bin ``k``: [15:0] ``Qr``, [31:16] ``Qi``
1      twiddles        512          512            entry ``k``: [15:0] ``tr``, [31:16] ``ti`` (Q2.14)
2      tap store       320          128            tap: [15:0] Q1.15, read sign-extended
=====  ==============  ===========  =============  ====================================================

FIR tap ``i`` is tap-store entry ``i`` and tap ``j`` of window ``w`` is entry
``64 + 32 w + j``. An entry beyond the table, and every entry of
``TABLE_SEL`` 3, reads zero and ignores writes. Such an access answers OKAY
and advances ``TABLE_ADDR``, unless ``ENABLE`` or ``BUSY`` is set. The ERROR
rule above comes first, whatever the select and the entry. In ``gcr16`` the
tap store table ends at entry 127, so entries 128 to 2047 read zero and
ignore writes.

The host loads the twiddles as ``tr = round(16384 cos(2 pi k / 2048))`` and
``ti = round(-16384 sin(2 pi k / 2048))``. For a reference ``g`` (the
signal that one field adds to the capture, 2048 samples, so that the
eight-field sum is ``8 g``) with transform ``G``, the spectrum is ``Q[k] =
2^(S+1) / G[k]`` in bins where the reference has energy and zero elsewhere,
with ``S`` from 8 to 31 chosen so that every part fits in 16 bits. In
revision 3 the block measures the main path's gain over the bins that the capture shows
(Payette-GCR specification, Transform) and takes it out of the response,
so a channel without echo gives a residual near zero and the taps stay
near zero. ``MAIN_TAP`` then reads about ``16 N`` times the main path's
gain, where ``N`` is the number of bins kept. A reference with energy in
1,309 of the 2,048 bins reads about 20,944 at unit gain. In revisions 1
and 2 the response is the whole channel's through the spectrum, and an
echo-free channel gives ``v[0]`` near 32,768 times the share of bins kept.

Interrupt
---------

The video domain toggles a flag at each update-done event, and the toggle
crosses to ``hclk``. Each change sets ``IRQ_STATUS.UPDATE_DONE``.
``IRQ_STATUS.VIDEO_RESET`` is set in every ``hclk`` cycle in which the video
reset indicator (``HOST_STATUS[0]``) is set. A write of 1 clears a status
bit. When a set and a clear meet in one ``hclk`` cycle, the set wins and the
bit stays 1. Neither reset raises an update-done event.

An update-done event that meets the start of a video reset is either
reported once or lost. The toggle's change passes three synchronizer stages
clocked by ``hclk`` and counts only while the video reset indicator is
clear, and the indicator sets at the second rising ``hclk`` edge after
``rst_n`` falls. So:

* If ``rst_n`` falls after the second rising ``hclk`` edge that follows the
  toggle change, the event is reported. ``IRQ_STATUS.UPDATE_DONE`` is set
  and ``UPDATE_COUNT`` advances at the same edge, at least one edge before
  ``IRQ_STATUS.VIDEO_RESET`` is set.
* If ``rst_n`` falls before that edge, the event is lost, and neither
  ``UPDATE_DONE`` nor ``UPDATE_COUNT`` shows it.
* A fall close to that edge can give either outcome.

The reset's own return of the toggle is never reported. From the edge at
which ``VIDEO_RESET`` is set, no update-done event of the interrupted update
comes, during the reset or after the indicator clears, so a write of 1 to
``UPDATE_DONE`` from then on clears it for good. ``UPDATE_COUNT`` holds
while the indicator is set and then reads 0, at the edges that Counters
gives. This holds in every revision.

``irq_update`` is a register. At each ``hclk`` edge it takes the value below,
formed from the register values before that edge.

===========  ==============================================================
Revision     ``irq_update`` next
===========  ==============================================================
1            ``UPDATE_DONE`` and ``IRQ_ENABLE[0]``
2, and       ``UPDATE_DONE`` and ``IRQ_ENABLE[0]``, or ``VIDEO_RESET`` and
``gcr16``    ``IRQ_ENABLE[1]`` and the video reset indicator clear
===========  ==============================================================

In revision 2 and ``gcr16`` the video reset term is held low while the
indicator is set, because the status bit is set again in every cycle of a
video reset and a write of 1 cannot clear it until the indicator clears. With
``IRQ_ENABLE[1]`` set:

* A video reset of any length raises ``irq_update`` once, at the ``hclk``
  edge after the one at which the indicator clears.
* One write of 1 to ``IRQ_STATUS[1]`` after that clears the bit, and
  ``irq_update`` falls one cycle after the write's data phase unless the
  update-done term holds it.
* A write of 1 to ``IRQ_STATUS[1]`` while the indicator is set leaves the
  bit set, and the term stays low until the indicator clears.
* If the bit is still set when another video reset begins, the term falls
  at the edge after the indicator sets and rises again at the edge after it
  clears.

A write that sets ``IRQ_ENABLE[1]`` while the status bit is already set and
the indicator clear raises ``irq_update`` one cycle after the write's data
phase. ``hresetn`` clears both enables and both status bits, and
``irq_update`` falls.

Counters
--------

``UPDATE_COUNT``, ``FIELD_COUNT`` and ``SAT_COUNT`` are Gray-coded in the
``clk`` domain and synchronized bit by bit. Each advances at most once per
sample, so the host copy is never more than one step behind a value that
the counter held. ``FIELD_COUNT`` is not the sequence index, so a write to
``SEQ_PHASE`` never changes it.

``hresetn`` clears the host copies and every stage of their synchronizers,
so after the release a copy reads 0 until its synchronizer has refilled.
Below, edge ``n`` is the ``n``-th rising ``hclk`` edge at which ``hresetn``
is high, and a read belongs to the edge that samples its address phase, so
the first transfer after the release is read at edge 1. With ``rst_n`` high
and the video reset indicator clear from the release on, the registers that
follow the ``clk`` domain read as follows.

=================  ====================================================================
Register           Read at edge ``n`` after the release of ``hresetn``
=================  ====================================================================
``UPDATE_COUNT``,  0 at edges 1 to 4. From edge 5, the count that the ``clk`` domain
``FIELD_COUNT``,   held at edge ``n - 4``, so a count that does not change reads its
``SAT_COUNT``      value from edge 5 on
``IRQ_STATUS``     [0] reads 0 at edges 1 to 6. A change of the update-done toggle
                   that its synchronizer samples at edges 1 to 3 sets no status, and a
                   later one sets ``UPDATE_DONE`` from edge 7 at the earliest.
                   ``UPDATE_COUNT`` counts every update. [1] reads 0
``HOST_STATUS``    [1] reads 1 at edges 1 to 6. If ``hresetn`` cut off no crossing, it
                   reads 0 from edge 7, because the video side answers the release
                   within six ``clk`` cycles of edge 1. [0] reads 0
=================  ====================================================================

While the indicator is set, the copies hold 0 and follow once it clears, as
after ``rst_n``. ``IRQ_STATUS[1]`` and ``HOST_STATUS[0]`` then read 1 from
edge 1.

After a video reset the edges are counted in the same way from the release
of ``rst_n``: edge ``n`` is the ``n``-th rising ``hclk`` edge at which
``rst_n`` is high, and the indicator clears at edge 5 (Resets). With
``hresetn`` high throughout:

=================  ====================================================================
Register           Read at edge ``n`` after the release of ``rst_n``
=================  ====================================================================
``UPDATE_COUNT``   the value held before the reset at edges 5 and 6, and 0 from edge 7
                   until the counter advances
``FIELD_COUNT``    as ``UPDATE_COUNT``
``SAT_COUNT``      as ``UPDATE_COUNT``
``HOST_STATUS``    [0] reads 1 up to edge 5 and 0 from edge 6. [1] reads 1 up to edge 9
                   and 0 from edge 10 when no access was in flight
=================  ====================================================================

Where requests meet
-------------------

==============================================  =================================================
Requests                                        Outcome
==============================================  =================================================
Table write against a transform read            never meet: the table access answers ERROR
Tap read or write against a tap update          never meet: the table access answers ERROR
Register write against its use                  each value is sampled when used (``CAP_OFFSET``
                                                at each reference line start, ``SPEC_SHIFT``
                                                when the last forward stage starts (in
                                                revisions 1 and 2, when the product
                                                starts), ``MU`` when the tap
                                                sweep starts, after the transform and the main
                                                tap check); a write in that same cycle is used
                                                next time
Interrupt set against its clear                 set wins
Update-done event against the start of a        reported once, at least one ``hclk`` edge before
video reset                                     ``VIDEO_RESET`` is set, or lost (Interrupt); never
                                                reported after that
``IRQ_ENABLE[1]`` set against the indicator     ``irq_update`` rises one cycle after the later of
clearing (revision 2)                           the write's data phase and the edge at which the
                                                indicator clears, if ``VIDEO_RESET`` is set
``SEQ_PHASE`` write against a field start       the write wins; the written index belongs to the
                                                field that starts, and a capture in progress is
                                                discarded
``RESTART`` while an update runs                the update finishes with its swap, then the
                                                clear runs; no capture starts at the swap's
                                                field start, and the first capture starts at
                                                the first field start at least 80 samples after
                                                the swap
``RESTART`` while an update runs whose          the clear runs at the refusal
response is then refused
``RESTART`` during a capture                    the capture is abandoned and no discard is
                                                counted; the next capture follows as after any
                                                ``RESTART``
``RESTART`` while a ``LOAD`` waits for its      the swap still comes, with the loaded taps and
swap                                            delays, and the clear runs after it, as for an
                                                update
``LOAD`` while adaptation runs                  ignored: ``LOAD`` is taken only when ``ENABLE`` is
                                                clear before and after the write and ``BUSY`` is
                                                low; a ``LOAD`` written with ``RESTART`` waits
                                                for the clear when ``BUSY`` is low, and is
                                                ignored while ``BUSY`` is set (an update
                                                running with ``ENABLE`` clear)
``ENABLE`` cleared during a capture             the capture is abandoned, not counted
Two accesses to the crossing                    taken in order; the second waits
==============================================  =================================================

Resets
------

Each reset alone:

* ``rst_n`` (video domain): every ``clk``-domain register returns to its reset
  value, the filter's delay line, history and lane taps become zero, and the
  solver writes zero to the tap store. The tables (spectrum, twiddles) keep
  their contents. A video access in flight answers ERROR if the video reset
  was seen before it was performed; it may have been performed. The host
  port keeps running. While the video reset indicator is set, every video
  access answers ERROR at once, the Gray copies hold, and the toggle
  reference reloads without an event. ``IRQ_STATUS.VIDEO_RESET`` is set. The
  counters restart at 0, and the host copies follow once the indicator
  clears. In revision 2, with ``IRQ_ENABLE[1]`` set, ``irq_update`` rises
  once after the indicator clears (Interrupt).
* ``hresetn`` (host domain): every host register returns to its reset value
  and ``irq_update`` falls. The video domain keeps running and keeps its
  registers. An access in flight is lost; a write may or may not have been
  performed, and no other entry changes. The held address and data of the
  crossing have no reset. After ``hresetn`` the host port starts no new
  crossing until it sees the video side idle, with wait states meanwhile.

After each reset ends:

* Video: the first strobe taken is the one sampled at the third rising
  ``clk`` edge at which ``rst_n`` is high. The video reset indicator in the
  ``hclk`` domain clears at the fifth rising ``hclk`` edge at which ``rst_n``
  is high (a three-stage synchronizer that the reset sets directly, then two
  plain flops). A video access whose address phase comes earlier answers
  ERROR; host registers answer at once.
* Host: the transfer whose address phase is sampled at the first rising
  ``hclk`` edge with ``hresetn`` high is taken. For six ``hclk`` cycles after
  that edge the host port starts no crossing, so that it never reads an
  acknowledge from before the video side saw the host reset. A video access
  in that time waits, unless the video reset indicator is set. The
  indicator's rule comes first, and such an access answers ERROR at once.
  The registers that follow the ``clk`` domain read 0
  at the first edges after the release (Counters).
* After its own reset the video side takes no request until it has seen the
  host port's video reset indicator rise and clear again, so a request raised
  just before the indicator rose is never performed.

A host reset inside a video reset:

* ``hresetn`` clears the host registers and ``irq_update`` as above, but the
  video reset indicator is reset by ``rst_n`` alone and stays set. So
  ``IRQ_STATUS.VIDEO_RESET`` is set again at the first ``hclk`` edge after
  the host release, ``HOST_STATUS[0]`` reads 1, and video accesses answer
  ERROR until the indicator clears.
* In revision 2 and ``gcr16``, an ``IRQ_ENABLE[1]`` written after the host
  release and before the indicator clears raises ``irq_update`` once, at
  the edge after the indicator clears (Interrupt).

A host reset that outlasts the video reset indicator (``hresetn`` low from
inside a video reset until after the indicator clears):

* The host port leaves its reset with the indicator already clear, so it
  never sees it set. ``IRQ_STATUS.VIDEO_RESET`` and ``HOST_STATUS[0]`` read
  0, and no ``irq_update`` comes from that video reset, even with
  ``IRQ_ENABLE[1]`` written after the release.
* Video accesses answer OKAY once the six settling cycles have passed,
  because the video side has already seen the indicator rise and clear.
* Software that must learn of such a video reset reads the video registers
  or the counters, which are back at their reset values (``MU`` reads 4 and
  ``UPDATE_COUNT`` 0, for example).
