Payette-GCR specification
=========================

Payette-GCR is the ghost canceller of the video decoder. It sits between the
front end and the comb filter on their 108 MHz clock (``clk``, eight cycles
per 13.5 MS/s sample), removes echoes from the composite video, and adapts
itself from the ghost cancellation reference that the broadcaster places on
one line of every field. The block is flat, in IHP SG13G2, with single-port
SRAMs. Its size is set by the parameter ``LANES`` (16 to 40 in steps of 4).

Two blocks are built from it. ``gcr`` has 40 lanes and eight SRAMs.
``gcr16`` has 16 lanes and seven SRAMs, carries revision 2's function, and
is pin for pin a drop-in for ``gcr`` in an outline of its own. Where the two
differ, the tables below give both.

The ports, registers and tables are in the Payette-GCR interface. This document gives
the function, the number formats that make the block bit-exact to the model
in ``model/``, the units and their pipeline, and the rules that the testbench
relies on.

Data flow
---------

* Video enters on the west edge. The filter delays the main path by 64
  samples, adds a 64-tap FIR over the 64 newer input samples (pre-ghosts) and
  a set of 32-tap recursive windows over past outputs (post-ghosts), and sends
  each result east at one fixed delay.
* Capture adds the output samples of the reference line into its
  accumulator, with the sign that the eight-field sequence gives each field.
* After eight good fields the transform engine computes the forward FFT of
  the capture, multiplies it by the host's inverse reference spectrum and
  computes the inverse FFT. The result is the response of the channel as seen
  at the output.
* The tap solver places the windows on the first response. On every later
  response it moves each tap against its response value and loads the
  rounded taps into the lanes' shadow banks. The lanes swap banks at the next
  field start.
* The host loads the tables, sets the controls and reads status over
  AHB-Lite on ``hclk``. An interrupt tells it that an update is done and, in
  revision 2, that a video reset has ended.

Sizes
-----

=========================  =========================================
Item                       Value
=========================  =========================================
Lanes                      ``LANES``, 16 to 40 in steps of 4
Taps per lane              8
FIR taps                   64 (lanes 0 to 7)
Windows                    ``W = (LANES - 8) / 4``, 32 taps each
Taps in all                ``8 * LANES`` (at most 320)
Window delay ``d``         3 to 992, window covers ``d`` to ``d + 31``
Post-ghost reach           3 to 1023 samples (0.22 us to 75.8 us)
Pre-ghost reach            1 to 64 samples (4.7 us)
Capture length             2048 samples
Transform                  2048-point complex, radix 2
History copies             ``ceil(W / 4)``
=========================  =========================================

==========================  ==================  ==================
Item                        ``gcr``             ``gcr16``
==========================  ==================  ==================
``LANES``                   40                  16
Windows                     8                   2
Taps in all                 320                 128
History copies              2                   1
==========================  ==================  ==================

Memories
--------

Every memory is a single-port SRAM of the kit with no reset. The filter
writes the history, the capture its accumulator, the transform its working
data, and the solver the tap store. The host loads the spectrum, the
twiddles and the tap store through the table port.

============================  ================  ================
Memory                        ``gcr``           ``gcr16``
============================  ================  ================
Capture accumulator           1024x32           1024x32
FFT working data              2 x 1024x32       2 x 1024x32
Inverse reference spectrum    1024x64           1024x64
Twiddles                      512x32            512x32
Output history                2 x 1024x16       1 x 1024x16
Tap store                     512x16            256x16
============================  ================  ================

The tap store holds one entry per tap (``8 * LANES``) and is updated in
place, because the lanes' two register banks keep the old set in use until
the swap. In ``gcr16`` it is the smallest macro of the kit that holds 128
taps.

Number formats
--------------

All arithmetic is two's complement. ``floor`` rounds toward minus infinity,
``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit signed number, and
``rhu(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)`` for ``k >= 1`` and ``v`` for
``k = 0`` (round half up).

========================  ==========================================================
Quantity                  Format
========================  ==========================================================
Sample ``x``, ``y``       10-bit integer
FIR operand               the sample as 12 bits with two zero fraction bits (``4x``)
History ``h``             12 bits with two fraction bits
Tap in the tap store      16 bits, Q1.15
Tap in a lane ``c``       14 bits, Q1.13: ``min(rhu(t, 2), 8191)``
Product                   26 bits, 15 fraction bits
Accumulator               30 bits, 15 fraction bits, modulo ``2^30``
Capture word              16 bits per sample, modulo ``2^16``
Transform data            16-bit real and imaginary parts, block floating point
Twiddle                   16-bit real and imaginary parts, Q2.14 (16384 is 1.0)
Inverse spectrum bin      16-bit real and imaginary parts, scaled by the host
========================  ==========================================================

Filter
------

Output ``y[m]`` belongs to input ``x[m]`` (the main-path sample). With ``F[i]``
the FIR taps (``i`` = 0 to 63), ``C[w][j]`` the taps of window ``w`` (``j`` =
0 to 31) and ``d[w][k]`` the delay of window ``w`` in force for frame ``k``,
the accumulator is

.. code-block:: text

   A[m] = ( x[m] * 2^15
          + sum_i  F[i]    * 4 * x[m + 64 - i]
          + sum_wj C[w][j] * h[m - j - d[w][m - j]] )  modulo 2^30

read as a signed 30-bit number. Then

.. code-block:: text

   y[m] = sat(rhu(A[m], 15), 10)
   h[m] = sat(rhu(A[m], 13), 12)

