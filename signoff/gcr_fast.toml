include = ["signoff/gcr_fast.limits.toml", "signoff/gcr_fast_common.toml", "signoff/gcr_fast_power.toml"]
design = "gcr_fast/rev3/design.json"
patience = 3

# SPEED GRADE
# gcr_fast's RTL is gcr_lp's revision 3, built in build/gcr_fast-rev3/rtl by make gcr_fast-rev3-sources; its
# layout is built in build/gcr_fast by make DESIGN=gcr_fast, with the constraints of constraints/gcr_fast.
[files]
synth = "build/gcr_fast/1_synth.v"
def = "build/gcr_fast/6_final.def"
gds = "build/gcr_fast/6_final.gds"

# VIEWS
# The committed abstract and timing views, written by make views DESIGN=gcr_fast from the final database, with
# the cell name gcr.
[[rebuilt]]
committed = "views/gcr_fast/gcr.lef"
built = "build/gcr_fast/views/gcr.lef"

[[rebuilt]]
committed = "views/gcr_fast/gcr_slow.lib"
built = "build/gcr_fast/views/gcr_slow.lib"

[[rebuilt]]
committed = "views/gcr_fast/gcr_fast.lib"
built = "build/gcr_fast/views/gcr_fast.lib"
