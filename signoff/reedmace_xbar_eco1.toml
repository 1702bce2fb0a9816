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
[frozen]
start = "build/flow/results/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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

# timing no worse than 1.0's (runs r14 and r16) less 2 ps, for each mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.007759

[[goal]]
figure = "hold_slack_ns"
min = 0.002862

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.007759

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.260537

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.304694

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 6.119878

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 6.356142

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 6.467334

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.037844

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.019883

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005209

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.020353

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.019883

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.002862
