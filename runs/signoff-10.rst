Recorded sign-off before release 1.3
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
``bf08aa1`` in the project's place, with an empty build folder. It rebuilt
release 1.1 from synthesis to GDS with its views, revision 2 by its ECO
stage, and ``gcr16`` from its sources to GDS with its views, held ``rtl/``
to release 1.1's digests and revision 2's final DEF to release 1.2's, then
ran the three sign-offs (``gcr`` and ``gcr_eco`` side by side on 7 threads
each, ``gcr16`` after them on 14) and the own checks of all three layouts.
The run took 67 minutes. It is the first whole run with the test changes of
release 1.3: the reads after the host release, the whole-word ID check,
revision 2's new ``reset_irq`` cases and the scan testbench that takes its
top and chain count from make.

::

  base: build/gcr/6_final.def is release 1.1's final DEF
  rtl: ./rtl is release 1.1's (20 files)
  rev2 def: build/rev2/6_final.def is release 1.2's final DEF
  SIGNOFF PASS gcr: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS gcr_eco: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS gcr16: 30 passed; not applicable: frozen, levels, faults, record

``record`` wrote 16 figures of each configuration to ``runs/signoff.csv``.
The file came out byte for byte as before, because no recorded figure
moved: the bench's cycle counts, the cell counts, the areas, power, slack
and the timed endpoints are those of signoff-08 and gcr16-signoff-06. The
mutant and coverage figures are not among the recorded ones.

``gcr16``'s final DEF had the digest of the earlier build that drc-extra-03
checked (``0adf5e2b...``), and it is now recorded in
``gcr16/release-1.3.sha256``, which ``make signoff`` checks from the next
commit on.

Function figures of the same run:

=====================  ==================  ==================  ==================
Figure                 ``gcr``             revision 2          ``gcr16``
=====================  ==================  ==================  ==================
Bench runs             11 pass             12 pass             12 pass
Lines covered          98.22%              98.36%              98.36%
Branches covered       97.30%              97.47%              97.47%
Mutants, all modules   27 of 30            27 of 30            28 of 30
Mutants, control       18 of 20            18 of 20            18 of 20
=====================  ==================  ==================  ==================

The own checks passed on all three layouts except the listed misses, so
``make signoff`` exited 2: the slow view check on each level (``haddr[1]``,
11, 11 and 12 ps against 10) and revision 2's spare reach near
(755, 1763) um. The scan shift runs passed on ``gcr`` (16 chains, 20,479
flops) and on ``gcr16`` under its own top name (16 chains, 9,719 flops).