The sum has no intermediate rounding, so the order of additions does not
matter. An output is counted as saturated when ``rhu(A[m], 15)`` lies outside
-512 to 511. Note that a window operand is the history value that entered the
window's first register at frame ``m - j``, fetched with the delay in force
for that frame. A delay change therefore moves through the window one
register per sample, as the data does.

After a video reset the delay line, the history and all lane taps are zero.
Window delays reset to ``d[w] = 3 + 32 w``.

Slot schedule
~~~~~~~~~~~~~

A frame is the eight cycles of one sample, started by ``vin_strobe``. During
the frame of ``y[m]`` the delay line holds ``x[m+63]`` down to ``x[m]`` and the
broadcast register receives ``x[m+64]`` before slot 7. In lane ``l`` (0 to 7)
slot ``s`` (0 to 7) the FIR product uses tap ``i = 8 l + 7 - s``, so lane 0
slot 7 alone reads the broadcast register. Window ``w`` occupies lanes
``8 + 4 w`` to ``11 + 4 w``, and lane ``8 + 4 w + q`` slot ``s`` serves window
tap ``j = 8 q + 7 - s``. The delay line and the window registers shift once,
on the edge after slot 7's operands are selected. The main-path sample starts
the accumulator in slot 0.

In slot ``s`` every lane selects its operands at position ``7 - s``. The
filter decodes that position one cycle early, from the next value of the
3-bit slot count, into a one-hot register of 8 bits (``lane_select``) that
drives all lanes. Each lane forms its data and tap operands as an AND-OR of
its eight positions with these bits, so no decoder lies between the register
and the lane array, and the layout flow can copy the register by placed
region as it does the broadcast sample and the bank swap. The register is
clear during reset, when every operand source is zero, and the slot count
itself stays for the history reads, the head fetches and the frame end.

Each history copy serves up to four windows, with four reads and one write
in a frame. With ``C`` copies, window ``w`` reads copy ``w mod C`` in read
slot ``floor(w / C)`` (0 to 3). In ``gcr`` that is copy ``w mod 2`` in slot
``floor(w / 2)``, and in ``gcr16`` windows 0 and 1 read the one copy in
slots 0 and 1. Every output is written to every copy on the edge that
starts the frame after next, which is one cycle after rounding in ``gcr``
and two in ``gcr16``. A window at delay 3 reads that entry two to five
edges later, by its read slot. The recursion therefore closes through the
SRAMs at this pipeline, with no bypass register. A pipeline with added stages would need a
bypass of the latest outputs for the shortest delays.

Pipeline and delay
~~~~~~~~~~~~~~~~~~

=======================================  =========  =========  ==========
Stage (one register each)                ``gcr``    ``gcr16``  ``gcr_lp``
=======================================  =========  =========  ==========
Input register at the port               1          1          1
Broadcast register                       1          1          1
Operand register (one-hot select)        1          1          1
Multiplier                               2          2          1
Adder tree                               3          2          3
Accumulator                              1          1          1
Round and saturate                       1          1          1
Output path after saturation             0          1          1
Output register at the port              1          1          1
Total                                    11         11         11
=======================================  =========  =========  ==========

Sixteen products need only four adder levels. Over three stages, one or two
stages would hold a single level and gain an estimated 1.5 to 3 ns of slack
at the slow corner, against the 1.0 ns allowed between the worst slacks of
the multiplier and tree stages. ``gcr16`` therefore splits the levels evenly
over two stages, and its freed register stands after rounding and
saturation, which keeps the output delay of ``gcr``.

``vout_strobe`` for ``y[m]`` is high exactly 523 cycles (512 + 11) after
``vin_strobe`` of ``x[m]`` was high, for every sample. The output flags are
the input flags of ``x[m]``, delayed with it. The limit is 512 + 18.

The recursion is the tightest loop. ``y[n]`` is rounded 14 cycles after its
frame starts (13 in ``gcr16``), and a window at delay 3 needs ``h[n]`` in its first register at
the shift edge that starts frame ``n + 3``, 24 cycles later.

Capture
-------

Capture works on the filter's outputs and their flags, as they leave the
filter. A field is the run of samples from one output field start to the
next. The reference line starts at an output sample with both
``line_start`` and ``ref_line`` set. Capture takes the ``2048`` samples that
begin ``CAP_OFFSET`` samples after that sample (``CAP_OFFSET`` = 0 takes the
line-start sample itself).

The field sign comes from the sequence index ``p`` (``SEQ_PHASE``), which
every output field start advances by one, modulo 8:

=====  ===  ===  ===  ===  ===  ===  ===  ===
``p``  0    1    2    3    4    5    6    7
sign   +1   -1   +1   -1   -1   +1   -1   +1
=====  ===  ===  ===  ===  ===  ===  ===  ===

The signs add to zero, so any content that repeats unchanged in every field
cancels, whichever field a capture starts on. A capture is eight consecutive
fields. Its value is

.. code-block:: text

   c[n] = sum over its eight fields f of sign(p_f) * y_f[n]   (modulo 2^16, n = 0 to 2047)

A field is good when it holds exactly one reference line start and its 2048
samples complete before the next field start. A capture is discarded, and
counted in ``DISCARD_COUNT``, at the first sign of a bad field: a second
reference line start in a field, a field start while samples are being
taken, or a field start after a field that took none. A discarded capture
starts again as field 0 at that same field start. A write to ``SEQ_PHASE``
also discards a capture in progress. A capture completes with the last sample
of its eighth field.

Transform
---------

