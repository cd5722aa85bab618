Payette-GCR verification
========================

The block is verified at its ports by one self-checking testbench,
``gcr_tb``, written from the specification and the interface document. It
instantiates ``gcr`` once, at its default ``LANES``, and plays a case that
``tests/gen_cases.py`` writes from the bit-exact model. Every output sample is
compared bit for bit at its fixed delay, every host response and read is
compared with the model's, and the testbench makes a set of checks of its own
that need no model. The sign-off command runs the testbench in Verilator, in
two states. The make targets run the same runs in the simulator, in four
states by default, and a short four-state check after reset.

Testbench
---------

The testbench drives ``clk`` with the period given by ``+period_ns`` (9.259 ns
in sign-off, rounded to 10 ps steps) and ``hclk`` at 20 ns. ``hclk`` starts
3.101 ns late. The odd picosecond keeps every ``hclk`` edge off every ``clk``
edge, so no event in the testbench depends on the order of the two clocks.
Inputs are driven and outputs read at the falling edge of their own clock.

==================  ==========================================================
Item                Value
==================  ==========================================================
Case folder         ``tests/cases/NAME`` for ``+test=NAME``
Sample ``k``        ``vin_strobe`` high in ``clk`` cycle ``64 + 8k``
Expected output     ``vout_strobe`` high in ``clk`` cycle ``64 + 8k + 523``
First resets        ``hresetn`` rises in ``hclk`` cycle 4, ``rst_n`` in ``clk``
                    cycle 16
Between strobes     ``vin_data`` and the three flags carry the complement of
                    the last sample
After the video     zero samples at the same rate, because the strobes of
                    later samples finish the last outputs
``hready``          tied to ``hreadyout`` (the block is the only slave)
Idle bus cycles     ``hsel`` high with an IDLE write to ``TABLE_DATA``
Between transfers   one idle ``hclk`` cycle, as the generator assumes
Run ends            when the end action is reached and the last expected
                    output is due, or at the watchdog
==================  ==========================================================

A run passes when its last line is ``BENCH PASS``. A failing run prints up to
twelve ``ERROR`` lines, stops at the twelfth, prints ``BENCH FAIL`` and raises
``$error``. A missing or malformed case file, an action past the video and an
unknown action code fail the run. Actions are numbered from 0 in file order,
without the comment line.

Case files
~~~~~~~~~~

The generator writes three files per run in ``$readmemh`` form, each after a
comment line that names the generator.

=================  ===============================================================
File               One line per entry
=================  ===============================================================
``video.hex``      input sample: [9:0] data, [10] line start, [11] field start,
                   [12] reference line
``expected.hex``   output sample: [12:0] as above, [39:16] index ``k`` of its input
                   sample, in rising order
``host.hex``       action: [159:136] sample, [135:128] op, [127:112] address,
                   [111:80] data, [79:48] expected read data, [47:16] mask,
                   [15:8] response (0 OKAY, 1 ERROR, FF either), [0] timed,
                   [1] half word, [7:2] ``hclk`` edge after the last host
                   release that must take it (0 for any)
``id.hex``         one per case folder: the whole ``ID`` that the design must read
=================  ===============================================================

The host files may come from another folder than the video and expected
files (``+host_cases``). Revision 2 reads its host files and ``id.hex`` from
``tests/cases_rev2``, written by the generator with ``--host-only`` at 40
lanes and revision 2. Regenerated in full, its video and expected files equal
``tests/cases``.

An action starts once the strobe of its sample has been driven and the action
before it has finished. Transfers are single NONSEQ transfers of a word, or of
a half word where bit 1 is set.

====  ==================================================================
Op    Action
====  ==================================================================
01    write ``data`` to ``address``, check the response
02    read ``address``, check the response and ``(hrdata & mask)``
03    ``rst_n`` low from ``clk`` cycle ``64 + 8 * sample + address`` for
      ``data`` cycles, at that cycle even with a transfer in flight
04    ``hresetn`` low for ``data`` ``hclk`` cycles from the next cycle,
      even with a transfer in flight
05    check ``irq_update`` against ``expect[0]``
06    read ``UPDATE_CYCLES``, check the response, compare [15:0] exactly
      with the model's count in ``expect``, keep the largest for the figure
07    end of the run
====  ==================================================================

The model's answer to a timed action assumes that it starts within 8 ``clk``
cycles of its sample, so a later start fails the run as a late timed action.
A video reset that comes while an earlier action of the case has not started
fails the run in the same way. Both show a bus slower than the case assumes
before it turns into wrong values. A transfer cut off by ``hresetn`` passes
only where the case expects either response. A bus action that follows a host
reset is handed over while ``hresetn`` is still low, so that it is the
transfer taken at the first edge after the release. An action that names an
edge after the release is handed over as soon as the one before it starts,
so such actions follow each other with no idle cycle. The testbench counts
the rising ``hclk`` edges with ``hresetn`` high and fails the run when such
an action is taken at another edge. Actions may go back in
sample. Such an action starts when the one before it ends, and the run prints
a ``NOTE``.

Runs
----

Each run is one ``+test=`` argument of the sign-off configuration. The
generator decides the content of each case. The table gives what each run is
built to show and the review cases that name it in the design review.

==================  ============================================================  ==============
Run                 Content                                                       Review cases
==================  ============================================================  ==============
``workload``        four adaptations on a five-echo channel, a ``LOAD`` while     S4
                    adaptation runs, every output checked across each bank
                    swap, so the next capture sees only the new taps; gives
                    the figures and the activity for power
``taps``            a distinct value on every FIR and window tap, loaded by       R3
                    ``LOAD``, isolated impulses and noise. In the revision 3
                    folders, ``WIN_DELAY`` written with 0, 1, 2, 993, 1000 and
                    1023 then reads 3 or 992 after the ``LOAD``, and taps at
                    every seventh position filter at those delays
``short_windows``   windows at delays 3, 4 and 5 in every read slot of both       R2
                    history copies
``edges``           echoes at delays 3, 1023 and -64, window placement on every   R1, S5
                    start
``capture_faults``  ``ENABLE`` cleared in a capture, a field without its          R10
                    reference line, a field start inside a capture, a second
                    reference line, a ``SEQ_PHASE`` write in a capture
``bfp``             product peaks of exactly 16,384 and of 16,385. In the         R11
                    revision 3 folders, the gain pass after them: a spectrum
                    of zeros (``N`` = 0) and ``SPEC_SHIFT`` 7 with ``N`` and
                    ``M`` in range are refused; an echo-free chirp with the
                    spectrum also set in 335 bins without energy keeps
                    none of them, reads ``MAIN_TAP`` 16 ``N`` and leaves the
                    taps by zero; a pedestal that makes the forward transform
                    halve six times with a pre-echo of 0.1, taken out over
                    two updates; a main path gain of 0.7 with echoes of 0.15
                    at 829 and 0.06 at 400, where placement covers both
``tables``          full loads and read-back of the spectrum, twiddles and tap    R4, R9
                    store, entries past the tap store, half-word and
                    misaligned accesses
``video_reset``     ``rst_n`` alone in mid-traffic after an update, a long pulse  R6, R7, R8,
                    with a write in flight, a pulse shorter than one ``hclk``     S2
                    period, accesses inside the reset indicator, indicators
                    that rise asynchronously; at its end three short resets
                    released so that a field-start strobe is sampled at the
                    first, second and third rising ``clk`` edge with ``rst_n``
                    high, of which only the third is taken
``host_reset``      ``hresetn`` alone with a register write and a table write in  R6, R8, S3
                    flight, neighbours of the table word read back, the first
                    transfer after the release
``irq_counters``    interrupt status against enable, set against clear,           R6
                    ``hresetn`` with the interrupt pending, Gray counts and
                    saturation count, 106 saturated outputs and then reads at
                    the first eight ``hclk`` edges after two host releases
``restart``         two updates, then ``RESTART`` with a new echo: the tap        S1
                    store cleared and windows placed anew at new delays. In
                    the revision 3 folders, ``RESTART`` 1 and 60 samples after
                    a ``LOAD`` and during an update with non-zero FIR taps,
                    where the swap sample alone has the new taps, then two
                    placements after ``RESTART`` that no check may refuse,
                    one with no kept bin and one at ``SPEC_SHIFT`` 7
==================  ============================================================  ==============

Reads after the host release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that follow the ``clk`` domain read 0 at the first ``hclk``
edges after ``hresetn`` rises, while their synchronizers refill (Payette-GCR
interface, Counters). ``irq_counters`` checks this at the edges the
interface names. It saturates 106 outputs, so that bit 6 of the Gray count
is set, and after one host release reads ``SAT_COUNT`` at edges 1 to 8 (0 at
edges 1 to 4, then 106). After a second release it reads ``HOST_STATUS``
(0x2), ``UPDATE_COUNT`` (0), ``FIELD_COUNT`` (0), ``IRQ_STATUS`` (0),
``UPDATE_COUNT`` (1), ``FIELD_COUNT`` (12), ``IRQ_STATUS`` (0) and
``HOST_STATUS[0]`` (0) at edges 1 to 8. Each read is compared exactly with
the model. The edge check was seen to fail on a copy of the case in which
one read names edge 3 instead of 2 (``host.hex entry 2609 (op 02 at 014):
taken at hclk edge 2 after the host release, not at edge 3``).

