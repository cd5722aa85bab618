Whole sign-off of gcr16
=======================

We cloned commit ``7881eca`` into a folder of its own with an empty build
folder, rebuilt gcr16 from its sources to GDS with ``make gcr16-layout``
(the derivative's sources, synthesis, floorplan, placement, clock tree,
routing, ECO round, GDS and views), and ran ``signoff run
signoff/gcr16.toml --record -j 12`` on it. Every item ran. The run took
about 22 minutes after the 3-minute layout rebuild.

Verdict
-------

::

  SIGNOFF PASS gcr16: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` found the views of the clean rebuild equal to those committed in
``views/gcr16``, and ``record`` wrote the 16 figures below into
``runs/signoff.csv``.

Figures
-------

==========================  ===================================================
Figure                      gcr16-signoff-06
==========================  ===================================================
Setup slack, slow, func     +0.716 ns (spectrum SRAM ``A_DOUT[61]`` to its read register)
Setup slack, slow, shift    +1.507 ns
Hold slack, fast            +0.088 ns (func and shift)
Hold slack, slow            +0.304 ns
Power at the workload       32.19 mW (typical corner)
Static IR drop              0.047% on VDD, 0.034% on VSS at 216 and 196 points
Synthesized cells           43,954
Die area                    2,974,790 um2 (2112.39 x 1408.26 um)
Cell area                   1,054,860 um2
Wire length                 3,567,890 um
Bench                       8 cycles per sample, 49,502 update cycles, 523-cycle delay
Coverage                    98.36% of lines, 97.47% of branches
Mutants                     27 of 30 caught, 18 of 20 control (one set aside)
==========================  ===================================================

Excerpts
--------

::

  PASS  lvs          14 of 14 items passed, 1114 s
  PASS  drc          3 of 3 items passed, 1158 s
  PASS  rtl          7 of 7 items passed, 1306 s
          note: not a full proof: 645 of 30109 compare points rest on 20000 random cycles
  PASS  grid         7 of 7 items passed, 44 s
  PASS  equiv        6 of 6 items passed, 892 s

``rtl`` proves 9,015 of 9,660 registers' next states and leaves 645 filter
lane registers to 64 random runs of 20,000 cycles, which found no
difference. ``equiv`` proves every point. ``grid`` and ``lvs`` find every
SRAM's supply pins joined, the 256x16 tap store's among them.

Surviving mutants are 0 (``delay_write`` never reset), 9 (one bit of the
saturation count's synchronizer never reset), 17 (one lane's reset taken
from ``rst_n`` in test mode), 97 (the sweep's ``index < TAPS`` bound stuck at
1) and 99 (the update pipeline's clock enable stuck on). The verification
plan gives what each would change and why no test sees it.

What was not run
----------------

* The deck's extra rules and density (``extra_rules = false``, as for gcr).
* Inside the SRAMs: DRC and LVS take the kit's macros as black boxes.
* Faults: the configuration lists none.
