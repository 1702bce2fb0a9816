# Reedmace-XBAR routing

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow/results
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}

# Pin the thread count
# The detailed route runs alone on the machine, and its memory (38 GB at 10
# threads in r10, 37 GB at 6) grows little with threads.
set_thread_count 14

# Read the SS and FF views
# Hold is judged and repaired at the fast corner, so this stage loads both
# corners itself instead of the slow-only views of setup.tcl. The kit links
# its FF view of the RVT simple cells under two file names, so each family is
# read once.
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

read_db $build/6_cts.odb
source $platform/setRC.tcl

# Read the constraints with the built tree
set clock_tree_built 1
read_sdc constraints/func.sdc

# Keep repair to the cells that synthesis maps to, and SLVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}

# Report setup and hold slack per clock
proc report_slack {stage} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -scenes ss -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    set hold [lindex [find_timing_paths -path_group $name -scenes ff -path_delay min] 0]
    set hold_slack [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}]
    puts [format "%s: %-8s setup WNS %7.1f ps, TNS %9.1f ps, %5d failing at SS, hold %s ps at FF" \
      $stage $name $worst $total [llength $paths] $hold_slack]
  }
  puts "$stage: all groups at both corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

# Return the SLVT share of standard cells
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [expr {100.0 * $slvt / $total}]
}

# Set the routing layers
# M1 carries only cell pins on this kit, so signals route on M2 to M7 and
# clocks on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold back more on the pin-access layers
# With a flat 25% the global route filled M2 and M3 to 80 to 100% in the logic
# bands, while M5 and M7 stayed under 20% and 2%. Less is held back on the
# upper layers, so that long wires move up and the detailed router keeps room
# to reach the pins.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Route globally
pin_access
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 50 \
  -congestion_report_file $build/7_1_grt_congestion.rpt
set messages [utl::teeStringEnd]
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow
puts "route: global route overflow $overflow"
write_db $build/7_1_grt.odb
puts "route: wrote $build/7_1_grt.odb"

# Report timing with global-route parasitics
estimate_parasitics -global_routing
report_design_area
report_slack grt

# Repair slew and load on the global route
# The 22% slew margin (a limit of 250 ps on estimates) covers routed detours
# and coupling. On r19's databases the extracted slew of a net estimated
# above 200 ps here was at most 1.27 times the estimate (330 nets), so these
# nets stay under the 320 ps limit once routed. The routed ECO repairs any
# net that still misses. A 30% margin inserted 781 buffers in 403 nets on
# r19's global route, and 22% inserted 381 in 209 (70 um2 less).
repair_design -slew_margin 22 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair timing with margin
# The 40 ps setup margin covers detailed routing and extraction, because r11
# met a 15 ps margin here (+15.9 ps) and read -24.2 ps routed and extracted.
# Slew is repaired again after hold, because hold buffers can drive long
# wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 40 -repair_tns 100

# Repair hold with the specification's global-route margin (10 ps)
# This is the main functional hold repair, with the HB delay cells
# (hold_repair.tcl).
source flow/hold_repair.tcl
repair_hold 10 -verbose
repair_design -slew_margin 22 -cap_margin 10
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -verbose
set messages [utl::teeStringEnd]
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow
check_placement

# Report the repaired design
estimate_parasitics -global_routing
report_design_area
report_slack repaired
puts [format "route: SLVT %.1f%% of cells" [slvt_share]]
puts "route: overflow after repair $overflow"
report_checks -path_delay max -scenes ss -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -group_path_count 1 -format full_clock_expanded -digits 1
write_db $build/7_2_repair.odb
puts "route: wrote $build/7_2_repair.odb"

# Stop on overflow
# Detailed routing at this density does not clear global overflow and only
# spends hours on it.
if {$overflow > 0} {
  error "route: $overflow overflow after global route, see $build/7_1_grt_congestion.rpt"
}

# Fill with decap
# The kit's decap cells are spacers without a Liberty view. They go in ahead
# of the fillers, largest first, and before detailed routing so that no wire
# has to move for them. Each gap needs the flavour of its neighbours.
set fill_masters {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} { lappend fill_masters DECAPx${size}_ASAP7_75t_$vt }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Route in detail
detailed_route -output_drc $build/7_route_drc.rpt -output_maze $build/7_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}

# Write the routed database
# The antenna check is left to sign-off, because the kit has no antenna rules
# and check_antennas still ran for over an hour on this database.
write_db $build/7_route.odb
puts "route: wrote $build/7_route.odb"
