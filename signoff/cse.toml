include = ["signoff/cse.limits.toml", "signoff/cse.flow.toml", "signoff/cse.bumps.toml"]
design = "design.json"

[[macro]]
name = "fakeram_256x128"