These reads kill mutant 9 of the sign-off's draw (the stages of bit 6 of the
``SAT_COUNT`` synchronizer never reset) on every level, with the same
message on all three: ``host.hex entry 2609 (op 02 at 014): read 0000007f,
expected 00000000 under mask ffffffff``, and the same for the reads at edges
3 and 4. On ``gcr16`` the sign-off drew the mutant itself (run tb-01, Derivative gcr16). On
``gcr`` and revision 2 we made the same mutant by hand in scratch copies of
the RTL and ran the bench (``make bench SIM_STATES=2``), and only
``irq_counters`` failed.

Two statements of the interface rest on reading the RTL and a scratch probe,
not on a committed test: that ``HOST_STATUS[1]`` reads 0 from edge 7 (seen
in a probe of the host port at eight ``clk`` phases), and that an update-done
toggle change sampled at edges 1 to 3 sets no status.

ID
~~

Every read of ``ID`` compares the whole word with the case folder's
``id.hex`` (0x4743_28_01 for ``gcr``, 0x4743_28_02 for revision 2,
0x4743_10_02 for ``gcr16``), in the case runs, in the testbench's own ID read
after a host release and in ``reset_irq``'s ``id`` case. Nothing is forced or
masked. On scratch RTL whose lanes byte is wrong (32 on revision 2, 40 on
``gcr16``), ``host_reset`` failed with ``own read of ID: ID[15:8] reads 32,
the case folder's ID has 40`` and ``host.hex entry 3 (op 02 at 000): read
47432002, expected 47432802``, and ``reset_irq`` with ``id: read of 000:
read 47432002, expected 47432802``. On ``gcr16`` the same runs failed with
``read 47432802, expected 47431002``. ``reset_irq`` on revision 1's RTL
fails its ``id`` case with ``read 47432801, expected 47432802``.

Checks of the testbench
-----------------------

These checks come from the interface document alone and hold in every run.

Video port:

* ``vout_strobe`` is high in the cycles where the expected file has an output
  and in no other cycle up to the last expected output. A strobe up to three
  cycles from its due cycle is reported as a wrong delay, further away as an
  output that should not be there, and a missing strobe as a missing output.
* Data and the three flags equal the expected word, four-state equal.
* The delay from input strobe to output strobe is 523 cycles for every sample
  and never changes within a run.
* While ``rst_n`` is low, ``vout_strobe`` and the output flags are low.

Host port:

* Every data phase ends OKAY with ``hresp`` low, or ERROR in two cycles:
  ``hresp`` high with ``hreadyout`` low, then both high. Outside a data phase
  ``hreadyout`` is high and ``hresp`` low, which covers IDLE transfers.