The capture is loaded as ``re = c[n]``, ``im = 0``, in bit-reversed order. The
forward transform is decimation in time (natural output), the inverse is
decimation in frequency (natural input, bit-reversed output). ``W^k =
exp(-2 pi j k / 2048)``. The twiddle table holds entry ``k`` (0 to 511) as the
host loaded it, ``T[k] = (tr, ti)``. For ``k`` from 512 to 1023 the engine uses
``W^k = -j T[k - 512] = (ti, -tr)``. The model takes the table as loaded, so
exactness never depends on the table's values.

``r14(v) = rhu(v, 14)`` and ``half(v) = rhu(v, 1)``.

Forward stage ``s`` (0 to 10, ``m = 2^s``) pairs ``a = X[g + i]`` and ``b = X[g +
i + m]`` for every group start ``g`` (a multiple of ``2m``) and ``i`` = 0 to
``m - 1``, with ``(wr, wi) = W^(i * 1024 / m)``:

.. code-block:: text

   t  = ( r14(wr*br - wi*bi), r14(wr*bi + wi*br) )
   X' = a + t,   Y' = a - t
   if the stage halves: X' = half(X'), Y' = half(Y')   (each part)
   X[g+i] = sat(X', 16),  X[g+i+m] = sat(Y', 16)      (each part)

Inverse stage ``s`` (10 down to 0) uses the conjugate twiddle ``(wr, -wi)``:

.. code-block:: text

   X' = a + b
   Y' = ( r14(wr*dr + wi*di), r14(wr*di - wi*dr) )   with d = a - b
   if the stage halves: X' = half(X'), Y' = half(Y')
   saturate each part to 16 bits

Block floating point: a stage halves when the peak of the previous stage's
outputs, the largest ``|re|`` or ``|im|`` after saturation, exceeds
``2^14``. A peak of exactly 16,384 does not halve. The previous stage of
forward stage 0 is the load, and that of inverse stage 10 is the product.
``E_F`` and ``E_I`` count the halving stages of each transform. Every
saturation sets the sticky status bit ``FFT_SAT``.

The last forward stage also measures the main path. As it writes each
output ``X[k]``, the transform forms the real part of its product with the
inverse reference spectrum ``Q[k]`` (bin ``k`` as the host loaded it) before
any rounding, ``a[k] = Xr*Qr - Xi*Qi``, which is exact in 33 bits. With ``S =
SPEC_SHIFT``, bin ``k`` is kept when ``Q[k] != 0`` (either part) and ``4 *
a[k] >= 2^(S + 4 - E_F)``, which is when the capture shows at least a
quarter of the reference's level there. ``N`` is the number of kept bins (0
to 2048) and ``A`` the sum of ``a[k]`` over them. After the stage's last
write the transform forms, one quotient bit a cycle:

.. code-block:: text

   b = floor(A / N)   (0 when N = 0)
   M = floor(A * 2^(E_F - S))

``b`` is the product that a channel without echo, at the gain measured over
the kept bins, gives in every kept bin, and ``M`` is the main tap of the
whole response in tap units (Q1.15). The product pass takes ``b`` away and
keeps eight more fraction bits than the spectrum's shift alone:

.. code-block:: text

   P[k] = ( sat(rhu(a[k] - c[k], S - 8), 16), sat(rhu(Xr*Qi + Xi*Qr, S - 8), 16) )
   c[k] = b for a kept bin, 0 otherwise

For ``S`` below 8 the shift is 0 and the tap solver refuses the response.

