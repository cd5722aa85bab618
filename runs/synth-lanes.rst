Synthesis at 16 to 40 lanes
===========================

We synthesized the first complete RTL at the planned 32 lanes and counted
cells by unit, then at 36 and 40 lanes to find the value nearest the
specification's 105,000 cells, and at 16 lanes to check the low end of the
range. All runs used ``tools/synth.tcl`` with the unit borders kept for the
count, the slow corner and the functional constraints.

The first run at 32 lanes (synth-01) read constraints whose crossing cells
matched nothing, because synthesis names a cell inside a kept unit
``u_host/...`` while the netlist and the layout tools name it
``u_host....``. Its latest path was a crossing. The script now reads a copy
of the constraints with the unit's name ending in a slash, and synth-02 is
the reference at 32 lanes.

=========================  ========  ========  ========  ========
Unit (cells)               16        32        36        40
=========================  ========  ========  ========  ========
``gcr_filter``             23,927    48,066    54,187    60,385
``gcr_transform``          10,102    10,279    10,114    10,182
``gcr_solver``             3,315     4,066     4,253     4,404
``gcr_host``               2,013     2,066     2,086     2,052
``gcr_capture``            617       623       623       617
``gcr_video_in``           17        17        17        17
top level                  36        34        34        57
Total                      40,027    65,151    71,314    77,714
Run                        synth-05  synth-02  synth-03  synth-04
=========================  ========  ========  ========  ========

Counts are estimates: they include the eight SRAMs and leave out the buffers
that synthesis hands to placement (14 nets of 256 to 320 register pins). Placement adds about 13,000 cells at 40 lanes (run
place-07: 91,036 instances).

Even 40 lanes stays 27,000 cells short of 105,000, because the filter came
out at 60,000 cells against the plan's 70,000 at 32 lanes. We take
``LANES`` = 40, the nearest value in the range, and place at it. The RTL's
default is still 32, and the sign-off's equivalence checks read the RTL at
its default, so the default must change to 40 before the layout can be
compared with the RTL. At 16 lanes the count drops by 39% from 32 lanes,
close to the plan's third.

Every run misses the 9.259 ns clock by 0.11 to 0.13 ns by synthesis's own
estimate, always on the same path: from ``hresetn`` to the RESET_B pin of
the clk-side host reset indicator. That is the host reset crossing, which
place-09 describes. No other path misses.
