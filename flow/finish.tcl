# Reedmace-XBAR final database

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow/results
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set_thread_count 6

# Read the SS and FF views
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    set families {}
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
      regexp {^asap7sc7p5t_([A-Z0-9]+)_} [file tail $lib] -> family
      if {[dict exists $families $family]} continue
      dict set families $family 1
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_db $build/7_eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Thicken the top mesh
# These straps are added after routing, because M8 and M9 carry no signals
# and the straps change neither placement nor routing. Each 21.6 um pitch
# gets two more VDD straps and one more VSS strap, 2.4 um or more from the
# other supply, because pdngen drops a new strap that comes closer to an
# existing one. Every M9 strap is a supply pin, so the LEF view shows all
# 36 VDD and 25 VSS.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width 1.6 -pitch 21.6 -offset 10.3 -nets VDD
  add_pdn_stripe -grid top -layer $layer -width 1.6 -pitch 21.6 -offset 15.1 -nets VSS
  add_pdn_stripe -grid top -layer $layer -width 1.6 -pitch 21.6 -offset 19.9 -nets VDD
}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

# Count the top straps
foreach net_name {VDD VSS} {
  set straps 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        incr straps
      }
    }
  }
  puts "finish: $net_name has $straps straps on M8 and M9"
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check every supply pin
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "finish: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "finish: $open_pins supply pins left open"
}
puts "finish: every supply pin is connected"

# Write the database, DEF and netlist
# They are written before extraction, because extraction drops the router's
# patches.
write_db $build/8_final.odb
write_def $build/8_final.def
puts "finish: wrote $build/8_final.odb and $build/8_final.def"

# Leave fillers, decaps and taps out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/8_final.v
puts "finish: wrote $build/8_final.v without [llength $physical] fill and tap masters"

# Extract at both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
read_spef -corner ss $build/8_final.spef
read_spef -corner ff $build/8_final.spef

# Report timing with the built tree
set clock_tree_built 1
read_sdc constraints/func.sdc
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