* While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` and
  ``irq_update`` are low. A write of 1 to ``IRQ_ENABLE`` is offered in every
  cycle of every host reset, and ``IRQ_ENABLE`` is read back afterwards
  against the value that the case left in it.
* The transfer sampled at the first ``hclk`` edge with ``hresetn`` high is
  taken. Where the case has no action waiting, the testbench uses its own
  read of ``ID`` or its own write of ``TABLE_ADDR`` (read back, then
  cleared), alternately.
* After each host reset a byte write and a misaligned write to
  ``IRQ_ENABLE`` answer ERROR and change nothing.
* While ``rst_n`` is low, and at the first four ``hclk`` edges at which it is
  high again, a video access answers ERROR. From the third ``hclk`` edge after
  ``rst_n`` fell the ERROR comes at once, because the indicator has then
  passed its two plain flops. The testbench reads ``STATUS`` and writes
  ``MU`` in that window, and reads ``MU`` back as 4 afterwards unless the
  case wrote it in between.
* ``irq_update`` rises only while ``IRQ_ENABLE[0]`` may be set and
  ``IRQ_STATUS.UPDATE_DONE`` may be set. The status is known clear after
  ``hresetn``, after a clear or a zero read, and while ``irq_update`` stays low
  with the enable set. It stays known clear while no update can end: from the
  fall of ``rst_n`` until 16,384 samples (eight fields of 2048) after the first
  write of ``ENABLE`` that follows it.

Both ports:

* No control output is X or Z once reset has acted (four-state simulation
  only): ``vout_strobe``, the output flags, ``scan_out``, ``hreadyout``,
  ``hresp`` and ``irq_update``.
* A watchdog ends the run 40,000 ``clk`` cycles after its planned end, and a
  data phase longer than 4,000 ``hclk`` cycles fails the run.

These checks were seen to fail on stand-ins of the block, each with one fault:
an output delay of 524 cycles, a dropped output, a changed data bit and a
changed flag in the expected file, ``irq_update`` driven unknown, an ERROR
response without its first cycle, a write taken during ``hresetn``, the first
transfer after ``hresetn`` ignored, an update-done status set by the video
reset, ``MU`` not back at its reset value after a video reset, and byte and
misaligned writes answered OKAY. The late timed action and the overtaken
video reset were seen to fail on the RTL.

The testbench's own transfers go only into gaps of the case, where the next
action is due later than the own transfer can end, so that no action starts
later than the model assumed. A check that finds no gap is left out for that
reset, and the run says so: a ``NOTE`` for an indicator window without an own
access, and counts in the summary lines for the first transfer after each
host release and for the ``MU`` read-back.

Figures
-------

The workload run prints the figures that the locked goals read. Every other
run prints them too, and the sign-off takes the workload's.

===========================  ================================================
Figure                       Measured as
===========================  ================================================
``cycles_per_sample``        mean ``clk`` cycles between the output strobes of
                             consecutive samples over the whole run
``update_cycles``            largest ``UPDATE_CYCLES`` read by an op 06 action
                             (52,820, a placement, in run bench-cycles). Each
                             such read is also compared exactly with the
                             model's count in the case, and one without a
                             count fails the run
``output_delay_cycles``      largest ``clk`` cycle count from the input strobe
                             of a sample to its output strobe
===========================  ================================================

The summary also gives the shortest and longest data phase of an OKAY
transfer to the video domain, which the case generator's timing depends on.

Workload phases
---------------

The workload's activity is compressed against a receiver's. Its taps stay
at zero for more than half the run, and its captures run back to back, 8
fields of every 8, where a receiver captures about 1% of its samples. The
sign-off's power over the whole run is therefore split into windows of the
same run. ``power/windows.py`` derives them for revision 2 and ``gcr16``
and writes one power configuration per window into ``signoff/phases``
(``make power-windows``). ``make check-power-windows`` holds the committed
configurations to the generator's output.

The bounds follow from the testbench's timing. It runs ``clk`` at 9.260 ns,
because it rounds half the period to 10 ps, and drives the strobe of input
sample ``n`` at the falling edge that ends ``clk`` cycle 64 + 8n, at
9.26 x (65 + 8n) ns. Every bound is such an edge, so each window holds whole
``clk`` cycles.

=============  ============================  ==============================  ============================
Window         Samples                       Revision 2 (ns)                 ``gcr16`` (ns)
=============  ============================  ==============================  ============================
whole          the run                       0 to the end (8,246,298.54)     0 to the end (8,246,298.54)
zero taps      reset and 0 to 62,033         0 to 4,596,080.62               0 to 4,596,080.62
adapted        62,034 to the end             4,596,080.62 to the end         4,596,080.62 to the end
filtering      108,966 to 110,501 (rev. 2),  8,072,803.18 to 8,186,590.06    8,069,247.34 to 8,186,590.06
only           108,918 to 110,501 (gcr16)
tail           110,502 to the end            8,186,590.06 to the end         8,186,590.06 to the end
=============  ============================  ==============================  ============================

The script derives each bound as follows and stops where a condition fails.

* Zero taps ends at the first sample whose expected output differs from its
  input in the case files (``tests/cases`` and ``tests/cases16``). The model
  places it at the second bank swap, since the first swap after the placement
  loads zero taps.
* Filtering only starts at the first strobe after the last tap write of the
  fourth update. That write comes ``UPDATE_CYCLES`` ``clk`` cycles after the
  output strobe of the capture's last sample (sample 102,779), 48,971 cycles
  at 40 lanes and 48,587 at 16. It ends before the fourth bank swap at sample
  110,502. The script checks that no host action, video reset, field start
  or capture falls inside it.
* ``ENABLE`` stays set after the fourth update, so the swap at sample 110,502
  arms a fifth capture, which starts on the same field and accumulates from
  sample 110,518. The tail from that swap to the end of the run therefore
  holds a capture and the last host reads, and is reported apart.

The end of the run, 8,246,298.54 ns, is the ``workload_ns`` of the whole
run's power check. The generator's video equals the case files' video, so
the windows are those of the committed cases.

Four-state check after reset
----------------------------

``gcr_xcheck_tb`` runs the block in four states from an unknown start, with
the kit's SRAM models and the clock gate model. Both resets are applied and
released as in the testbench, video samples arrive at the normal rate with
line, field and reference flags, and the host reads and writes registers of
both domains, including a transfer of the wrong size. For 1,200 ``clk``
cycles after ``rst_n`` rises, no control output may be X or Z. The check
prints ``XCHECK PASS`` or ``XCHECK FAIL`` and the make target fails with it.
Unknown ``vout_data`` is reported as a note, because the data are compared in
the testbench runs.

The check was seen to fail on a scratch copy of the RTL in which
``irq_update`` is driven unknown: it reported the output unknown in every
``hclk`` cycle after reset and the target exited non-zero.

Scan shift simulation
---------------------

``gcr_scan_tb`` shifts a pattern through every scan chain of the layout
netlist in four states and checks that each chain returns it intact. The
make rule gives it the design's top module (``gcr`` or ``gcr16``, from the
design file) and the chain count of the placement's chain report, so both
designs run their own netlists unchanged (``make scan-sim``, ``make
gcr16-scan-sim``). A wrong top name or a chain count that differs from the
netlist's ports stops the compile, and a length reported for a chain past
the count fails the run. The
netlist is written from the latest database of the flow (final, routed,
clock tree or placed), provided that every stage after placement is newer
than the one before it. A clock tree or route built on an earlier placement
carries other chains than the report, so it is passed over. Standard cells
are modelled from their Liberty functions. The clock gate, which the Liberty
functions leave out, takes its own model, and the SRAMs take the kit's
functional models.

The testbench holds ``test_mode``, ``scan_en``, ``rst_n`` and ``hresetn``
high and runs ``clk`` and ``hclk`` in phase at the 40 ns shift period. The
clock gates are then open through their test enable and the reset
synchronizers are bypassed. Chain ``k`` receives a marker (a one, then ``k``
in four bits, most significant first), followed by alternating ones and
zeros. The run lasts twice the longest chain plus 21 cycles, so that every
chain is filled with the pattern and emptied again.

=========================  ====================================================
Check                      Passes when
=========================  ====================================================
Length                     the chain's own marker first appears at its
                           ``scan_out`` in the cycle equal to its length in the
                           placement's chain report
Data                       from that cycle to the end of the run, ``scan_out``
                           equals the input delayed by the chain length, four
                           state equal
Shift edges                at every rising clock edge of every scan flop, the
                           clock rises from 0 to 1, the reset is high and the
                           scan enable is high
Flop count                 the netlist has as many scan flops as the reported
                           chains hold, and no other flop or latch
=========================  ====================================================

The shift edge check is there because four-state simulation is optimistic
in two places. A clock gate with an unknown enable still gives edges, and an
unknown reset reads as inactive. Without the check, a clock gate whose test
enable is tied low passed the run.

The run prints one line per chain, one line for the cells, and ``SCAN PASS``
or ``SCAN FAIL``. A missing chain report or length, a netlist that does not
compile, or any failed check makes the target exit non-zero. The marker
search relies on the chains starting unknown, so the testbench runs in four
states only. In two states a random start could show a marker early, which
fails the run.

The first run of the check, on the final database at 40 lanes and the chain
report of its placement, gave these figures. The placed database of the same
flow gave the same result.

=========================  ======  ======  ==============================
Chains                     Clock   Length  Result
=========================  ======  ======  ==============================
0, 5, 10                   clk     1,303   marker at the length, no error
1 to 4, 6 to 9, 11 to 14   clk     1,304   marker at the length, no error
15                         hclk    321     marker at the length, no error
=========================  ======  ======  ==============================

On route-06, with the broadcast registers' copies on the chains, the same
check in ``make signoff`` (signoff-06) passed with chains of 1,336 and 1,337
clk flops and 321 hclk flops, 20,365 flops in all, in 2,695 shift cycles.
On route-09, with the 114 spare flops also on the chains, it passed with
chains of 1,343 and 1,344 clk flops and 328 hclk flops, 20,479 flops in
all, in 2,709 shift cycles (``make scan-sim`` on route-09's final
database).

All 19,878 scan flops were on the chains, every shift edge was clean, and
the run took 2,629 shift cycles and about 45 s with four threads on a loaded
machine. The check was seen to fail on scratch copies of that netlist, each
with one fault:

* the scan inputs of the first flops of chains 3 and 4 swapped (equal
  lengths, so only the marker's index told them apart),
* one scan input in chain 7 tied low,
* one flop of chain 8 bypassed (marker one cycle early),
* the ``test_mode`` select of both reset synchronizers tied low (every
  ``clk`` chain corrupted),
* the test enable of the capture clock gate tied low (caught by the shift
  edge check alone),
* a chain report giving chain 5 two flops more than it has.

The simulation leaves out:

* Capture. ``scan_en`` never falls, so the paths into the flops' data pins
  and the capture clocking are not simulated, and no ATPG patterns are run.
  We have no fault coverage figure.
* Timing. The simulation has no delays, so hold and setup on the chains at
  the shift period are left to the sign-off's timing of the shift mode.
* Resets in test mode. Both resets stay high, so the run does not show that
  the reset pins reach every flop, only that the bypass keeps the ``clk``
  domain reset inactive while the synchronizer flops shift.
* The functional enables of the clock gates, the SRAMs (none of their pins is
  on a chain), and any phase of ``hclk`` other than in phase with ``clk``.
* The order of flops within a chain. The report names only the first and
  last flop of each chain, so the order is checked through the length and
  the data alone.

Commands
--------

=================================  ==================================================
Command                            Runs
=================================  ==================================================
``make bench``                     every run of the sign-off list, in four states
``make bench SIM_STATES=2``        the same runs in two states, as in sign-off
``make bench-one TEST=name``       one run
``make xcheck``                    the four-state check after reset
``make scan-sim``                  the scan shift simulation on the latest layout
                                   database (``SCAN_DB`` names another database,
                                   ``SCAN_NETLIST`` a netlist)
=================================  ==================================================

The targets take the design files and the run list from the design
description that the sign-off reads, so the two cannot drift apart. Logs go
to ``build/bench``. The sign-off's own testbench check is
``signoff run signoff/gcr.toml --only lock,design,bench``.

Not covered
-----------

* Only the default ``LANES`` is simulated. Other sizes are covered by
  synthesis alone.
* Scan shift, ``test_mode`` and ``scan_en`` are held low here. The scan
  chains have their own simulation.
* ``hready`` from another slave is never low, BUSY transfers and bursts are
  never issued, ``hburst`` and ``hprot`` keep one value, and no address phase
  meets the last cycle of the data phase before it.
* The simulation has no delays, so metastability and the timing of the
  synchronizers are left to the crossing check of the sign-off.
* The testbench cannot see update-done events. A false event from
  ``hresetn`` while updates are possible is found only by the case's own
  reads of ``IRQ_STATUS`` and its ``irq_update`` checks.
* Outputs whose input sample lies in the last 80 samples of a video are not
  in the expected file and are not checked.
* An update-done event that meets the fall of ``rst_n``, and ``hresetn``
  held low past the video reset indicator's clear. Release 1.1 has the same
  logic for both (but ``IRQ_ENABLE[1]``), and only revision 2's and
  ``gcr16``'s ``reset_irq`` run covers them (Revision 2).

Coverage and mutants
--------------------

The sign-off's coverage and mutant checks run the testbench's runs, twelve
on release 1.1. On the commit that added the reset-edge and held-LOAD cases
they gave 97.7% of lines and 96.9% of branches, 26 of 30 mutants over all
modules and 16 of 20 in control logic (runs so3 and so5 of that commit).
Before those two cases the draw over all modules stood at 25 of 30, and the
two survivors they answer were a lost LOAD during a clear and the reset
synchronizer's bypass. On the final RTL, the whole sign-off signoff-06 read
98.2% of lines and 97.3% of branches, and signoff-07 and the release run of
release 1.1 read the same.

The whole sign-off on route-06 (signoff-06) drew 30 mutants over all
modules and 20 in control logic from the final RTL and killed 26 and 18, as
run mutants-cycles did on the bench of that RTL. Signoff-07 drew the same
mutants with the same survivors. The survivors, with what we found when we
read them:

=========  ==========================================================  =========================================
Mutant     Change                                                      Reading
=========  ==========================================================  =========================================
0          the solver's ``delay_write`` is never reset                 a stray write after power-up lands in a
                                                                       shadow delay that every later LOAD or
                                                                       placement writes again before any swap,
                                                                       so no output shows it
9          the stages of bit 6 of the ``SAT_COUNT`` synchronizer are   not a survivor any more: killed by the
           never reset                                                 reads after the host release in
                                                                       ``irq_counters`` (tb-02)
13         the tap store's macro enable stuck at 1                     extra reads while idle, whose data the
                                                                       solver never uses
96         the start of the ``UPDATE_CYCLES`` count inverted           not a survivor any more: killed in run
           (drawn in mutants-cycles)                                   mutants-cycles by the exact check of op
                                                                       06 reads, where ``edges`` read 1 against
                                                                       the model's 52,820
97         the end test ``index < TAPS`` of the solver's tap sweep     no output can change. The sweep runs on
           stuck at 1                                                  until its state ends, so an update also
                                                                       writes tap store entry 320, which the
                                                                       host reads as 0 without a store access,
                                                                       and a LOAD or placement writes lane tap
                                                                       320, which addresses the absent lane 40.
                                                                       All eleven runs passed on the mutated RTL
                                                                       in two and four states, and traces of the
                                                                       solver's ports, tap store accesses and
                                                                       lane banks differed from the released
                                                                       RTL's only there and in the read data
                                                                       returned with a host table write, which
                                                                       the host port drops
99         the solver's update clock gate enabled in every state       no output can change. The gated update
           (``state == S_UPDATE`` stuck at 1)                          registers are read only in the main tap
                                                                       check, the update and LOAD, and each read
                                                                       depends only on edges inside those
                                                                       states, so the extra edges cost only
                                                                       clock power. All eleven runs passed on
                                                                       the mutated RTL in two and four states,
                                                                       and the traces were equal to the released
                                                                       RTL's
104        the filter's ``read_slot[1]`` stuck at 1 as the condition   no output can change, because the extra
           of the history address load                                 loads of copy 1's address register change
                                                                       its value only in cycles with the macro's
                                                                       select low, when the macro ignores the
                                                                       address and the stale check keeps no
                                                                       result. All eleven runs passed on the
                                                                       mutated RTL in two and four states, and
                                                                       traces of every history access, window
                                                                       head and filter output were equal to the
                                                                       released RTL's
=========  ==========================================================  =========================================

With the reads after the host release in ``irq_counters``, the draw on
release 1.1 with the testbench of commit ``d7ad196`` (tb-02) killed 27 of 30
over all modules, mutant 9 among them, and 18 of 20 in control logic, with
survivors 0, 13, 18, 97 and 99, at 98.22% of lines and 97.30% of
branches.

Mutant 18 sticks ``test_mode`` at 1 in the reset synchronizer. There is one
synchronizer, and its output resets every ``clk`` register, so with the
mutant the video domain leaves reset on the rising edge of ``rst_n`` itself
and takes the strobe sampled at the first rising ``clk`` edge with ``rst_n``
high, where the interface takes the one at the third (Payette-GCR interface,
Resets). The sign-off names the mutant by the first lane that the reset net
reaches (``u_filter.g_window[0].g_quarter[0].u_lane.reset_n``). The end of
``video_reset`` places a strobe on those edges. It releases three short
video resets so that a strobe with a field start is sampled at the first,
second and third edge in turn, and only the third may be taken: no output
comes for the first two strobes, and ``FIELD_COUNT`` reads 0 after the first
two releases and 1 after the third. The generator checks that the model's
outputs follow that rule. On the mutant the run fails at the first of
these releases::

  ERROR at 3824417.040 ns: vout_strobe high in clk cycle 413003, where no output is due
  ERROR at 3825533.101 ns: host.hex entry 2968 (op 02 at 010): read 00000001, expected 00000000 under mask ffffffff

The releases sit in ``video_reset`` because the sign-off's bench takes at
most twelve runs and the levels' lists were full. The draws on commit
``44e5ad6`` catch mutant 18 (17 in ``gcr16``) by ``video_reset`` on every
level:

============  =========  =========  ================================
Level         All        Control    Survivors
============  =========  =========  ================================
release 1.1   28 of 30   18 of 20   0, 13, 97, 99
revision 2    28 of 30   18 of 20   0, 13, 97, 99
``gcr16``     29 of 30   18 of 20   0, 97, 99
``gcr_lp``    28 of 30   16 of 20   0, 13, 93, 98, 100, 102
``gcr_fast``  28 of 30   16 of 20   0, 13, 93, 98, 100, 102
============  =========  =========  ================================

The figures are from mutants-19-gcr, -rev2, -gcr16, -gcr_lp and -gcr_fast
(``signoff run signoff/NAME.toml --only mutants -j 6``).

Revision 2
----------

Revision 2's testbench is release 1.1's with the patch ``eco/gcr_tb.patch``,
applied by ``make rev2-sources`` to a copy in ``build/rev2/tb``, and
``eco/design.json`` names it with the patched RTL. It reads its host files
and ``ID`` from ``tests/cases_rev2`` (ID above). It tracks ``IRQ_ENABLE``, ``IRQ_STATUS.VIDEO_RESET`` and
the video reset indicator edge by edge, as the Payette-GCR interface gives
them, and checks ``irq_update`` exactly wherever the update-done term is
known (zero in every run but ``reset_irq``). ``hresetn`` leaves the
indicator as it is. The writes offered during ``hresetn`` and the refused byte
and misaligned writes now write 3 instead of 1, and the read-back after a
host reset compares both enable bits.

One run is added, ``reset_irq``. It drives its own video and bus sequence
with no case file. Every tap stays zero, so every output must equal its
input sample. Adaptation is enabled once. The video has lines of 100
samples in fields of 500, except for eight capture fields of 2,100 from
sample 1,600, whose first line is the reference line. The eighth field runs
8,700 samples, so that the swap comes at sample 25,000, 50 samples after a
placement at 40 lanes ends, and the update-done toggle changes in ``clk``
cycle 200,572 at both lane counts. The run covers 25,700 samples and checks
24,460 outputs in two states. Each case reports its first mismatch only, so
one failing run names every case that fails.

In a four-state simulator the macros' unknown contents would reach the
window delays through placement, and from there every output. There the run
first loads the twiddles and the spectrum with zeros, which takes 8,000
samples (64,000 ``clk`` cycles, a whole number of ``hclk`` periods), and
everything after it moves by that much with each ``hclk`` phase kept
(33,700 samples, 32,460 outputs). In two states the window delays follow the
macros' start values, which no check reads, so the sign-off's bench and gate
runs do not load the tables. The loaded path passes in four states on both
levels.

Most of the run's length is the update itself: eight fields of at least
2,048 samples, then a placement of 6,603 samples at 40 lanes (6,188 at 16).
Before, the run covered 35,600 samples and took about 7 s. A second update
would add about 24,000 samples, so the cases that need an update share one.

The testbench models ``IRQ_STATUS.UPDATE_DONE`` only in this run. It is
unknown from the ``ENABLE`` write until the edge at which the run's event is
counted, which the run places exactly, known set from then on, and known clear after a write of 1 while no update
can end. ``irq_update`` is judged exactly at every edge where both terms are
known.

=============================  ==============================================================  =====
Case                           Checks                                                          Cases
=============================  ==============================================================  =====
``enable_bit``                 reset value 0, write and read-back of bit 1 with bit 0          E4
                               unchanged, a read straight after the write
``id``                         the whole ``ID`` equal to the case folder's ``id.hex``
``long_video_reset``           ``rst_n`` low for over 1,000 ``hclk`` cycles with the bit set,  E1
                               a video write in flight and host traffic throughout:
                               ``irq_update`` low, a write of 1 at the first edge after the
                               release losing to the set, one rise at the edge after the
                               indicator clears, a fall after one write of 1, and a video
                               write after that answering OKAY and read back
``clear_against_set``          a write of 1 whose data phase ends at the edge where the        E1
                               indicator clears still loses, then the single rise
``clear_after_indicator``      one edge later the write wins, a pulse of one cycle             E1
``enable_with_status_set``     status set with only bit 0 enabled gives no interrupt;
                               setting bit 1 raises ``irq_update`` one cycle after the
                               write's data phase, and clearing it makes it fall
``reset_while_pending``        with the bit still set, ``irq_update`` falls at the edge after  E1
                               the indicator sets and rises again after it clears
``host_reset_with_enable``     ``hresetn`` with both enables set, ``irq_update`` high and a
                               video write in flight: ``irq_update`` falls, both enables
                               read 0 in the first transfer after the release, and a second
                               host reset has a write of the bit as its first transfer
``video_reset_after_``         a short ``rst_n`` pulse after the host resets gives one rise,   E1
``host_reset``                 then a clear
``host_reset_in_video_reset``  two host resets while ``rst_n`` is low (1,042 ``clk``           E1
                               cycles). ``IRQ_STATUS[1]`` reads 1 before them and as the
                               first transfer after the first release, and
                               ``HOST_STATUS[0]`` reads 1. ``IRQ_ENABLE[1]`` is written as
                               the first transfer after the second release and read back, a
                               video write answers ERROR and a write of 1 to the bit loses.
                               Then one rise at the edge after the indicator clears, ``MU``
                               back at 4 and a clear
``update_with_video_``         the run's one update: both enables written and read back,        E1
``reset``                      ``BUSY`` clear, the tables loaded in four states, ``ENABLE``,
                               and no interrupt before ``rst_n`` falls
``update_meets_video_reset``   ``rst_n`` falls in ``clk`` cycle 200,575, 11 ns after the       E1
                               second ``hclk`` edge after the toggle change, the latest fall
                               that still lets the event through. ``UPDATE_DONE`` and
                               ``UPDATE_COUNT`` take the event at the edge at which the
                               indicator sets, and ``irq_update`` rises at the next edge, so
                               both status bits are set before either is cleared.
                               ``IRQ_STATUS`` reads 3 and ``UPDATE_COUNT`` 1 inside the
                               reset, and a write of 1 to bit 1 loses. After it,
                               ``UPDATE_COUNT`` reads 0 and a write of 1 to bit 1 leaves
                               ``irq_update`` high on the update-done term. A second short
                               reset sets bit 1 again. Clearing bit 0 then leaves
                               ``irq_update`` high on the video reset term, and clearing
                               bit 1 makes it fall one cycle after the write
``host_reset_over_indicator``  ``hresetn`` falls with the indicator set and rises at the 11th
                               ``hclk`` edge with ``rst_n`` high, six edges after the
                               indicator clears. ``IRQ_STATUS`` reads 0 as the first
                               transfer after the release, ``HOST_STATUS[0]`` reads 0, both
                               enables are written and read back, ``MU`` is written and
                               read back OKAY, ``UPDATE_COUNT`` reads 0, and ``irq_update``
                               stays low for 24 more cycles
=============================  ==============================================================  =====

All twelve runs pass on revision 2 and ``gcr16`` in two states (``make
bench SIM_DESIGN=eco/design.json SIM_STATES=2`` and ``make gcr16-bench`` on
commit ``d7ad196``), and ``reset_irq`` also in four states. ``make
rev2-bench-rev1`` runs ``reset_irq`` on the frozen RTL and passes only when
every case that it lists fails there. On revision 1 the ``id`` case fails
with ``read 47432801, expected 47432802``, ``update_with_video_reset`` with
``read of 008: read 00000001, expected 00000003`` and
``update_meets_video_reset`` with ``irq_update 0 in hclk cycle 93774,
expected 1``. The run stops at its twelfth mismatch, before
``host_reset_over_indicator``, which the target therefore does not list.
Earlier the target was seen to fail on the revision 2 RTL and on a scratch
RTL in which only one case differs.

The exact window of the fall of ``rst_n`` in ``update_meets_video_reset``
was found with scratch runs that moved the fall from ``clk`` cycle 200,573
to 200,577. Falls in cycles 200,574 to 200,576 give the same result. A fall
in 200,573 loses the event and one in 200,577 reports it one edge later, and
either fails the case at its first check. Only the reporting side of the
boundary is a committed case.

The new cases were seen to fail on hand-made mutants of the logic they
cover, each in a scratch copy of the patched RTL's host port and run on the
twelve runs in two states:

* The update-done event held off by the indicator's first flop, one edge
  early: only ``reset_irq`` fails (``update_meets_video_reset: irq_update 0
  in hclk cycle 92869, expected 1``).
* The update-done synchronizer with four stages: only ``reset_irq`` fails,
  with the same message.
* The indicator's two plain flops held while ``hresetn`` is low: only
  ``reset_irq`` fails (``host_reset_over_indicator: read of 004: read
  00000002, expected 00000000``).
* No ``!video_reset`` term in the event: ``video_reset`` fails (``irq_update
  rose without an update-done event``).
* The toggle reference held during the reset: ``video_reset`` fails, with the
  same message.

The last two are killed by the older ``video_reset`` run and not by the new
cases, since ``update_meets_video_reset`` no longer clears ``UPDATE_DONE``
at the edge at which the reset's own toggle change is compared. That clear
was part of an earlier version of the case, which killed both, and it was
dropped so that the case keeps release 1.2's checks with both status bits
set. A clear that meets the reset's own toggle change is therefore not in a
committed case.

The sign-off's mutant draw on the patched RTL with the testbench of commit
``d7ad196`` (``signoff run signoff/gcr_eco.toml --only
lock,design,bench,mutants,coverage``, run tb-02) killed 27 of 30 over all
modules and 18 of 20 in control logic, with survivors 0, 13, 18, 97 and 99
(104 set aside), at 98.36% of lines and 97.47% of branches. Mutant 9 is
killed by the reads after the host release. No drawn mutant falls on the
revision 2 lines of the host port, so the draw says nothing of the new
logic. Nine mutants of those lines were therefore made by hand in scratch
copies of the RTL, which are not kept: the reset lost, a reset to 1, the
wrong ``hwdata`` bit, no hold-off, the wrong enable in the term, next-state
values in the term, the read-back stuck at 0, the read-back from the current
value and a clear that beats the set. ``reset_irq`` kills all nine. The
read-back from the current value first survived, and the write followed at
once by a read in ``enable_bit`` now kills it. Three more were run with the
newer cases. Without the hold-off, six cases fail,
``host_reset_in_video_reset`` among them (``irq_update 1 in hclk cycle
3741, expected 0``). With the update-done term also held off while the
indicator is set, only ``update_with_video_reset`` fails (``irq_update 0 in
hclk cycle 130668, expected 1``). With the indicator's two plain flops
cleared by ``hresetn``, only ``host_reset_in_video_reset`` fails (``read of
004: read 00000000, expected 00000002``).

Not covered in revision 2:

* An update-done event lost because ``rst_n`` fell too early; only the
  reporting side of that boundary is a committed case.
* A clear of ``UPDATE_DONE`` that meets the reset's own toggle change.
* A video access made inside the six settling cycles after the release in
  ``host_reset_over_indicator``.
* The IRQ_STATUS read of ``UPDATE_DONE`` alone before a video reset, which
  the earlier version of ``update_with_video_reset`` made while the update
  ended 17 ``hclk`` cycles ahead of the reset.
* The hand-made mutants of the revision 2 lines and the three before them
  were run on the cases of their time and were not run again.

Release checks
~~~~~~~~~~~~~~

Two make targets hold the released files. ``make check-rtl`` compares every file of ``rtl/`` with the digests of
release 1.1's RTL (commit ``545442c``) in ``eco/release-1.1-rtl.sha256``,
which ``make record-rtl`` writes from git, and fails on a changed, missing
or added file. ``make check-rev2-def`` compares revision 2's final DEF
(``REV2_DEF``) with the digest in ``eco/release-1.2.sha256``. That digest
was recorded with ``make record-rev2-def`` from a rebuild of both revisions
from an empty build folder, and a clean clone of commit ``e5c195a``, rebuilt
from an empty build folder, gave the same digest and release 1.1's.

Each was seen to fail on a bad input. ``make check-rtl-fault`` stops a copy
of ``rtl/`` with one byte changed in ``gcr_host.sv``, one with a file added
and one with ``gcr_gray_sync.sv`` removed. ``make check-rev2-def-fault``
stops a copy of the DEF in which the first placed cell's x coordinate is 1
nm larger. A missing or malformed digest record fails both checks.

The ECO's netlist is proved equal to the patched RTL by ``make
equivalence-rev2``, in the same way as release 1.1's layout netlist, with
the resynthesized RTL's stages as hints. Those hints reach the ECO's netlist
only in part, because the ECO's netlist keeps release 1.1's synthesis, so
the proof took 870 s of 900 on eco-04. With release 1.1's stages as hints
it took 1,331 s. It is the slowest of the proofs, and its budget of 1,800 s
ran out in CI run ci-15 on a loaded machine (Equivalence, below). Registers are free in this
proof, so it pairs no register by name; the sign-off's ``equiv`` and
``rtl`` checks compare register by register and pair the spare flop with
``irq_enable_reset``.

In the release run release-03 (``release-1.2.rst``), revision 2's sign-off
passed bench (twelve runs), coverage (98.36% of lines, 97.47% of
branches), mutants (26 of 30, 18 of 20 in control logic), gate simulation
(twelve runs on the synthesis netlist and twelve on the ECO netlist, each
from four start states), equiv (every point) and rtl (every host register;
1,961 datapath registers and one SRAM address bit rest on 64 random runs of
20,000 cycles, as on release 1.1).

Derivative gcr16
----------------

``gcr16`` is verified by the same testbench, built for it in
``build/gcr16/tb`` from ``tb/gcr_tb.sv``, revision 2's patch and the
derivative's own patch (``gcr16/gcr_tb.patch``), which instantiates
``gcr16`` and reads ``tests/cases16``. Those cases come from the model at 16
lanes (``tests/gen_cases.py --lanes 16 --revision 2 --out tests/cases16``)
and are committed with it. Regenerated at 40 lanes into a scratch folder,
the generator's files equal ``tests/cases``. The testbench sets no
parameter, and ``gcr16/design.json`` lists the same twelve runs as
revision 2, which run in about 13 s together.

Every case of ``gcr`` runs at 16 lanes, bit-exact to the model, with
revision 2's cases in ``reset_irq``. Windows that do not exist at 16 lanes
are replaced by the last one (``tables`` and ``host_reset``). Three steps
run only where every window shares one history copy:

=================  ===============================================================
Run                Derivative step
=================  ===============================================================
``short_windows``  both windows at delays 3, 4 and 5 in read slots 0 and 1, then
                   992 in one slot with 3 in the other and the reverse, with tap 31
                   set, so that the output reaches delay 1023
``tables``         twelve tap words loaded from entry 124 across the end of the
                   128-entry table: the four that land read back, entries 128 to
                   135, 255, 256, 511 and 2047 read zero, and entries 0 to 7 are
                   unchanged
``video_reset``    a video reset, then windows at 990 and 900 with taps swapped in
                   520 samples later, so that history older than the reset must
                   read as zero
=================  ===============================================================

``ID`` is read as 0x4743_10_02 from ``tests/cases16/id.hex`` in every run.

In gcr16-signoff-06 the bench gave 8 cycles per sample, 49,502 update
cycles and a 523-cycle output delay. Coverage was 98.36% of lines (1,381 of
1,404) and 97.47% of branches (578 of 593). Mutants: 27 of 30 caught, and 18
of 20 in control logic, with one set aside by the sign-off's rule. Gate
simulation passed all twelve runs on the synthesis and final netlists from
four start states each.

The ``video_reset`` step was added after the first function run, where
mutants 101 and 107 of the history's stale-read logic survived. Both were
reproduced in a scratch copy of the RTL, and the new step kills them. For
the five survivors of gcr16-signoff-06 we found no test:

====  ==================================================================
#     Mutant and why no test sees it
====  ==================================================================
0     ``delay_write`` never reset: the clock runs during reset, so the
      flop is cleared before any delay write can land
9     bit 6 of the saturation count's synchronizer never reset: it shows
      only in a read within a few ``hclk`` cycles of ``hresetn``, which
      the specification left open. Killed since the interface gives those
      reads (Reads after the host release)
97    the sweep's ``index < TAPS`` bound stuck at 1: it only adds
      accesses to tap store rows 128 to 130, which no host access reaches
99    the update pipeline's clock enable stuck on: every register behind
      the gate is refilled before it is used, so only power changes
====  ==================================================================

With the reads after the host release in ``irq_counters``, the sign-off's
partial run ``--only lock,design,bench,mutants,coverage`` on ``gcr16``
(tb-01) caught 28 of 30 mutants over all modules and 18 of 20 in control
logic, one set aside, with survivors 0, 17, 97 and 99, at 98.36% of lines
and 97.47% of branches.

The four-state check runs on ``gcr16`` with its own patched testbench
(``gcr16/gcr_xcheck_tb.patch``) and passes (1,200 ``clk`` cycles, 79 output
strobes, 9 host transfers). It failed on a scratch copy in which the new
``round_strobe`` register had no reset. ``make gcr16-bench`` runs the twelve
runs two-state in the simulator.

Not covered for ``gcr16``: the scan shift and floorplan checks are the
layout's (floorplan notes), and the stage-slack limit was missed by 4 ps on
the first placed database (gcr16-place-01) before the floorplan change of
gcr16-route-02.

Low-power implementation gcr_lp
-------------------------------

``gcr_lp`` is verified by revision 2's testbench, unchanged, built in
``build/gcr_lp/tb`` from ``tb/gcr_tb.sv`` and revision 2's patch, with
revision 2's cases. ``gcr_lp/design.json`` lists the same twelve runs.
``make gcr_lp-bench`` runs them two-state in the simulator, and
``make gcr_lp-xcheck`` runs the four-state check after reset.

The new lanes are not register-equivalent to revision 2's, so equal
function rests on the locked testbench and on a check of our own,
``make gcr_lp-equal``. It runs ``gcr_lp``'s filter beside revision 2's, whose
modules are renamed ``rev2_*`` in a scratch copy, on the same random
stimulus for 1.1 million ``clk`` cycles with a fixed seed (20260102).

* Both filters get samples and flags with a strobe every eighth cycle, tap
  writes in four profiles (mostly zero, small, extremes and uniform, with
  zero and both full-scale values), tap clears, bank swaps, window delay
  writes from 3 to 992 and resets in mid-run.
* Every output port of the filter and every lane's data output is compared
  in every cycle.
* Each lane's product is compared with revision 2's one cycle later, since
  the new lane forms it one cycle earlier. The comparison skips the cycle
  of a reset and the one after, where both products are cleared.
* A FIR lane (lane 5) and a window lane (lane 39) of each side are also
  driven at their own ports with random selects, shadow writes, swaps and
  data, with zero and full-scale operands in every cycle.

The run ends with one verdict line and stops at the first difference with
its cycle and both values. On 11c2210 it compared 104,495,074 values in
about 6 s (``EQUAL PASS seed 20260102, 1100000 cycles``), over 3,246 swaps,
8 resets and 284,525 tap writes (112,770 zero, 9,758 at 0x1fff and 9,689 at
0x2000). ``make gcr_lp-equal-fault`` must see it fail on two hand-made
mutants, a lane whose lower tap bits are taken as signed (stopped at cycle
16) and ``out_data`` taken from the rounding logic instead of
``round_data`` (stopped at cycle 528). Both run in CI.

It is a simulation over random stimulus, not a proof. It leaves out scan
shift, other lane counts, strobes that do not come every eighth cycle,
window delays outside 3 to 992, and the solver and host, whose new gates
rest on the locked testbench alone. Between 47% and 61% of its outputs
saturate, so about 53,000 outputs are compared at full value.

Each new clock gate was also checked in scratch probes on all twelve runs
(not committed), which compared every gated register with a copy built the
revision 2 way and every enable with revision 2's load condition, with no
difference but the planned extra loads after reset.

The mutant draw ran on each patch of the clock gates
(``signoff run signoff/gcr_lp.toml --only design,bench,coverage,mutants``).
The first draw was still running when the first layout started, and the
last, on a patch that only gave two enables a reset, ran after that
patch's first layout. The one before it had passed before.

=================  ==========  =======  =============  ============  ==================================
Run                RTL         Gates    All modules    Control       Survivors
=================  ==========  =======  =============  ============  ==================================
gcr_lp-mutants-01  b505915     8        27 of 30       17 of 20      0, 13, 18, 93, 98, 100
gcr_lp-mutants-02  e134487     22       27 of 30       16 of 20      0, 13, 18, 93, 98, 100, 102
gcr_lp-mutants-03  11c2210     22       27 of 30       16 of 20      0, 13, 18, 93, 98, 100, 102
=================  ==========  =======  =============  ============  ==================================

gcr_lp-mutants-03 read 98.48% of lines and 97.61% of branches. Survivor 18
is caught since ``video_reset`` ends with the reset release (mutants-19-gcr_lp,
above). Survivors 0, 13, 98 and 100 are revision 2's kinds, and
``signoff/pending`` gives each with its reason. Two are new:

====  ==================================================================
#     Mutant and why no test sees it
====  ==================================================================
93    ``swap_pending`` stuck at 0 in the delay fetch's enable: the fetch
      loads once more while a swap is pending, and ``delay_shadow`` cannot
      change then, so it loads the value already held. The proof was not
      settled, and no test can kill an equivalent mutant
102   ``refuse_count`` never reset: the testbench refuses an update only
      in ``bfp`` and never resets the video domain after a refusal before
      reading ``REFUSE_COUNT``. A run that does would kill it, but the
      testbench is locked
====  ==================================================================

Speed grade gcr_fast
--------------------

``gcr_fast`` builds ``gcr_lp``'s RTL unchanged (Payette-GCR specification,
Speed grade), so the equal-function check of ``gcr_lp`` against revision 2
holds for it, and no check of its own was added for the RTL. The testbench
runs at the level's period, 8.474 ns, which it rounds to 8.48 ns.

The locked testbench's long video reset in ``reset_irq`` is a fixed 2,162
``clk`` cycles, which is 916 ``hclk`` edges at 8.48 ns, and the run fails
its own check of 1,000 there::

  ERROR at 29113.101 ns: long_video_reset: rst_n was low for 916 hclk edges, not 1,000

``gcr_fast/tb/gcr_tb.patch`` makes the length the shortest 8n + 2 cycles
over 1,000 ``hclk`` cycles at the bench period: 2,162 at 9.26 ns and 2,362
at 8.48 ns. The patch changes nothing else, and ``reset_irq``'s log at
9.259 ns equals the unpatched one but for the testbench's path.

============================================  ===========================  ======
Run                                           Result                       Time
============================================  ===========================  ======
``make gcr_fast-bench`` (8.474 ns)            12 of 12 pass                83 s
``make gcr_fast-bench BENCH_PERIOD=9.259``    12 of 12 pass                97 s
``reset_irq`` at 8.474 ns without the patch   fails as above               5 s
``make gcr_fast-model``                       11 runs, 892,173 outputs     14 s
                                              and 6,804 host reads equal
``make gcr_fast-model-fault``                 a changed output and a       6 s
                                              changed read both stop it
``make gcr_fast-model-pacing``                refused in all 11 runs       --
                                              (listed)
============================================  ===========================  ======

``make gcr_fast-model`` runs the model at 20/8.48 ``clk`` cycles per ``hclk``
cycle on revision 3's cases (``tests/cases_rev3``), the delivered RTL's, and
compares its outputs and reads with the committed expected files. The table
gives the check on the cases of commit ``362b4d2``.
Every bound of the model that holds ``hclk`` time grows with the ratio. The
check keeps the host pacing that the cases were scheduled with at 9.259 ns,
since a timed action of the bench starts at its sample's strobe whatever the
clock. With the pacing scaled as well the model refuses every run, the
locked schedule then leaving a crossing and its idle cycle 16.96 ``hclk``
cycles against the model's bound of 18. The testbench stops any timed action
that starts late, and none did at 8.474 ns, but that covers the bench's one
``hclk`` phase, so the item stays listed as ``gcr_fast-model-pacing``.

The sign-off's mutant draw on ``gcr_fast`` is ``gcr_lp``'s draw on the same
RTL, with the same six survivors (listed as ``gcr_fast-mutant-survivors``).

Revision 3
----------

Revision 3's testbench is each level's own, on the cases of
``tests/cases_rev3`` (40 lanes) and ``tests/cases16_rev3`` (16 lanes),
which ``tests/gen_cases.py --revision 3`` writes from the model. The bench
lists keep the sign-off's twelve runs, so each fault's part ends an
existing run (run table above): the clamped window delays end ``taps``, the
restarts behind a pending swap and the placements that no check may refuse
end ``restart``, and the echo-free channel
and the gain pass's cases end ``bfp``. Each part was run on the released
RTL of revision 2 and ``gcr16``, from scratch copies of the cases written
with the released ``ID``, and fails there at its fault:

==================  ===================================================================
Part                First failure on revision 2
==================  ===================================================================
``taps``            ``host.hex entry 1012 (op 02 at 140): read 00000000, expected
                    00000003``
``restart``         ``sample 95544: output 3fe, expected 3e7``, at the three swap
                    samples only
``bfp``, echo-free  ``host.hex entry 2583 (op 02 at 140): read 00000003, expected
                    0000027e`` (placement on the main path's side lobes)
``bfp``, gain 0.7   window 0 at 4 where 815 is expected (run alone)
==================  ===================================================================

The part with a spectrum of zeros is refused on both revisions, so it does
not tell them apart, and the parts at ``SPEC_SHIFT`` 7 and on a pedestal
were not run alone on the released RTL. Every case file of the released
folders was regenerated and is unchanged, but for the reset release at the
end of ``video_reset``.

On the RTL of commit ``46de58f`` and the cases of ``2959d85`` all twelve
runs pass on all four levels (``gcr_fast`` at 8.474 ns), and the four-state
checks pass. The whole sign-off signoff-13 drew mutants on each level's
revision 3 RTL:

============  =========  =========  ====================
Level         All        Control    Survivors
============  =========  =========  ====================
``gcr``       28 of 30   19 of 20   0, 13, 98
``gcr16``     29 of 30   18 of 20   0, 98, 102
``gcr_lp``    28 of 30   17 of 20   0, 13, 93, 99, 105
``gcr_fast``  28 of 30   17 of 20   0, 13, 93, 99, 105
============  =========  =========  ====================

The draw numbers its mutants on each RTL of its own, so a number names a
different mutant on another level. Every survivor is of a kind that
revision 2's draws left (``signoff/pending`` gives each reason): a register
never reset that is loaded in every cycle (0), the tap store's select or
the sweep's index bound stuck at 1 (13, 98, 99), ``update_active`` stuck
at 1 (102 on ``gcr16``), the equivalent delay fetch enable (93) and
``refuse_count`` never reset (105, 102 in revision 2's draws). The trial
draw's survivor that inverted the condition taking ``SPEC_SHIFT`` at
forward stage 10 is caught, since ``bfp`` writes ``SPEC_SHIFT`` 7 at 4,500
samples after a capture's last sample, between the product and the check,
and restores it after the update. On a copy of ``gcr_lp``'s revision 3 RTL
with that mutant ``bfp`` fails with::

  ERROR at 11489973.101 ns: host.hex entry 5825 (op 06 at 128): read 0000ce79, expected 0000bf70 under mask ffffffff

A write between the start of forward stage 10 and the end of the product
pass is in no case. No case resets the video domain after a refusal and
then reads ``REFUSE_COUNT``, which would catch 105.

Placement takes no check, so the first response after a ``RESTART`` places
the windows even with ``SPEC_SHIFT`` below 8 or no kept bin. The model
stopped on such a response until commit ``362b4d2``, and no case had one.
``restart`` now ends with two such placements, each behind its own
``RESTART`` with zero taps in the lanes, and the host reads ``UPDATE_COUNT``,
``EXPONENT``, ``MAIN_TAP``, ``STATUS``, ``REFUSE_COUNT`` and every
``WIN_DELAY`` after each swap:

* A spectrum of zeros keeps no bin (``N`` = 0, ``M`` = 0), so the response
  is zero and the windows go to the first starts (3, 35, ... 227 at 40
  lanes, 3 and 35 at 16). The generator requires the placement to move the
  windows away from the delays in force, so that a refused response would
  read back differently.
* The weak chirp of the ``SPEC_SHIFT`` 7 part of ``bfp``, with an echo of 0.5
  at 700, is placed with ``N`` = 1,377 and ``M`` = 21,476. The generator
  requires a window to cover the echo (window 0 at 683 on both folders).
  ``SPEC_SHIFT`` is then restored to the run's 24.

The generator stops when either part is not a placement, keeps a bin
(first part) or is taken at a shift of 8 or more (second part). Each check
was seen to stop a scratch copy of the generator, one that leaves the
spectrum loaded and one that writes ``SPEC_SHIFT`` 8. The model before the
mend stops on each part with::

  placement response at sample 181432 with SPEC_SHIFT 24 and N = 0
  placement response at sample 181432 with SPEC_SHIFT 7 and N = 1377

The second message comes from a copy of the generator without the first
part. On 16 lanes both stop at sample 178858. On a scratch copy of ``gcr``'s
revision 3 RTL whose solver refuses a placement as it refuses a later
response, ``restart`` fails at the first part (``host.hex entry 7020 (op 05
at 000): irq_update 0, expected 1``, then its ``WIN_DELAY`` reads), and a
scratch case with the second part alone fails the same way at entry 7022,
which the unchanged RTL passes. The run grows from 151,815 to
219,069 samples. Run alone on ``gcr``'s two-state build, it took 20.5 s
before and 29.5 s after on a quiet machine, and 22 to 24 s against 38 to
43 s beside layout runs. The other runs and
the released folders are unchanged. On the cases of ``362b4d2`` all twelve
runs pass on all four levels (``make rev3-bench gcr16-rev3-bench
gcr_lp-rev3-bench gcr_fast-rev3-bench``), and the four-state checks pass.

Reset root check
----------------

``make check-reset-root`` (``flow/check_reset_root.tcl``) walks the video
reset's root net, the output of the test-mode multiplexer after the reset
synchronizer, through the reset tree's own buffers, on the database that
``CHECK_DB`` names. It fails on any load other than a flop's ``RESET_B`` or a
tree buffer's input, on a net with other than one driver, on a tree buffer
that drives nothing or cannot be reached from the root, on a tree that
reaches no reset pin, and on a database it cannot read. ``gcr_lp``'s first
gated layout lost its reset tree to an enable that took the reset as data,
and no check failed then.

=================  ======================================================
Database           Verdict
=================  ======================================================
``gcr``            PASS, 19,117 reset pins, 3,154 tree buffers, depth 10
revision 2         PASS, 19,117 reset pins, 3,154 tree buffers, depth 10
``gcr16``          PASS, 8,416 reset pins, 1,842 tree buffers, depth 10
``gcr_lp``         PASS, 17,660 reset pins, 3,153 tree buffers, depth 9
``gcr_fast``       PASS, 17,665 reset pins, 3,154 tree buffers, depth 10
=================  ======================================================

``make check-reset-root-fault`` writes three faulty copies of ``gcr_lp``'s
database (an inverter on the root driving one leaf's reset pins, as in the
trap, a flop's ``D`` on the root, and the tree behind two inverters) and a
truncated one, and passes only when each fails. ``gcr_lp``'s placed database
of commit ``b505915``, built again in a scratch folder, fails it too, naming
the shared inverter. The check covers the video reset only. ``hresetn``
has no planned tree and feeds a multiplexer's data pin on purpose, and a
reset pin fed from elsewhere without touching the root would not be seen.

Continuous integration
----------------------

``make ci`` is the test command of every landing. ``.ci/run`` calls it after
checking that the tools, the PDK and the flow platform are installed, and it
sets their locations when the environment lacks them, so a clean checkout
with an empty home folder builds everything from committed files. The steps
run one after the other, and each runs whatever the ones before it gave. Each
prints one line with ``PASS`` or ``FAIL`` and its time, the last line counts
them as ``N passed, M failed``, and the target exits non-zero when a step
failed. Logs go to ``build/ci``.

A layout stage that the flow does not have yet prints ``SKIP`` and counts
neither way. Once a stage fails, the later stages fail without running. An
own check that fails while signoff/pending lists its name prints ``OPEN``
with the pending reason and counts neither way.

The times below are those of run ci-01, from a clean checkout of commit
19a12ab, while a second CI run and a sign-off DRC run shared the machine.
The whole run took 30.4 minutes.

=====================  ===========================================================  ======
Step                   What it shows                                                Time
=====================  ===========================================================  ======
function               sign-off with ``--only lock,design,bench,mutants,coverage``  859 s
                       on 4 cores: every testbench run passes in two states, and
                       coverage and the mutant draw meet their bars or are
                       listed in signoff/pending (``SIGNOFF PARTIAL`` or
                       ``OPEN`` pass)
synthesis-40           the RTL at its own ``LANES`` (40) synthesizes and reports    16 s
                       its cells (87,622)
synthesis-16           the low end of the range synthesizes (44,341 cells), so      14 s
                       the tap store and every memory hold from 16 to 40 lanes
place                  floorplan, scan swap, placement and cloning at full size     96 s
cts                    clock tree and its repair                                    156 s
global-route           global routing                                               77 s
route                  detailed routing                                             99 s
finish                 fill, the final database and the GDS                         59 s
routed-checks          setup and hold slack of the final database and router        1 s
                       violations, each failing unless signoff/pending lists it
early                  the early sign-off on the placed DEF ends                    183 s
                       ``SIGNOFF PARTIAL`` (constraints in both modes)
check-floorplan        the floorplan, pin, layer and scan chain targets             10 s
scan-shift             the shift simulation through all 16 chains                   77 s
equivalence-synthesis  the synthesized netlist equals the RTL                       31 s
equivalence            the netlist of the last database that the flow reached       141 s
                       (here ``6_final.odb``) equals the RTL in functional mode
four-state             no control output is X or Z after reset                      1 s
=====================  ===========================================================  ======

Later runs added steps. ci-08 (a clean clone of ``29c759b``, 21 minutes)
ran 29: besides those above, ``rtl-release-1.1`` (``make check-rtl`` and its
fault run), the function runs of revision 2 and ``gcr16`` in the
background, ``synthesis-gcr16`` (43,961 cells, in place of the old 16-lane
run of ``gcr``), the revision 2 ECO and its equivalence proof, ``rev2-def``
(``make check-rev2-def`` and its fault run), ``gcr16-route`` with
``gcr16-routed-checks`` (``gcr16``'s flow to its final database, its slack
and router checks), ``gcr16-floorplan`` (its floorplan check, and the check
run on a too small outline, which must fail), the spare and reset reports,
and revision 2's four-state check. ``gcr16-four-state`` came after it, in
commit ``bbe8c0b``, and ci-09 (a clean clone of ``692a1a2``, 19 minutes)
passed all 30 steps.

``gcr_lp`` adds eight steps in the foreground and two in the background.
``gcr_lp-route`` runs its flow at full size to the final database (110 s in
ci-12), ``gcr_lp-routed-checks`` its slack and router checks,
``gcr_lp-floorplan`` its floorplan check, ``gcr_lp-pins`` the pin check
and its fault run, ``gcr_lp-early`` the early sign-off on its placed DEF,
``gcr_lp-equal-function`` the equal-function check and its fault run, and
``gcr_lp-four-state`` its four-state check. Its function run (``--only
lock,design,bench,mutants,coverage``) starts in the background at the
beginning beside the other levels', and the equivalence proof of its final
netlist starts in the background once its route has passed. ci-12, a clean
clone of ``d794b8a`` with an empty home folder, passed 41 steps with one
``OPEN`` (``gcr_lp-floorplan``, the utilization at release 1.1's outline)
in 23.8 minutes.

``gcr_fast`` adds nine steps in the foreground and two in the background,
as ``gcr_lp`` does: its route, routed checks, floorplan, pins, early run,
model check with its fault run, the listed pacing run and four-state check,
with its function run and the equivalence proof of its final netlist in the
background. ``reset-root`` runs the reset root check on all five levels'
final databases and its fault run. ci-13, a clean clone of ``caec3e9`` with
an empty home folder, passed 50 steps with three ``OPEN`` (``gcr_lp-floorplan``,
``gcr_fast-floorplan`` and ``gcr_fast-model-pacing``, all listed) in 36.8
minutes, while the last 45 minutes of the recorded sign-off signoff-12 ran on
the same machine. ``gcr_fast-route`` took 164 s of it.

The fifth layout adds about five minutes on an idle machine (its route, early
run and checks), so the levels share the cores as before. ci-13's time over
30 minutes comes from the sign-off that shared its cores; a run alone was
not timed. ci-14, a clean clone of ``955c11d`` on the machine that release
1.5's release run used, passed the same 50 steps with the same three
``OPEN`` in 58.4 minutes, beside the last 29 minutes of the release run
release-06 and all of the extra-rules run drc-extra-05; it too was not
timed alone. The layout stages run one level at a time in the
foreground on the flow's 8 threads, while the four function runs (4 threads
each) run beside them. The function runs take most of their time in the
mutant draw, and ``gcr_lp``'s ended 10 minutes after it started, well
inside the foreground's time. The background proofs of ``gcr_lp``,
``gcr_fast`` and revision 2 (4 threads each) run one after another beside
the foreground's steps, each waiting for the one before it, and release
1.1's proof in the foreground waits for them, so that no two proofs run at
once.
ci-15, the CI run on ``69c49df``, had them running side by side and failed
``rev2-equivalence`` on its wall budget (Equivalence, below). ci-16, a
clean clone of ``8ca4191`` with an empty home folder and the proofs in
sequence, passed 50 steps with the same three ``OPEN`` in 56.7 minutes
alone on the machine (ci-15 took 73.2 minutes). Its background proofs took
389 s (``gcr_lp``), 436 s (``gcr_fast``) and 519 s (revision 2), and
release 1.1's 520 s. The time over the aim of 30 minutes is mostly the
function run of ``gcr`` in the foreground (1,016 s), the five layouts with
their early runs, and release 1.1's proof in the foreground. ci-17, a clean
clone of ``46718a6`` with release 1.1's proof also waiting, passed the same
50 steps with the same three ``OPEN`` in 57.4 minutes alone on the machine,
with the four proofs one at a time: 353 s (``gcr_lp``), 375 s
(``gcr_fast``), 435 s (revision 2) and 448 s (release 1.1).

Equivalence
~~~~~~~~~~~

Both proofs compare a netlist with a flat reference that synthesis writes
from the RTL, and read synthesis's own record of its stages as hints. Both
clocks are named. Registers are compared free rather than pair by pair, so
each power-up state of the netlist must act as some state of the RTL. The
registers that reset to 1 store their complement in the netlist, and this
needs no setting because no pairing is asked for. We turn off the rule
against pulses on clocks and resets, which the checker needs with two
clocks, so glitches and the crossings between ``clk`` and ``hclk`` are not
judged here. The crossing check of the sign-off covers the crossings.

The layout netlist is written from the database, and scan is compared in
functional mode. ``scan_en`` and ``test_mode`` are held at 0, and
``scan_out`` is taken off both the reference and a copy of the netlist. The
flow may copy a register that drives more than 8 loads. The synthesis hints
know no such copy, and with one copy in the netlist the proof ran out of time
with no relation found between the registers. The target therefore also
writes the netlist with every copy folded into its original and passes it as
a hint between the RTL and the real netlist, where each copy must equal its
original. A copy can power up unlike its original, so a netlist with copies
is proved from both resets. Hints guide the search and are not believed,
so a wrong hint costs time and never a false pass.

The proofs also run alone, as ``make equivalence-synth`` and ``make
equivalence-layout``. The second takes its database from ``EQUIVALENCE_DB``,
which CI sets to the last one that the flow reached and which defaults to
``3_place.odb``.

The wall budget is 3,600 s, and only exit 0 passes. An undecided proof fails
like a difference, and both print their open points or differences. The
check was seen to fail on a synthesized netlist in which one NAND gate of
the host port was made a NOR gate: it ended not equivalent, with a
difference on ``hresp`` 22 frames after power-up.

===================================================  ======================  ========
Netlist                                              Result                  Time
===================================================  ======================  ========
synthesized, run ci-01                               equivalent              31 s
final routed database, run ci-01, no register copy   equivalent              141 s
placed database with one register copy, before the   undecided at 1,800 s    1,800 s
folded hint (trial on the RTL of commit 2782de8)
the same with the folded hint, budget 900 s          equivalent              845 s
a placed database with two copies added by a test    undecided: the search   1,808 s
script, folded hint, budget 1,800 s, loaded machine  ended at 1,050 s and
                                                     the check of its proof
                                                     did not finish
revision 2's ECO netlist, CI run ci-15 on 69c49df,   undecided at 1,800 s    1,800 s
budget 1,800 s, loaded machine
revision 2's ECO netlist from ci-14's build, budget  equivalent              480 s
1,800 s, alone on 4 threads (eq-probe-01)
the same, budget 900 s, beside eq-probe-03           undecided at 900 s      900 s
(eq-probe-02)
the same, budget 1,800 s, 8 threads, beside          equivalent              556 s
eq-probe-02 (eq-probe-03)
the same, budget 3,600 s, three copies side by side  equivalent in each      2,543 s,
on 4 threads each (eq-probe-04 to 06)                                        2,462 s,
                                                                             562 s
the same, budget 3,600 s, two copies side by side    equivalent in each      2,348 s,
on 4 threads each (eq-probe-07 and 08)                                       2,797 s
===================================================  ======================  ========

Revision 2's proof of its ECO netlist is the slowest, because its hints
reach that netlist only in part. In ci-15 it ran beside ``gcr_fast``'s
proof, release 1.1's proof, the early runs and the scan runs, and ended
undecided on the wall budget of 1,800 s, although its report says that the
hints had given the proof. The same job took 480 s alone. Beside another
proof with a budget of 900 s, its first hinted step ended without a proof
in its share of the budget, and the proof was undecided. The time a proof
needs therefore depends on how the cores are shared, and not only on the
netlist. Copies of the same job run side by side mostly took 2,300 to
2,800 s, with a longer search and 9 to 16 GB against 5.6 GB alone, and only
one of five ended near the time alone. Every proof now has 3,600 s, and in
CI the proofs run one after another, each waiting for the one before it, so
that no two proofs share the cores. A proof that ends within the budget
claims the same as one that ends sooner. The budget is 1.3 times the
slowest shared run seen, so a CI runner that shares its cores with other
work has little margin.

With register copies the proof is slow. Its report shows the search first
trying the synthesis hints alone until that share of the budget runs out,
and only then the folded netlist. The flows of all five levels copy
registers, and 477 to 482 copies were folded in ci-16's proofs.
