The deck's extra rules on revision 3
====================================

Run drc-extra-06 runs the kit's extra rules on the final GDS of each
delivered layout of release 1.6, through the sign-off's own DRC check with
``extra_rules`` set in a copy of each level's common configuration:
``make drc-extra``, ``drc-extra-gcr16``, ``drc-extra-gcr_lp`` and
``drc-extra-gcr_fast``, on the layouts of ``build/<level>`` at commits
``dc2358d`` and ``9f16703`` (they differ in run records only). The sign-off's
configurations leave these rules out; they last ran on the released levels
(drc-extra-01 to -05).

Inputs
------

Each GDS is the flow's merge of the level's final DEF, whose digest equals
its release 1.6 record (``rev3/``, ``gcr16/``, ``gcr_lp/`` and
``gcr_fast/release-1.6.sha256``). ``gcr``'s GDS was streamed again by make
from that same DEF at the run's start, since the merge script's date in a
fresh checkout is newer than the DEF's; the other levels' targets keep
their GDS. In every run the check's own items find the GDS equal to the
final database (``gds/wires``: 0 shapes missing; ``gds/cells``: 0 cells
differ).

Results
-------

============  =======  =============  ===========  ====================
Level         Rules    Markers        Time         GDS against database
============  =======  =============  ===========  ====================
``gcr``       862      0              4,807 s      pass
``gcr16``     862      0              2,345 s      pass
``gcr_lp``    862      0              3,994 s      pass
``gcr_fast``  862      0              4,729 s      pass
============  =======  =============  ===========  ====================

Excerpt of ``gcr``'s run::

  PASS  drc          3 of 3 items passed, 4807 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x16_c2_bm_bist, ... (the kit's)
          note: density was not checked

Not checked
-----------

* The SRAMs' insides: the check takes the kit's macros as black boxes.
* The deck's density rules, here as in every earlier extra-rules run.

How the run went
----------------

The four levels were first started together beside the CI run ci-20.
Each check runs the deck in several KLayout processes at once, and the
machine's 47 GB ran out within the first half hour: the kernel stopped
one KLayout process, and all four runs were stopped by hand before the
CI run lost anything (ci-20 passed). They were then started again, never more
than two at a time: ``gcr_fast`` beside the rest of ci-20, ``gcr`` once
ci-20 had ended, ``gcr16`` once ``gcr_fast`` had ended and ``gcr_lp`` once
``gcr`` had ended. At least 15 GB of memory stayed free throughout. The times above are those of the second
start.
