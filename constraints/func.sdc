# Reedmace-XBAR functional mode

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ctl
# The ninth gate on the core trunk passes every second high phase of clk_core.
# The clock is declared combinational so that its latency is traced through
# the gate's clock pin and never through the divider flop behind its enable.
create_generated_clock -name clk_ctl -source [get_ports clk_core] -combinational -edges {1 2 5} \
  [get_pins u_clock_ctrl.u_gate_ctl.u_icg/GCLK]
set_clock_uncertainty -setup 65 [get_clocks clk_ctl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctl]

# Link clocks
foreach link {0 1 2 3} {
  create_clock -name clk_lnk$link -period 1280 [get_ports clk_lnk$link]
}
set_clock_uncertainty -setup 40 [get_clocks clk_lnk*]
set_clock_uncertainty -hold 8 [get_clocks clk_lnk*]

# Test pins held for functional mode
# Each root multiplexer passes its functional clock and each gate follows its
# own enable. The chip ties scan_clk and scan_in low outside test, so the scan
# inputs of the flops carry no functional path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# Collect the interface ports
set link_in {}
set link_out {}
foreach link {0 1 2 3} {
  dict set link_in $link [get_ports "lnk${link}_flit* lnk${link}_valid lnk${link}_sop lnk${link}_eop"]
  dict set link_out $link [get_ports lnk${link}_credit*]
}
set vault_in [get_ports vault*_credit]
set vault_out [get_ports "vault*_flit* vault*_valid vault*_sop vault*_eop"]
set axi_in [get_ports "s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* \
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready"]
set axi_out [get_ports "s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready \
  s_axi_rvalid s_axi_rdata* s_axi_rresp*"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Double the derate on the VOQ macros
# They have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Link ports
foreach link {0 1 2 3} {
  set outside [at_mean_arrival clk_lnk$link]
  set_input_delay {*}$outside -max 510 [dict get $link_in $link]
  set_input_delay {*}$outside -min 0 [dict get $link_in $link]
  set_output_delay {*}$outside -max 510 [dict get $link_out $link]
  set_output_delay {*}$outside -min 0 [dict get $link_out $link]
}

# Vault ports
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 610 $vault_in
set_input_delay {*}$outside -min 0 $vault_in
set_output_delay {*}$outside -max 610 $vault_out
set_output_delay {*}$outside -min 0 $vault_out

# ctl_phase
set_output_delay {*}$outside -max 500 [get_ports ctl_phase]
set_output_delay {*}$outside -min 0 [get_ports ctl_phase]

# AXI4-Lite
set outside [at_mean_arrival clk_ctl]
set_input_delay {*}$outside -max 1000 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 1000 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# Resets
# Each reset is asserted at once and released through a two-flop synchronizer
# on its own clock. Its pin is bounded at one period of that clock, and hold
# is not checked because the synchronizer absorbs the release.

# Bound rst_core_n at one clk_core period
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_core_n]
# Skip hold on the release, which the synchronizer absorbs
set_false_path -hold -from [get_ports rst_core_n]

# Bound rst_ctl_n at one clk_ctl period
set_input_delay -clock clk_ctl 0 [get_ports rst_ctl_n]
set_max_delay -ignore_clock_latency 2222 -from [get_ports rst_ctl_n]
# Skip hold on the release, which the synchronizer absorbs
set_false_path -hold -from [get_ports rst_ctl_n]

# Bound each link reset at one link period
foreach link {0 1 2 3} {
  set_input_delay -clock clk_lnk$link 0 [get_ports rst_lnk${link}_n]
  set_max_delay -ignore_clock_latency 1280 -from [get_ports rst_lnk${link}_n]
  set_false_path -hold -from [get_ports rst_lnk${link}_n]
}

# Link crossings
# Every path between a link clock and clk_core or clk_ctl enters a two-flop
# synchronizer (Gray counts, reset handshakes, the HASH_SEL toggle) or is a
# bus held stable behind such a qualifier. Each path is bounded at one period
# of the faster clock, and hold is not checked across clocks that have no
# phase relation.
foreach link {0 1 2 3} {
  set link_clock [get_clocks clk_lnk$link]
  set_max_delay -ignore_clock_latency 1111 -from $link_clock -to [get_clocks clk_core]
  set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to $link_clock
  set_false_path -hold -from $link_clock -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to $link_clock

  set_max_delay -ignore_clock_latency 1280 -from $link_clock -to [get_clocks clk_ctl]
  set_max_delay -ignore_clock_latency 1280 -from [get_clocks clk_ctl] -to $link_clock
  set_false_path -hold -from $link_clock -to [get_clocks clk_ctl]
  set_false_path -hold -from [get_clocks clk_ctl] -to $link_clock
}