The response ``R[n]`` is the real part of the inverse transform's output
``n`` (natural order). Its value in tap units is ``v[n] = R[n] * 2^(E_F +
E_I - 8)``. ``v`` is the residual echo response: the channel's response
through the spectrum less that of a channel without echo at the measured
gain. The capture holds eight times the reference ``g``, so with the
spectrum rule of the Payette-GCR interface (``Q[k] = 2^(S+1) / G[k]``)
``a[k]`` is ``2^(S + 4 - E_F)`` times the channel's gain in bin ``k``. An
echo-free channel at unit gain gives ``M = 16 N``, and at any gain it gives
``P`` and ``v`` of zero up to rounding. Without ``b`` the response would
show the main path's band-limited shape (``16 N`` at ``n`` = 0, with side
lobes on both sides that depend on which bins are kept) as echo, and the
taps would move against the main path's own side lobes at every update. A
bin in which the capture is weaker than a quarter of the reference (outside
the reference's band, or in a null of the channel) is left out of ``N``,
``A`` and ``c``, because taking ``b`` away there would leave a residual
that no tap can change, and the updates would add it up without end. Such a
bin keeps its own product, at most a quarter of a kept bin's, so the
updates drive the response there toward zero rather than toward the main
path.

Tap solver
----------

Response index ``n`` stands for delay ``n`` for ``n`` < 1024 and for delay
``n - 2048`` above. FIR tap ``i`` acts on ``x[m + 64 - i]``, a pre-ghost at
delay ``i - 64``, so it reads ``R[1984 + i]``. Window tap ``j`` of window ``w``
reads ``R[d[w] + j]``.

Window placement
~~~~~~~~~~~~~~~~

The first response after a restart places the windows and changes no tap.
It scores the residual, so the windows go to the echoes rather than to the
main path's side lobes. Placement takes no check, so a response with ``S``
below 8 or ``N`` = 0 places the windows as any other does.
For every start ``d`` from 3 to 992 the score is ``S(d) = sum over j = 0..31
of |R[d + j]|`` (with ``|-32768| = 32768``). Window 0 takes the start with the
highest score, window 1 the highest among starts whose span does not overlap
window 0, and so on, ties going to the smaller start. Placement computes the
scores as a running sum, one pass over the response for each window.

Tap update
~~~~~~~~~~

Every later response is first checked. It is refused, and counted in
``REFUSE_COUNT``, unless ``S >= 8``, ``N > 0`` and ``8 N <= M <= 24 N``,
which holds when the main path's gain over the kept bins lies within 0.5
to 1.5. With ``N`` = 2048 the bounds are 16,384 to 49,152. The check reads
``M`` because ``b`` has taken the main tap out of ``v[0]``. A refused
response changes nothing. Otherwise every tap ``t`` in the tap store
(Q1.15) becomes

.. code-block:: text

   t' = sat(t - floor(v[n] / 2^MU), 16) = sat(t - floor(R[n] * 2^(E_F + E_I - 8 - MU)), 16)

where ``n`` is the tap's response index and ``MU`` the register value when
the tap sweep starts, after the transform and the main tap check. The
residual is the response with its sign turned, so the tap moves against
each echo it sees. The new taps are rounded to 14 bits
and loaded into the lanes' shadow banks.

Adaptation sequence
-------------------

All field starts below are output field starts.

1. After a video reset, and on every ``RESTART``, the solver writes zero to
   the whole tap store and both lane banks, and marks the windows unplaced.
   The zero taps reach the active bank at the next frame start, as a swap
   does, so every output is formed from one tap set. After a swap with a
   ``RESTART`` behind it, the swap's field-start sample has the new taps and
   the zero taps start with the next sample. New window delays take effect
   only while the active taps are zero.
2. While ``ENABLE`` is set, a capture starts at a field start.
3. When a capture completes, the transform runs, then placement (first
   response) or the check and the update (later ones). This is one update,
   and it takes fewer than 60,000 cycles from the capture's last sample.
4. The lanes swap banks, and placed window delays take effect, at the first
   field start after the update ends. The field-start sample is the first
   output formed with the new taps and delays. No capture starts between the
   end of an update and its swap. The next capture starts at the field start
   that performs the swap, so it sees only the new taps. After a ``RESTART``
   written during the update, no capture starts there, and the first one
   starts at the first field start at least 80 samples after the swap.
5. An update that ends in a swap toggles the update-done event and advances
   ``UPDATE_COUNT`` at its swap. Placement swaps too, with zero taps, and
   counts as an update. A refused response swaps nothing, and the next capture starts at
   the next field start.
6. Clearing ``ENABLE`` abandons a capture in progress. A transform or update
   already running finishes, with its swap. ``BUSY`` reads 1 until then.

``LOAD`` copies the tap store and the ``WIN_DELAY`` registers into the lanes,
rounded as above, and swaps at the next field start, whose sample is the
first output formed with the loaded taps and delays. It is taken only while
adaptation is stopped.

Update timing
~~~~~~~~~~~~~

An update takes a fixed number of ``clk`` cycles. Block floating point and
saturation change only the data, and no pass or sweep waits on a value, so
the length depends only on ``LANES`` and on whether the response is placed or
updates the taps. It is counted from the cycle in which the capture's last
sample leaves on ``vout_strobe`` to the cycle in which the solver writes the
last tap into the lanes' shadow banks. With ``T = 8 * LANES`` taps and ``W``
windows:

==========================  ======================  ========  =========
Step                        Cycles                  Update    Placement
==========================  ======================  ========  =========
Transform start             1                       1         1
Transform                   1,028 + 23 * 2,056 + 2  48,318    48,318
Gain sums and division      37                      37        37
Main tap read and check     7                       7         7
Window placement            520 W                             4,160
Window delay writes         W                                 8
Tap sweep                   update ``2T + 5``,      645       326
                            placement ``T + 6``
Total at ``LANES`` = 40                             49,008    52,857
==========================  ======================  ========  =========

The transform's load pass starts in the cycle after the transform start, reads
the capture at one word a cycle and takes 1,028 cycles. Each of the 23
butterfly and product passes (11 forward stages, the product and 11 inverse
stages) issues one operation every other cycle and writes its last result 9
cycles after its last read. A pass starts reading in the cycle after the
previous pass wrote its last word, so it takes 2,056 cycles. The product
pass waits 37 cycles more after forward stage 10, for the last gain sums
(4 cycles) and the division (33 cycles). The done flag
rises 2 cycles after the last write of inverse stage 0. Placement steps
through 512 response pairs per window, one a cycle, and needs 8 more cycles to
empty its pipeline. The update sweep reads and writes the taps on alternate
cycles, and the placement sweep loads zero taps at one a cycle. In both, the
last tap reaches the shadow bank 7 cycles after its step of the sweep.

In closed form an update takes ``48,368 + 2T`` cycles and a placement
``48,369 + 521 W + T``. In ``gcr16`` (``T`` = 128, ``W`` = 2) that is
48,624 and 49,539 cycles. Both stay under the 60,000 cycles of step 3 at
every ``LANES``, and the longest is a placement at 40 lanes. The swap that follows
waits for a field start and is not counted.

``UPDATE_CYCLES`` holds this count for the last update or placement. A
refused response leaves it unchanged, and a ``LOAD`` does not write it. A
video reset clears it to 0, and ``RESTART`` keeps it.

Verification timing
-------------------

The model works at sample level. These bounds let a stimulus place its field
starts and host actions where the cycle-level outcome is fixed.

=================================================  ======================================
Event                                              Takes effect
=================================================  ======================================
Write to a clk-domain register                     within 16 samples of its address phase
``ENABLE`` or ``RESTART``: first capture           first field start at least 80 samples
                                                   after the write
``LOAD``: swap                                     first field start at least 80 samples
                                                   after the write
Update or placement: swap, next capture            first field start at least 7,500
                                                   samples after the capture's last sample
``RESTART`` during an update: first capture        first field start at least 80 samples
                                                   after the swap
``RESTART`` behind a pending swap: zero taps       from the sample after the swap; the
                                                   clear is over 80 samples after the swap
Refused response: next capture                     same as an update
Discarded capture: restart                         at the discarding field start
=================================================  ======================================

A stimulus keeps every field start out of the window between an event and
its bound. Sample ``k`` of a stimulus is the ``k``-th strobe since the last
video reset.

Clocks, resets and test
-----------------------

``clk`` runs at 108 MHz and ``hclk`` at 50 MHz, asynchronous to each other.
``vin_strobe`` is high for one cycle in every eight, and its frames follow
one another without gaps.

``rst_n`` is synchronized into ``clk`` by two flops. The video domain leaves
reset at the second rising edge of ``clk`` at which ``rst_n`` is high, and the
first ``vin_strobe`` taken is the one sampled at the third such edge or
later. ``hresetn`` is released in step with ``hclk`` by the system, so the
host port's flops take it directly, and the first transfer taken is the one
whose address phase is sampled at the first rising edge of ``hclk`` at which
``hresetn`` is high. The Payette-GCR interface, Resets, gives what each reset alone does.

Clock gates (the kit's ``sg13g2_slgcp_1`` behind ``gcr_clock_gate``, with the
test enable on ``scan_en``) cover the delay line and window registers, the
lanes' shadow banks, and the capture, transform and solver when idle. The
design has full scan with 16 chains. ``test_mode`` bypasses the reset
synchronizers so that the reset pins control every flop during test.

RTL freeze
----------

The RTL of ``gcr`` was frozen after the first full pass through routing and
the whole sign-off (runs place-11 to route-03). The outline was fixed then
from the synthesized area with scan at 62% utilization and 1.5 to 1.
``gcr16`` has an outline of its own, fixed by the same rule from the
synthesis of its RTL at its own freeze (commit ec82d95, 43,961 cells). The
floorplan notes derive both.

=========================  ==========================  ==========================
Item                       ``gcr``                     ``gcr16``
=========================  ==========================  ==========================
Die                        2664.165 x 1776.110 um      2112.39 x 1408.26 um
Die area                   4.732 mm2                   2.975 mm2
Aspect ratio               1.500                       1.500
=========================  ==========================  ==========================

Later RTL changes need a reason from a report, a review or a failing test,
and the flow keeps each outline, so that a change of cell area shows as a
change of utilization.

The filter's lane select and the form of its register arrays were changed
after freeze because of the signoff-02 report (a setup miss from
``slot_select`` to the lanes' ``operand_tap`` registers, and register pairs
that the RTL comparison could not match), with the function unchanged. In
``gcr16`` the history read index was formed unsigned after freeze (commit
7bf2c3c), because synthesis warned that a negative index named no place.

Revision 2
----------

Revision 1 is releases 1.0 and 1.1. Revision 2 is release 1.2 and adds one
interrupt source, the end of a video reset, so that software learns of the
reset and can restore the video registers without polling ``HOST_STATUS``.
It is made as a metal-only change on release 1.1's spare cells, with no
cell added, removed, moved or resized. The RTL change is a patch to the
host port that make applies to a copy, so the frozen RTL and scripts still
rebuild release 1.1. The video domain, the crossing, the tables, the
counters and what each reset does stay as in revision 1. ``gcr16`` has
revision 2's host port in its RTL from the start.

The host port (``gcr_host``) changes in three places:

* ``IRQ_ENABLE[1]`` is a new ``hclk`` register, ``irq_enable_reset``. It is
  cleared by ``hresetn`` and loaded from ``hwdata[1]`` by the existing
  ``IRQ_ENABLE`` write strobe, as ``irq_enable`` is from ``hwdata[0]``, so an
  access answered ERROR leaves it unchanged.
* ``irq_update`` stays a single register. Its next value is
  ``(irq_status[0] && irq_enable) || (irq_status[1] && irq_enable_reset &&
  !video_reset)``, where ``video_reset`` is the video reset indicator that
  ``HOST_STATUS[0]`` reads. In revision 1 it is the first term alone.
* ``ID[7:0]`` reads 0x02. ``IRQ_ENABLE`` reads both enables from their next
  values, as ``IRQ_STATUS`` and the table registers do, so a write in the
  previous data phase is read back.

``irq_status[1]`` is set in every ``hclk`` cycle in which ``video_reset`` is
set, and a write of 1 cannot clear it in that time. The new term therefore
waits for the indicator to clear, so that a video reset of any length
raises ``irq_update`` once and one write of 1 to ``IRQ_STATUS[1]`` then
clears it (Design review, Revision 2, E1). The timing at the ports is in
the Payette-GCR interface, Interrupt.

In the layout the new register is the ``hclk`` spare flop of a host strip
cluster. A spare multiplexer, selected by the ``IRQ_ENABLE`` write strobe,
feeds it ``hwdata[1]`` or its own output, and its reset pin moves from the
tie to the host reset net. Its clock and scan connections stay, and it
keeps the spare's instance name, because a renamed cell counts as removed
and added in the layout comparison. A spare AND-OR and a spare NOR2 form
the new term, and spare NAND, NOR and inverter cells bring the read-back of
the new bit and the new ``ID[7:0]`` into the cones of ``hrdata[1:0]``.
Hold on the new paths from ``hwdata[1]`` and ``haddr`` is met by tapping
those nets after the buffers that already serve them, or with a spare
inverter pair, since no buffer can be added. New and cut nets are routed on
Metal1 to Metal3, and every layer from Via3 up stays as in release 1.1.

Derivative ``gcr16``
--------------------

``gcr16`` is ``gcr`` at ``LANES`` = 16 with revision 2's host port, for
receivers that need only two post-ghost windows. Its ports, clocks, resets,
modes, scan chains, register map and output delay are those of ``gcr``. It
differs in the sizes and memories given above and in ``ID[15:8]``
(Payette-GCR interface, Registers).

The RTL in ``rtl/`` stays as release 1.1 was released, because revision 2's
ECO rebuilds its base from it and a new generate scope would rename cells
there. ``make gcr16-sources`` builds the derivative's RTL in
``build/gcr16/rtl`` from that RTL, revision 2's patch and the derivative's
own patches and SRAM wrapper in ``gcr16/``. The patches apply with no fuzz.
They change:

* the top module's name to ``gcr16`` and ``LANES`` to 16
* the history to ``ceil(W / 4)`` copies with the mapping of the filter
  above
* the tap store to the 256x16 macro, with an 8-bit address
* the adder tree to two stages, the frame end one slot earlier, and one more
  register on the output path after saturation

The host port needs no change of its own for the table size. It already
answers a tap store entry from ``8 * LANES`` up with zero and passes no such
access to the solver, so in ``gcr16`` entries from 128 up read zero and
ignore writes. The capture and the saturation count take the outputs after
the added register, in the same cycle as in ``gcr``, so the update timing
above holds for both blocks.

The window recursion keeps its rule. An output is back in the window
registers within 24 cycles of its own first product.

Low-power implementation ``gcr_lp``
-----------------------------------

``gcr_lp`` is revision 2 implemented again, on every layer, for less power
once the taps have adapted. Its ports, clocks, resets, modes, scan chains,
register map, ``ID`` (0x4743_28_02) and output delay are revision 2's, and
its function is revision 2's in every cycle at every port. It keeps release
1.1's outline, pin places and macro places, so a chip takes it in place of
``gcr`` by its views, whose cell name is ``gcr``. The ID names the register
map and function, which do not change, so a chip tells the two
implementations apart by its own records.

``make gcr_lp-sources`` builds the RTL in ``build/gcr_lp/rtl`` from
``rtl/``, revision 2's patch, the lane pipeline of ``gcr_lp/lane`` and the
clock gates of ``gcr_lp``, applied in that order with no fuzz. ``rtl/``
stays as release 1.1 was released.

Lane pipeline
~~~~~~~~~~~~~

In ``gcr`` each lane multiplies in two stages. The first multiplies the
operand by the upper nine tap bits and holds the operand and the lower five
bits, and the second adds the smaller product. ``gcr_lp`` forms the whole
product in one stage from the operand registers. The upper nine and the
lower five tap bits are still multiplied apart and summed, so the tap stays
the recoded operand of the multiplier, as in the trial that measured it
(lane-tapside). This removes ``partial_high``, ``held_data`` and
``held_tap_low`` from every lane, 1,473 flops that were clocked in every
cycle.

The register taken out of the lanes stands after rounding and saturation.
``round_data``, ``round_strobe``, ``round_flags`` and ``round_saturated``
load when the frame ends, now in slot 5, and the output registers load from
them in the next cycle. The output delay stays 523 cycles, and the capture
and the saturation count see every output in the same cycle as in
``gcr``, so the update timing above holds unchanged.

Clock gates
~~~~~~~~~~~

Registers of eight or more flops on the free ``clk`` that load in at most a
quarter of the cycles sit behind gates of their own, through the wrapper
``gcr_clock_gate``. Each enable is one register beside its gate that
nothing else reads. It is set one cycle ahead of the load, from the
condition that loaded the register in revision 2, so the register loads in
the same cycles with the same values. Where that condition comes from
another unit, the unit exports its next-cycle form on a new internal port.
A gated register keeps no hold multiplexer, so a stuck enable changes what
it holds. Each gate's test enable is ``scan_en``, so shift clocks every
flop, and the gated flops stay on the 16 chains. The enable share below is
the share of ``clk`` cycles in which the enable is high over the adapted
phase (run gcr_lp-route-02's power check).

=====================================  ===================================================  =====  =========================================  =======
Gate (under ``u_filter``,              Registers                                            Flops  Enable condition, one cycle ahead          Enable
``u_solver`` or ``u_host``)                                                                                                                   share
=====================================  ===================================================  =====  =========================================  =======
``u_delay_fetch_gate``                 ``delay_fetch``                                      80     bank swap decision, and during reset       0.001%
``g_head_gate[0]``                     staged heads of windows 0 and 1                      24     next slot is 3                             12.5%
``g_head_gate[1]``                     staged heads of windows 2 and 3                      24     next slot is 4                             12.5%
``u_round_gate``                       ``round_data``, ``round_history``, staged heads of   46     next slot is 5, the frame end              12.5%
                                       windows 4 and 5
``u_flag_gate`` (as in ``gcr``)        ``broadcast_sample`` and ``frame_count`` added       20     input strobe                               12.5%
``u_main_tap_gate``                    ``main_tap``, ``refused``                            19     main tap read ready                        0.001%
``u_update_cycles_gate``               ``update_cycles``                                    16     last tap write of an update or placement   0.001%
``u_delay_value_gate``                 ``delay_value``, ``delay_window``                    13     next state writes the delays               0%
``u_tap_value_gate``                   ``tap_value``                                        14     tap write                                  0.162%
``u_host_gate``                        ``host_write``, ``host_address``, ``host_data``      26     host's tap store table start               0%
``g_win_delay[0]`` to ``[7]``          ``win_delay`` of each window (10 each)               80     host delay write to the window, end of     0%
                                                                                                   its placement pass, and during reset
``u_cap_offset_gate``                  ``cap_offset``                                       11     register write to the capture offset       0%
``u_win_delay_gate``                   ``win_delay_value``                                  10     register write to a window delay           0%
``u_table_gate``                       ``table_write``, ``table_select``,                   46     table access in range and not refused      0.29%
                                       ``table_address``, ``table_write_data``,
                                       ``table_from_solver``
``u_discard_gate``                     ``discard_count``                                    8      discarded capture                          0%
``u_refuse_gate``                      ``refuse_count``                                     8      refused update                             0%
Total                                                                                       445
=====================================  ===================================================  =====  =========================================  =======

The host's ``win_delay_write`` and ``win_delay_index`` and the solver's
``refuse_event`` give way to the new enables. The window delays and the
delay fetch reset to non-zero values, while a gated register of the
two-state testbench sees no clock edge in a reset held from power-up. Their
enables are therefore set by the reset, so the gates pass clock edges during
reset, and the first edge after it loads the reset values again. Synthesis
builds such an enable from a resettable flop and an inverter.

Some registers of the pool stay on the free clock, for the reasons below.

* ``history_address`` loads in 3 of 8 cycles and the solver's
  ``cycle_count`` in about a quarter of the run.
* ``out_data``, the accumulator, ``tap_index``, ``memory_data`` and
  ``index`` load in every cycle.
* The filter's ``shadow_value`` (14 flops) and ``delay_shadow`` (80) load on
  the solver's tap and delay writes in the same cycle. Gating them needs the
  writes one cycle ahead at the filter's ports, which the equal-function
  check drives in the load cycle.
* The solver's ``force_delay`` (80) needs the host's load, enable and
  restart, the capture's end and the solver's own next state one cycle
  ahead, which is a second copy of the sequencer.
* ``resp_read_pair`` (10) and the tap store's ``memory_address`` (9) need a
  second copy of the sequencer's index and phase logic.
* The three Gray counters' ``source_gray`` (48) and the handshake's held
  ``result`` (33) are crossing sources, and their loads are not known one
  cycle ahead inside their own units.
* Registers under eight flops that share no gate.

Speed grade ``gcr_fast``
------------------------

``gcr_fast`` is ``gcr_lp`` closed at 118 MHz (``clk`` at 8.474 ns), so that
one block serves decoders that sample 625-line video at the square-pixel
rate of 14.75 MS/s, eight clocks per sample, and those at 13.5 MS/s and
108 MHz. Its ports, clocks, resets, modes, scan chains, register map, ``ID``
(0x4743_28_02), output delay and cycle counts are ``gcr_lp``'s, and its
function is revision 2's in every cycle at every port. It keeps release
1.1's outline, pin places and macro places, and its views carry the cell
name ``gcr``.

``make gcr_fast-sources`` builds the RTL in ``build/gcr_fast/rtl`` from
``rtl/``, revision 2's patch and ``gcr_lp``'s lane and gate patches, applied
in that order with no fuzz. No timing report called for a patch of
``gcr_fast``'s own, so its RTL equals ``gcr_lp``'s file for file.

Reach at both rates
~~~~~~~~~~~~~~~~~~~

The taps and delays are counted in samples, so the reach in time follows the
sample rate.

========================  ================  ===================  ====================
Filter                    Samples           13.5 MS/s, 108 MHz   14.75 MS/s, 118 MHz
========================  ================  ===================  ====================
FIR, pre-ghost            64                4.74 us              4.34 us
IIR windows, post-ghost   3 to 1023         0.22 to 75.8 us      0.20 to 69.4 us
========================  ================  ===================  ====================

Constraints
~~~~~~~~~~~

``constraints/gcr_fast`` holds both modes. Each file sets ``clk_period`` to
8.474 ns once and derives from it the clock, the scan port budgets (40% of
the period, 3.39 ns) and every crossing's maximum delay, in the shift mode
too. The video and host budgets stay in ns (video in 3.7 ns, out 4.2 ns,
AHB 9 and 10 ns), since the front end and the comb filter keep their own
timing. The released constraints keep 9.259 ns for the other levels.

SRAM read budget
~~~~~~~~~~~~~~~~

Every SRAM output is registered at the wrapper, and no logic follows the
access, so a read path is the access, one wire and the register's setup.
The budget of the worst 1024-deep reads at the slow corner on extracted
wires (run gcr_fast-route-05) is below. The access includes the 5% late
derate.

==========================================  ==============  ==============
Item                                        Spectrum        Capture
==========================================  ==============  ==============
Access, clock pin to ``A_DOUT``             7.697 ns        7.671 ns
Wire to the read register                   0.001 ns        0.001 ns
Register setup (scan flop)                  0.323 ns        0.329 ns
Setup uncertainty                           0.280 ns        0.280 ns
Needed with no skew                         8.301 ns        8.281 ns
Margin at 8.474 ns with no skew             +0.173 ns       +0.193 ns
Register clock after the SRAM clock         +0.313 ns       +0.005 ns
Common clock path credit                    +0.132 ns       +0.163 ns
Slack                                       +0.618 ns       +0.360 ns
==========================================  ==============  ==============

The access grows with the load on ``A_DOUT`` (about 60 ps from 5 to 30 fF on
the 1024x64) and with the clock slew at the macro (60 ps from 8 ps to
0.19 ns). Three measures keep the reads inside the period, in this order.

* Each read register stands in front of the SRAM pin that loads it, just
  outside the halo (``flow/read_registers.tcl``). The 232 read wires run
  61 um on average and 128 um at most, halo included.
* Each SRAM clock pin is driven by an eight-drive buffer of its own at the
  halo's edge, swapped for a sixteen-drive one where the slew still exceeds
  40 ps at placement. The slews at the eight pins read 40 to 55 ps on
  extracted wires.
* Each SRAM is clocked ahead of its read registers
  (``flow/sram_clock_lead.tcl``). The lead aimed at is the macro's input
  setup slack less 1.0 ns, at most 0.5 ns. The SRAM's clock buffer is moved
  up the tree one buffered net at a time until its pin arrives that far
  ahead of its read registers' mean. It never climbs past a clock gate, so
  a gated SRAM stays gated. The capture memory's tree starts at its gate
  one level up, so its lead stays at 0.21 ns, against 0.53 to 0.59 ns on
  the other seven.

The earlier clock costs setup at the SRAM inputs, which keep 2.4 ns or more
at the slow corner, and adds to their hold. No read register was clocked late, so none of them
moves off the mean arrival that the scan chain ends are held to.

Testbench at 8.474 ns
~~~~~~~~~~~~~~~~~~~~~

The testbench runs ``clk`` at 8.48 ns, as it rounds the half period to
10 ps. The locked testbench assumes 2.16 ``clk`` cycles per ``hclk`` cycle
in one place: its long video reset is 2,162 ``clk`` cycles, which is over
1,000 ``hclk`` cycles only at 9.26 ns. ``gcr_fast/tb/gcr_tb.patch``,
applied after revision 2's, makes it the shortest 8n + 2 cycles that last
over 1,000 ``hclk`` cycles at the bench period. That is 2,162 cycles at
9.26 ns, as released, and 2,362 at 8.48 ns. The patch changes nothing else.

The model runs at the new ratio on the locked cases' stimulus (``make
gcr_fast-model``) and gives the locked outputs and host reads. It does so
with the host pacing that the cases were scheduled with at 9.259 ns. With
the pacing scaled to 8.48 ns as well, the model refuses every run, because
the locked schedule then leaves a crossing and its idle cycle 16.96
``hclk`` cycles against the model's bound of 18 (listed in
``signoff/pending`` as ``gcr_fast-model-pacing``).

