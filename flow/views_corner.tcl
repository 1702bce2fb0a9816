# Hand-off views of one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DB)
set out $::env(VIEW_DIR)
set design reedmace_xbar

# Read the corner's Liberty
# The kit ships two SIMPLE RVT files at FF, so only the first of each family
# and flavour is read.
suppress_message STA 1212
set families {}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*]] {
  if {![regexp "asap7sc7p5t_(\\w+)_(L|R|SL)VT_${corner}_nldm_" [file tail $lib] -> family flavour]} {
    continue
  }
  if {[dict exists $families $family$flavour]} {
    continue
  }
  dict set families $family$flavour $lib
  read_liberty $lib
}
puts "views: $corner corner, [dict size $families] Liberty files"

# Read the macro's typical view, its only one, at every corner
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $database

# Extract and annotate the parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.$corner.spef
read_spef $out/$design.$corner.spef

# Load the functional constraints without input drivers and output loads
# write_timing_model would add the driving cell's delay to every arc, and the
# chip's own driver is counted again at the top. A load left in would be
# counted in the base delay of every output and again at the top.
set constraints [open constraints/func.sdc]
set text ""
foreach line [split [read $constraints] \n] {
  if {![regexp {^\s*(set_driving_cell|set_load)} $line]} {
    append text $line \n
  }
}
close $constraints

# Time the AXI4-Lite ports on clk_core
# write_timing_model relates arcs only to clocks defined on a port, and
# clk_ctl is made inside the block, so its ports would get no arcs. Its
# registers see clk_core through the gate, and the parent times them as
# two-cycle paths on clk_core qualified by ctl_phase.
regsub {create_generated_clock -name clk_ctl[^\n]*\\\n[^\n]*\n} $text {} text
regsub -all {clk_ctl} $text clk_core text
set filtered [open $out/work/func_$corner.sdc w]
puts $filtered $text
close $filtered
set ::clock_tree_built 1
read_sdc $out/work/func_$corner.sdc

# Write the timing model
set library ${design}_[string tolower $corner]
write_timing_model -library_name $library $out/$library.lib
puts "views: wrote $out/$library.lib and $out/$design.$corner.spef"
