# Reedmace-XBAR limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.065]

[[timing.clock]]
name = "clk_lnk*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

# scan shift replaces every clock root
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.065]

# link ports on their own link clock
[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# vault ports, with the vault controllers across the die
[[timing.port]]
name = "vault*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite on clk_ctl
[[timing.port]]
name = "s_axi*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# phase of clk_ctl, on clk_core, with the AXI4-Lite share of the period
[[timing.port]]
name = "ctl_phase"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: all four links at line rate under uniform one-flit reads
[[goal]]
figure = "bench_line_rate_permille"
min = 1000

# uncontended latency from link port to vault port
[[goal]]
figure = "bench_idle_latency_cycles"
max = 16

# outline at RTL freeze: 266.436 x 134.730 um, 2:1 with the vault edge long, 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35900