Revision 3
----------

Revision 3 mends three faults of revision 2 on every delivered level:
``gcr`` at 40 lanes, ``gcr16``, ``gcr_lp`` and ``gcr_fast``. ``ID[7:0]``
reads 0x03. Ports, timing at the ports, register map, output delay and
every other function stay as in revision 2, and each level keeps its own
lanes, clock gates and outline.

* Window delays. A ``WIN_DELAY`` write below 3 is stored as 3 and one above
  992 as 992, so the register reads the clamped delay and a ``LOAD`` swaps
  it in. Revisions 1 and 2 stored the written value, so a delay below 3 read
  outputs that the history did not hold yet and one above 992 reached past
  the history's 1,024 samples. The host port clamps at the write.
* Residual response. The transform measures the main path over the kept
  bins and takes it out of the product, and the check reads ``M`` (Transform
  and Tap update above). In revisions 1 and 2 the product was
  ``sat(rhu(Xr*Qr - Xi*Qi, S), 16)`` in every bin, ``v[n] = R[n] * 2^(E_F +
  E_I)``, the check was ``16384 <= v[0] <= 49152`` and ``MAIN_TAP`` read
  ``v[0]``. Through a spectrum with zero bins an echo-free channel then gave
  the main path's band-limited shape, which the updates took as echo, so
  the taps learnt to cancel part of the main path until the check refused
  every response (Design review, Revision 3).
