Flow against sign-off timing
============================

The flow read route-03's slot select paths at +0.616 ns, and signoff-02
read them at -0.258 ns. We timed one routed database, route-04's final one,
three ways at the slow corner in functional mode and compared the worst 100
endpoints of the sign-off's reading (``flow/report_correlation.tcl``, then
``flow/compare_correlation.py``).

Readings
--------

* unscaled: the flow's extraction up to route-04. The kit's nominal rules,
  read as they come, with the cut resistance that the database held.
* scaled: the same extraction with the capacitance unit scaled by 1.12, the
  spread that the sign-off applies at the slow corner because the kit's
  rules are nominal.
* scaled, LEF cuts: as scaled, with each cut layer's resistance set back to
  the technology LEF's value (20 ohm for Via1 to Via4) before extraction.
* signoff: the SPEF that a sign-off run of the timing group (corr-04) wrote
  for the same database.

Liberty (the platform's cells and the kit's SRAM views), the derates of the
functional constraints and the timer are the same in all of them.

=================  ==========  ==============  ============  =============
Reading            worst (ns)  mean over 100   largest       smallest
=================  ==========  ==============  ============  =============
signoff            -0.096      reference
unscaled           +0.528      +0.144          +0.771        +0.000
scaled             +0.075      +0.033          +0.389        -0.144
scaled, LEF cuts   -0.095      -0.050          +0.006        -0.146
=================  ==========  ==============  ============  =============

Differences are flow minus sign-off, over the endpoints that both lists
share (64 of 100 unscaled, 94 scaled, 100 with the LEF's cuts). The
unscaled reading misses the order of the worst paths as well as their
slack.

Cause and fix
-------------

Two causes add up. The kit's rules are nominal, and the sign-off reads them
with 12% more capacitance at the slow corner. And the platform's wire
values, which every flow session read, give each cut a tenth of the
technology LEF's resistance; the command that sets them also writes that
value into the database's technology, so the extraction took it too. The
sign-off sets the LEF's values. The broadcast nets of the tap loader, with
many vias, showed the second cause most (0.39 ns on
``u_filter.shadow_value[11]``'s loads).

The flow now sets the LEF's cut resistance before every extraction, extracts
once and reads a copy for each corner with the sign-off's scale (1.12 slow,
0.88 fast), in the final stage, the ECO round and the own checks. The
estimates before routing take the same scale and the LEF's cut resistance.
With both, the flow reads the worst endpoint within 1 ps of the sign-off and
is at most 6 ps optimistic over the worst 100. The ECO round keeps 0.05 ns
of setup in hand on extracted wires, which covers that figure with room.

Not checked: the fast corner (hold), and the typical corner.
