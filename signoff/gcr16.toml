include = ["signoff/gcr16.limits.toml", "signoff/gcr_common.toml", "signoff/gcr16_power.toml"]
design = "gcr16/rev3/design.json"
patience = 3

# DERIVATIVE
# gcr16's RTL is release 1.1's with revision 2's patch, the derivative's own patches and revision 3's, built in
# build/gcr16-rev3/rtl by make gcr16-rev3-sources; its layout is built in build/gcr16 by make DESIGN=gcr16.
[files]
synth = "build/gcr16/1_synth.v"
def = "build/gcr16/6_final.def"
gds = "build/gcr16/6_final.gds"

# VIEWS
# The committed abstract and timing views, written by make views DESIGN=gcr16 from the final database.
[[rebuilt]]
committed = "views/gcr16/rev3/gcr16.lef"
built = "build/gcr16/views/gcr16.lef"

[[rebuilt]]
committed = "views/gcr16/rev3/gcr16_slow.lib"
built = "build/gcr16/views/gcr16_slow.lib"

[[rebuilt]]
committed = "views/gcr16/rev3/gcr16_fast.lib"
built = "build/gcr16/views/gcr16_fast.lib"
