Mutant 18 and the reset release
===============================

Mutant 18 of the sign-off's draw (17 in ``gcr16``'s) sticks ``test_mode`` at
1 in ``gcr_reset_sync``, so that ``reset_n`` follows ``rst_n``. The
synchronizer is instantiated once and resets every ``clk`` register, so the
mutant makes the video domain leave reset on the rising edge of ``rst_n``
itself. The first strobe taken is then the one sampled at the first rising
``clk`` edge with ``rst_n`` high, where the Payette-GCR interface (Resets)
takes the one at the third. The draws of release 1.1, revision 2, ``gcr16``,
``gcr_lp`` and ``gcr_fast`` all kept it as a survivor, because no case placed
a strobe on the first or second edge after a video reset. The older
``edge=True`` release of ``video_reset`` puts its strobe at the fourth edge.

The readings that went with the survivor were wrong. The verification plan
gave it as the synchronizer bypassed for one window lane, after the lane
that the sign-off names it by (``u_filter.g_window[0].g_quarter[0].u_lane.reset_n``),
and ``gcr16``'s table as one lane's reset taken early while its clock gates
were held. The pending rows of ``gcr_lp`` and ``gcr_fast`` said that it only
removed the two-edge release delay, which is the specified rule.

The case
--------

``reset_release`` has three short video resets, each falling 7 cycles after
a strobe and held 9, 8 and 7 cycles, so that a strobe with a field start is
sampled at the first, second and third rising edge with ``rst_n`` high. Only
the third may be taken. The model takes the first strobe whose cycle is at
least two after the cycle in which ``rst_n`` rises, which is the interface's
rule, and the generator checks on its outputs that samples 2,064 and 4,128
have none and sample 6,192 has one. After each release the case reads and
clears ``IRQ_STATUS`` and reads ``FIELD_COUNT`` (0, 0, then 1). A copy of
the model that takes the strobe at the first edge is refused by the
generator::

  gcr_model.ModelError: read 0x010 at sample 2144: model reads 0x1, the case wants 0x0

The case is written at 40 lanes into ``tests/cases``, as a host file alone at
revision 2 into ``tests/cases_rev2`` and at 16 lanes into ``tests/cases16``
(6,812 samples, 54,443 cycles, 20 host actions). Regenerating it gave the
same files, and no other case file changed.

Runs
----

On each level's own RTL the run passes (two states, ``gcr_fast`` at
8.474 ns, and release 1.1 also in four states). On a copy of each level's
RTL with the mutant, and on the sign-off's own build of the mutant in each
draw below, it fails at the first two releases::

  ERROR at 158346.000 ns: vout_strobe high in clk cycle 17099, where no output is due
  ERROR at 159473.101 ns: host.hex entry 8 (op 02 at 010): read 00000001, expected 00000000 under mask ffffffff
  ERROR at 311247.120 ns: vout_strobe high in clk cycle 33611, where no output is due
  ERROR at 312373.101 ns: host.hex entry 13 (op 02 at 010): read 00000001, expected 00000000 under mask ffffffff

The whole bench of every level passes: release 1.1 with ``reset_release`` as
its twelfth run, and the twelve runs of revision 2, ``gcr16``, ``gcr_lp`` and
``gcr_fast`` (8.474 ns). On release 1.1 the sign-off's ``lock``, ``design``
and ``bench`` pass with the twelve runs (15 s for the bench), and its
coverage reads 98.22% of lines and 97.30% of branches, as before the run
was added.

The draws ran one at a time with ``signoff run signoff/NAME.toml --only
mutants -j 6`` on the sources of ``a6e0cc4``:

==================  =================================  =====================================  ======
Level               Before                             After                                  Time
==================  =================================  =====================================  ======
release 1.1         27/30, 18/20 (tb-02);              28/30, 18/20 (mutants-18-gcr);         407 s
                    0, 13, 18, 97, 99                  0, 13, 97, 99
revision 2          27/30, 18/20 (tb-02);              27/30, 18/20 (mutants-18-rev2);        473 s
                    0, 13, 18, 97, 99                  unchanged
``gcr16``           28/30, 18/20 (tb-01);              28/30, 18/20 (mutants-18-gcr16);       285 s
                    0, 17, 97, 99                      unchanged
``gcr_lp``          27/30, 16/20 (gcr_lp-mutants-03);  27/30, 16/20 (mutants-18-gcr_lp);      545 s
                    0, 13, 18, 93, 98, 100, 102        unchanged
``gcr_fast``        27/30, 16/20 (function run);       27/30, 16/20 (mutants-18-gcr_fast);    473 s
                    0, 13, 18, 93, 98, 100, 102        unchanged
==================  =================================  =====================================  ======

Every draw passes its bars (85% of all, 70% in control logic). One control
mutant was set aside by rule in each (104, 104, 100, 107 and 107). In
release 1.1's report::

  18,all,caught,test=reset_release,"rtl/gcr_reset_sync.sv:21: u_host.test_mode stuck at 1 as the condition of 'test_mode ? rst_n : stage[1]', ..."

What is left
------------

* The bench lists of revision 2, ``gcr16``, ``gcr_lp`` and ``gcr_fast``
  already hold twelve runs, and the sign-off allows no more (a list of
  thirteen failed its design check: ``13 runs (at most 12)``). The run is
  therefore not in them, and the mutant stays a survivor there, listed for
  ``gcr_lp`` and ``gcr_fast`` with this reason.
* ``make gcr_fast-model`` now reads ``reset_release`` too (12 runs, 518,604
  outputs and 4,917 host reads equal), and with the pacing scaled
  (``make gcr_fast-model-pacing``) the model accepts ``reset_release`` and
  refuses the other eleven runs, so that listed run still fails.
* Coverage was not run again on the levels whose bench lists did not change.

The run folded into ``video_reset``
-----------------------------------

Because the bench lists were full, the stimulus of ``reset_release`` was
moved to the end of ``video_reset`` in every case folder (commit
``44e5ad6``), with every earlier action and check of that run kept, and the
separate run was taken out of release 1.1's list, which holds eleven runs
again. The draws ran again on ``44e5ad6``, one at a time, with the same
command:

============  =========================  ==========================  ======
Level         Draw                       Survivors                   Time
============  =========================  ==========================  ======
release 1.1   28/30, 18/20 (mutants-19)  0, 13, 97, 99               357 s
revision 2    28/30, 18/20 (mutants-19)  0, 13, 97, 99               401 s
``gcr16``     29/30, 18/20 (mutants-19)  0, 97, 99                   275 s
``gcr_lp``    28/30, 16/20 (mutants-19)  0, 13, 93, 98, 100, 102     417 s
``gcr_fast``  28/30, 16/20 (mutants-19)  0, 13, 93, 98, 100, 102     422 s
============  =========================  ==========================  ======

Mutant 18 (17 in ``gcr16``) is caught on every level, by ``video_reset``::

  18,all,caught,test=video_reset,"rtl/gcr_reset_sync.sv:21: u_host.test_mode stuck at 1 ..."

Coverage was not run again in these draws. The whole sign-off of each level
runs the longer ``video_reset`` in its bench, coverage and gate items.
