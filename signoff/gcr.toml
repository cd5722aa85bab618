include = ["signoff/gcr.limits.toml", "signoff/gcr_common.toml", "signoff/gcr_power.toml"]
design = "rev3/design.json"
patience = 3

# REVISION 3
# The RTL is revision 3, built in build/rev3/rtl from release 1.1's rtl/ with the patches of eco/ and rev3/ by
# make rev3-sources; its layout is built in build/gcr by make.
[vars]
layout = "build/gcr/6_final.def"

[files]
synth = "build/gcr/1_synth.v"
def = "$layout"
gds = "build/gcr/6_final.gds"

# VIEWS
# The committed abstract and timing views, written by make views from the final database and kept in views/rev3
# by make update-views.
[[rebuilt]]
committed = "views/rev3/gcr.lef"
built = "build/gcr/views/gcr.lef"

[[rebuilt]]
committed = "views/rev3/gcr_slow.lib"
built = "build/gcr/views/gcr_slow.lib"

[[rebuilt]]
committed = "views/rev3/gcr_fast.lib"
built = "build/gcr/views/gcr_fast.lib"
