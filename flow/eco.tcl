# Reedmace-XBAR timing ECO on the routed database

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow/results
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set_thread_count 10
set step $::env(ECO_STEP)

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

# The functional round reads the routed database and the shift round reads
# the result of the functional one.
set mode $::env(ECO_MODE)
set stem [expr {$mode eq "func" ? "7_route" : "7_eco"}]
read_db $build/$stem.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the
# parasitics are written here and the repair session reads them from file.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stem.spef
  puts "eco: wrote $build/$stem.spef"
  exit
}

read_spef -corner ss $build/$stem.spef
read_spef -corner ff $build/$stem.spef
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}

# Measure the routed slack
# Shift mode is judged on hold only, since its setup has nine periods of
# margin.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: %s mode routed setup WNS %.1f ps, hold WNS %.1f ps over SS and FF" $mode $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators
if {$mode eq "shift"} {
  set setup_slack 0.0
  unset_dont_use {HB*xp67_ASAP7_75t_L}
}

# Keep a clean route
if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
  puts "eco: no violation in $mode mode, the routed database is kept"
  write_db $build/7_eco.odb
  puts "eco: wrote $build/7_eco.odb"
  exit
}

# Record every cell and its master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics
remove_fillers
global_route -start_incremental
if {$setup_slack < 0.0} {
  repair_timing -setup -skip_pin_swap
}
if {[sta::worst_slack_cmd min] < 0.0} {
  repair_timing -hold -hold_margin 5
}

# Legalize only new and resized cells
# Every unchanged cell is locked around the legalization, so that the
# routed wires of its neighbours stay where they are.
set changed_nets {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed_nets] nets touch new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute the touched nets
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
check_placement

# Refill and route in detail
set fill_masters {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} { lappend fill_masters DECAPx${size}_ASAP7_75t_$vt }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_route -output_drc $build/7_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

write_db $build/7_eco.odb
puts "eco: wrote $build/7_eco.odb"
