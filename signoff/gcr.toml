include = "signoff/gcr.limits.toml"
design = "design.json"
