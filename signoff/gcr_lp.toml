include = ["signoff/gcr_lp.limits.toml", "signoff/gcr_common.toml", "signoff/gcr_lp_power.toml"]
design = "gcr_lp/rev3/design.json"
patience = 3

# LOW-POWER IMPLEMENTATION
# gcr_lp's RTL is release 1.1's with revision 2's patch, gcr_lp's own patches and revision 3's, built in
# build/gcr_lp-rev3/rtl by make gcr_lp-rev3-sources; its layout is built in build/gcr_lp by make DESIGN=gcr_lp.
[files]
synth = "build/gcr_lp/1_synth.v"
def = "build/gcr_lp/6_final.def"
gds = "build/gcr_lp/6_final.gds"

# VIEWS
# The committed abstract and timing views, written by make views DESIGN=gcr_lp from the final database, with
# the cell name gcr.
[[rebuilt]]
committed = "views/gcr_lp/gcr.lef"
built = "build/gcr_lp/views/gcr.lef"

[[rebuilt]]
committed = "views/gcr_lp/gcr_slow.lib"
built = "build/gcr_lp/views/gcr_slow.lib"

[[rebuilt]]
committed = "views/gcr_lp/gcr_fast.lib"
built = "build/gcr_lp/views/gcr_fast.lib"
