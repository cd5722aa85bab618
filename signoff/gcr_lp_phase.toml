include = ["signoff/gcr.limits.toml", "signoff/gcr_common.toml", "signoff/gcr_lp_power.toml"]
design = "gcr_lp/design.json"
patience = 3

# WORKLOAD PHASES
# The base of gcr_lp's phase configurations under signoff/phases. gcr_lp's locked limits fix the power window
# at the adapted phase, so the other windows take gcr's limits, which differ from them only in that window and
# its goal, on the same files.
[files]
synth = "build/gcr_lp/1_synth.v"
def = "build/gcr_lp/6_final.def"
gds = "build/gcr_lp/6_final.gds"
