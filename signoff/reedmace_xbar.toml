# Reedmace-XBAR sign-off configuration

include = ["signoff/reedmace_xbar.limits.toml", "signoff/power_sources.toml", "signoff/reedmace_xbar.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/8_final.odb"
gds = "build/flow/results/8_final.gds"
