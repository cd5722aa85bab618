include = "signoff/gcr.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/gcr/6_final.def"

[files]
synth = "build/gcr/1_synth.v"
def = "$layout"
gds = "build/gcr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"
