Runs
====

``runs.csv`` has one row for each run of the flow on the project's RTL. The
columns are read so:

* ``wns_ns`` and ``tns_ns``: setup at the slow corner in functional mode.
  For synthesis runs, the slack that synthesis estimates for its worst path.
* ``hold_ns``: hold at the fast corner in functional mode. Before the clock
  tree the clocks are ideal, so this figure says little.
* ``overflow``: for runs that end at placement, the density overflow at the
  end of global placement. For routed runs, the global route's overflow
  against the real track count, with the share of the reserve that the
  layer adjustments keep back given in the run's note.
* ``drc``: the router's violations on the final database.
* ``cells``: instances in the netlist or database, SRAMs included.
* ``area_um2``: cell and macro area, by synthesis or after placement.

Logs of every stage stay in the build folder under ``logs/``, named by the
hash of the stage's inputs, from place-07 on. The logs of earlier runs were
overwritten by the next run of the same stage, so their figures rest on the
reports read at the time. The records beside this file tell what each run
decided.
