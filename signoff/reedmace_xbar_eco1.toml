# Reedmace-XBAR release 1.1 sign-off configuration
# Functional ECO 1 on the 1.0 final database: INIT_CREDITS refuses a value
# below five.

include = ["signoff/reedmace_xbar.limits.toml", "signoff/power_sources.toml", "signoff/reedmace_xbar.common.toml"]
design = "build/eco1/signoff_design.json"
patience = 4

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/results/8_final.odb"
gds = "build/eco1/results/8_final.gds"

# 1.0 stays in place
# The fillers under the new cells are taken out and the gaps beside them are
# refilled, so fill cells are left out of the placement compare.
[frozen]
start = "build/flow/results/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER*", "DECAP*", "eco1_fill_*"]
reason = "fill cells carry no function, and those under the new gates must make room for them"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 100

# timing no worse than 1.0's (run r14) less 2 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.007759

[[goal]]
figure = "hold_slack_ns"
min = 0.002862