* Held clear. The zero taps of a clear reach the active bank at the next
  frame start, as a swap does (Adaptation sequence, step 1). In revisions 1
  and 2 the filter copied the zeroed shadow bank in the cycle after the
  clear reached it, so one output could mix two tap sets. A clear now takes
  effect up to one sample later than in revision 2.

The gain sums are formed while forward stage 10 writes its outputs, with
two 16-bit multipliers of their own, and the division takes one quotient
bit a cycle. A separate pass on the butterfly's multipliers would have cost
2,088 cycles, and the locked testbench's ``reset_irq`` run places its
update-done event for revision 2's update length, so it fails with an
update that much longer. The fold adds 37 cycles to each update (Update
timing) and 5,700 to 6,000 cells (574 of them registers) to the transform
on each level. ``SPEC_SHIFT`` is taken when forward stage 10 starts, since the
keep test needs it there.

``make rev3-sources``, ``gcr16-rev3-sources``, ``gcr_lp-rev3-sources`` and
``gcr_fast-rev3-sources`` build each level's revision 3 RTL in
``build/rev3``, ``build/gcr16-rev3``, ``build/gcr_lp-rev3`` and
``build/gcr_fast-rev3``. The patches of ``rev3/`` apply after the level's
own, with no fuzz, and a patch of the same file in ``gcr_lp/rev3`` takes the
place of the common one for ``gcr_lp`` and ``gcr_fast``. The testbench runs
the cases of ``tests/cases_rev3`` and ``tests/cases16_rev3``.
