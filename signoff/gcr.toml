include = ["signoff/gcr.limits.toml", "signoff/gcr_common.toml", "signoff/gcr_power.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/gcr/6_final.def"

[files]
synth = "build/gcr/1_synth.v"
def = "$layout"
gds = "build/gcr/6_final.gds"

# VIEWS
# The committed abstract and timing views, written by make views from the final database.
[[rebuilt]]
committed = "views/gcr.lef"
built = "build/gcr/views/gcr.lef"

[[rebuilt]]
committed = "views/gcr_slow.lib"
built = "build/gcr/views/gcr_slow.lib"

[[rebuilt]]
committed = "views/gcr_fast.lib"
built = "build/gcr/views/gcr_fast.lib"
