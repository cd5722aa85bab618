include = ["signoff/gcr.limits.toml", "signoff/gcr_common.toml", "signoff/gcr_power.toml"]
design = "eco/design.json"
patience = 3

# REVISION 2
# The patched RTL and testbench, the patched RTL synthesized again as the reference netlist, and the layout of
# the metal-only change made on release 1.1's final database.
[files]
synth = "build/rev2/synth/1_synth.v"
def = "build/rev2/6_final.def"
gds = "build/rev2/6_final.gds"

# FROZEN BASE
# The start is release 1.1's final database as make rebuilds it; the ECO stage has already held that rebuild to
# the digest recorded from release 1.1's clean rebuild. Cells, places, the clock tree and the pins stay, and the
# change is wired on Metal1 to Metal3 only, so every layer from Via3 up stays as it was.
[frozen]
start = "build/gcr/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 2 is made on release 1.1's spare cells by a change of Metal1 to Metal3 and their vias only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# VIEWS
# Revision 2's abstract and timing views, written by make views-rev2 from the ECO's database.
[[rebuilt]]
committed = "views/rev2/gcr.lef"
built = "build/rev2/views/gcr.lef"

[[rebuilt]]
committed = "views/rev2/gcr_slow.lib"
built = "build/rev2/views/gcr_slow.lib"

[[rebuilt]]
committed = "views/rev2/gcr_fast.lib"
built = "build/rev2/views/gcr_fast.lib"
