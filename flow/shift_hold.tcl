# Reedmace-XBAR shift-mode hold repair

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow/results
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}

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

read_db $build/6_1_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Leave scan_en free
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so under the shift case analysis every gated register (clk_ctl and the
# regional gates) would be untimed here, while sign-off times them. With
# scan_en free, the gates pass the clock and both the scan and data inputs of
# the flops are timed.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Build the scan clock distribution
# scan_clk reaches the five root multiplexers along the south edge, up to
# 200 um from its pin, and the link trees are about 150 ps shorter than the
# clk_core tree. Repeaters at most 40 um apart carry it along the edge, and
# buffers ahead of each link multiplexer then delay it until the link's
# leaves see scan_clk with the clk_core leaves. The crossings between the
# domains then need no hold buffers in shift mode.
set muxes {}
foreach name {core lnk0 lnk1 lnk2 lnk3} {
  set pin [$block findITerm u_clock_ctrl.u_mux_${name}.u_ao22/B1]
  dict set muxes $name $pin
}
set scan_net [[dict get $muxes core] getNet]
set dbu [$block getDbUnitsPerMicron]
set edge_y [lindex [[dict get $muxes core] getAvgXY] 2]
set far_x [lindex [[dict get $muxes lnk3] getAvgXY] 1]
set repeaters 0
for {set x [expr {$far_x - 2 * $dbu}]} {$x > 20 * $dbu} {set x [expr {$x - 40 * $dbu}]} {
  set loads {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[lindex [$iterm getAvgXY] 1] >= $x} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$loads eq ""} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$edge_y / double($dbu) + 1.0}]] \
    -buffer_name scan_clk_repeater -net_name scan_clk_edge
  incr repeaters
}
puts "shift_hold: $repeaters scan clock repeaters along the south edge"

# Average the clock arrival over up to 200 matching registers
proc domain_arrival {pattern} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || ![regexp $pattern [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    lappend times [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[llength $times] >= 200} break
  }
  if {$times eq ""} { error "shift_hold: no registers match $pattern" }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Measure the core and link arrivals
proc domain_arrivals {} {
  set arrivals [dict create core [domain_arrival {^u_allocator\.}]]
  foreach link {0 1 2 3} {
    dict set arrivals lnk$link [domain_arrival "^g_link\\\\?\\\[$link\\\\?\\\]\\.u_ingress\\."]
  }
  return $arrivals
}

# Delay the early domains to the latest
# A BUFx2 adds about 17 ps here. Each round inserts the buffers that the
# gap calls for, and the last round checks the result.
set step 17.0
set added [dict create core 0 lnk0 0 lnk1 0 lnk2 0 lnk3 0]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals [domain_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set inserted 0
  dict for {name arrival} $arrivals {
    set behind [expr {$latest - $arrival}]
    puts [format "shift_hold: round %d, %s leaves %.1f ps before the latest, %d delay buffers" \
      $round $name $behind [dict get $added $name]]
    if {$round == 3 || $behind < 10.0} continue
    set count [expr {max(1, int(($behind - 5.0) / $step))}]
    lassign [[dict get $muxes $name] getAvgXY] - pin_x pin_y
    set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.0}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
        -load_pins [get_pins u_clock_ctrl.u_mux_${name}.u_ao22/B1] -location $location \
        -buffer_name scan_clk_delay -net_name scan_clk_delayed
    }
    dict incr added $name $count
    incr inserted $count
  }
  if {$inserted == 0} break
}

# Report shift-mode slack
proc report_shift {stage} {
  puts [format "%s: shift setup WNS %.1f ps, hold WNS %.1f ps over SS and FF" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_tns -min -digits 1
}
report_shift shift_hold
report_checks -path_delay min -format end -group_path_count 10

# Repair hold at both corners
# In shift mode scan_clk reaches every root, so the crossings between domains
# and the link outputs become paths of one clock. They are short by up to
# 135 ps at SS, because the clk_core tree is about 150 ps longer than the link
# trees. The repairs use the HB delay cells (hold_repair.tcl). The margin is the
# specification's shift-mode stage margin (10 ps): no later stage before the
# routed ECO times shift mode, so it covers the ECO stage's margin and the
# loss of slack from placement estimates to extracted wires.
write_db $build/6_2_shift_tree.odb
set cells_before [llength [$block getInsts]]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}
source flow/hold_repair.tcl
repair_hold 10 -max_buffer_percent 20 -verbose
puts "shift_hold: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Repair slew and capacitance
# The functional repairs see scan_in held low, so the long wires from the
# scan_in buffers to the chain heads are repaired here. The case on scan_mode
# is lifted for this step, because scan_mode is held in both modes and repair
# leaves a constant net alone, while sign-off checks its slew all the same.
# The HB delay cells stay barred, so that only plain buffers are used. The
# margin covers the rise from placement estimates to extracted wires.
unset_case_analysis [get_ports scan_mode]
puts [format "shift_hold: %d slew and %d capacitance violations before repair" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10 -verbose
puts "shift_hold: slew repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
set_case_analysis 1 [get_ports scan_mode]

# Restore the hold margin
# A few scan hops share a long functional net, and its new buffers make
# them faster again.
set cells_before [llength [$block getInsts]]
repair_hold 10 -max_buffer_percent 20
puts "shift_hold: second hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_shift shift_hold_repaired
puts [format "shift_hold: %d slew and %d capacitance violations after repair" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -format end -group_path_count 10

write_db $build/6_cts.odb
puts "shift_hold: wrote $build/6_cts.odb"
