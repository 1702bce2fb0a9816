# Reedmace-XBAR scan shift mode

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 65 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test pins held for shift
# scan_mode selects scan_clk at every root and bypasses the reset
# synchronizers, and scan_en opens every gate and selects the scan inputs.
# The functional clock pins are held low by the tester.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_core]
set_case_analysis 0 [get_ports clk_lnk*]

# Reset pins held released
# The tester keeps every reset pin high for the whole of shift, as the scan
# shift simulation does. No reset edge can then reach the synchronizers or,
# through their bypass, the flops, so removal and recovery from these pins
# cannot occur in this mode.
set_case_analysis 1 [get_ports {rst_core_n rst_ctl_n rst_lnk*_n}]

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

# Port budgets
# The tester drives and strobes every pin on scan_clk with 3 ns either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_mode|scan_en|clk_core|clk_lnk[0-3])$} [get_name $port]]} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
