# Reedmace-XBAR timing ECO on the routed database

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow/results
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set step $::env(ECO_STEP)

# Pin the thread count
# The detailed route of a repair checks the whole block in its first pass and
# held about 37 GB at six threads as at ten, so it runs alone on 14.
set_thread_count 14

# Read the views of this step
# The clock step reads TT, where the clock slew limit applies, and the
# other steps read SS and FF.
suppress_message STA 1212
set corners [expr {$step eq "clock" ? {tt} : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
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

# Read the database of this round
# The functional round reads the routed database. The shift round reads the
# functional round's result, placed and globally routed, whose changed nets
# are routed in detail together with its own.
set mode $::env(ECO_MODE)
set stem [expr {$mode eq "func" ? "7_route" : "7_eco_func"}]
read_db $build/$stem.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the
# parasitics are written here and the repair sessions read them from file.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_route.spef
  puts "eco: wrote $build/7_route.spef"
  exit
}

# Read the extracted parasitics of the routed database
# In the shift round, the nets that the functional round changed keep their
# routed parasitics or, if new, have none until the sign-off extraction.
foreach corner $corners {
  read_spef -corner $corner $build/7_route.spef
}
set clock_tree_built 1

# List the register clock pins over the slew limit at TT
# Sign-off limits clock slew at register clock pins to 60 ps at TT. A leaf
# whose route reaches some registers through a long detour on M2 and M3
# misses it there (r13: 8 registers of a g_link[2] read leaf, 64.2 ps),
# though the tree stage's estimate was within it. Pins over clock_slew_limit
# are written with their net and slew for the functional round.
set clock_slew_limit 57.0
set clock_file $build/7_route_clock.txt
if {$step eq "clock"} {
  read_sdc constraints/func.sdc
  set channel [open $clock_file w]
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    puts $channel [join [list [$net getName] [$iterm getName] [format %.1f $slew]] \t]
    incr count
  }
  close $channel
  puts "eco: $count register clock pins over $clock_slew_limit ps at TT, written to $clock_file"
  exit
}

# List the pins of tight functional paths
# Shift-mode hold buffers must stay off these pins. A crossing shares its
# capture pin with paths inside clk_core (head_len into head_length), and a
# buffer there cost 134 ps of functional setup after the clock tree.
set critical_file $build/7_eco_critical.txt
if {$step eq "critical"} {
  read_sdc constraints/func.sdc
  set pins {}
  foreach path [find_timing_paths -path_delay max -slack_max 50 -group_path_count 100000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      dict set pins [get_full_name [get_property $point pin]] 1
    }
  }
  set channel [open $critical_file w]
  puts $channel [join [dict keys $pins] \n]
  close $channel
  puts "eco: [dict size $pins] pins on functional paths within 50 ps, written to $critical_file"
  exit
}

# Read the constraints of this mode
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
  # Free scan_en so that the gated registers are timed, as in the clock
  # tree stage
  unset_case_analysis [get_ports scan_en]
}

# Keep repair to the cells that synthesis maps to, and SLVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}

# Widen the trunk on M6
# The tree stage's trunk rule is 0.064 um wide on M6, twice the minimum
# width, and the deck bars a wrong-way M6 piece whose width is an even
# multiple of the minimum (M6.W.3). The router leaves a few such pieces on
# the trunk (r18: 8, two of them flagged). In the functional round the trunk
# nets take a rule of 0.160 um on M6, a width of the layer's width table and
# an odd multiple, and are routed again with the round's changes.
set trunk_nets {}
if {$step eq "repair" && $mode eq "func"} {
  create_ndr -name clock_trunk_m6 -width {M6 0.160 M7 0.064} -spacing {M6 0.064 M7 0.064}
  set trunk_rule [$block findNonDefaultRule clock_trunk_m6]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      $net setNonDefaultRule $trunk_rule
      lappend trunk_nets $net
    }
  }
  puts "eco: [llength $trunk_nets] trunk nets take the 0.160 um M6 rule"
}

# Measure the routed slack
# Shift mode is judged on hold only, since its setup has nine periods of
# margin.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: %s mode routed setup WNS %.1f ps, hold WNS %.1f ps over SS and FF" $mode $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators
if {$mode eq "shift"} {
  set setup_slack 0.0
}

# Setup repair margin of the routed ECO
# The specification's ECO setup margin (22 ps) keeps sign-off's worst setup
# at the release goal of +20 ps; this stage's extraction read the worst setup
# within 0.5 ps of sign-off's (r16, r24).
set eco_setup_margin 22.0
if {$mode eq "func"} {
  set setup_slack [expr {$setup_slack - $eco_setup_margin}]
}

# Hold repair margin of the routed ECO
# The specification's ECO margins (11 ps functional, 10 ps shift) keep
# sign-off's worst hold at or above release 1.1's in each mode. The HB delay
# cells are freed for the hold repairs only (hold_repair.tcl).
source flow/hold_repair.tcl
set eco_hold_margin [expr {$mode eq "func" ? 11.0 : 10.0}]
set hold_slack [expr {$hold_slack - $eco_hold_margin}]

# Count slew and load violations with the scan pins free
# Sign-off checks the slew of every net, while repair leaves a constant net
# alone, so the scan pins that this mode holds are freed for the count and
# for the repair below.
if {$mode eq "func"} {
  set scan_ports [get_ports {scan_mode scan_en scan_clk scan_in*}]
  set scan_value 0
} else {
  set scan_ports [get_ports scan_mode]
  set scan_value 1
}
unset_case_analysis $scan_ports
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set_case_analysis $scan_value $scan_ports
puts "eco: $slew_violations slew and $capacitance_violations capacitance violations in $mode mode"

# Read the clock pins over the slew limit
set clock_pins {}
if {$mode eq "func"} {
  set channel [open $clock_file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] net_name pin_name slew
    dict lappend clock_pins $net_name $pin_name
  }
  close $channel
}

# List the nets with a load over the slew limit on the extracted parasitics
# The scan pins are freed as for the count above.
unset_case_analysis $scan_ports
report_check_types -max_slew -violators -no_line_splits > $build/7_eco_${mode}_slew.rpt
set_case_analysis $scan_value $scan_ports
set slew_nets {}
set channel [open $build/7_eco_${mode}_slew.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
    dict set slew_nets [$net getName] $net
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco: unparsed slew report line: $line"
  }
}
close $channel
if {[dict size $slew_nets] == 0 && $slew_violations > 0} {
  error "eco: $slew_violations slew violations counted but none listed"
}
puts "eco: [dict size $slew_nets] nets over the slew limit, [dict size $clock_pins] clock nets over $clock_slew_limit ps"

# Keep a clean route
# A shift round must still route what the functional round changed.
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $slew_violations == 0 && $capacitance_violations == 0
    && [dict size $clock_pins] == 0 && [llength $trunk_nets] == 0 && ($mode eq "func" || [design_is_routed])} {
  set out [expr {$mode eq "func" ? "7_eco_func" : "7_eco"}]
  puts "eco: no violation in $mode mode, the database is kept"
  write_db $build/$out.odb
  puts "eco: wrote $build/$out.odb"
  exit
}

# List the signal pin shapes of a master
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# List the cell pins of every signal net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [$net getITerms]]
  }
  return $pins
}

# Place a cell with its centre at a point in um
proc place_at {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Return the centre of an iterm's instance in um
proc iterm_location {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Move a group of loads onto a new buffer at their centroid
proc split_loads {name master net iterms sig_type} {
  global block
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType $sig_type
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  place_at $inst [expr {$x / $count}] [expr {$y / $count}]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
}

# Cut a list of loads in halves at the median of the longer side until each
# part has at most max_loads loads over at most max_span um
proc bisect_loads {iterms max_loads max_span} {
  set points [lmap iterm $iterms {list $iterm {*}[iterm_location $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $max_loads && $width + $height <= $max_span || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [bisect_loads $low $max_loads $max_span] [bisect_loads $high $max_loads $max_span]]
}

# Record the fillers and remove them
# The old fillers go back where no new or moved cell stands. Fillers placed
# afresh differ all over the block, and the router then finds their M1
# shapes against the old wires everywhere.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# Record every cell and net
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]

# Repair on the extracted parasitics
# The incremental global route repeats the routing stage's layers and
# adjustments. The setup and hold margins are set above; the new wires of
# the changed nets are timed here on global-route estimates.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# Split the clock leaves over the slew limit
# The pins over the limit move to a new leaf buffer at their centroid, which
# the long route then reaches with one load.
set clock_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set clock_splits 0
dict for {net_name pin_names} $clock_pins {
  set net [$block findNet $net_name]
  set iterms [lmap pin_name $pin_names {$block findITerm $pin_name}]
  if {$net eq "NULL" || "NULL" in $iterms} {
    error "eco: clock net $net_name or one of its pins is not in the database"
  }
  split_loads eco_${mode}_clock[incr clock_splits] $clock_master $net $iterms CLOCK
  puts "eco: [llength $iterms] clock pins of $net_name moved to eco_${mode}_clock$clock_splits"
}

# Split the nets over the slew limit by location
# repair_design estimates wires from placement and passed a net of 91 loads
# whose routed wire (35.9 fF) took its far loads to 354 ps (r13). Each part
# of at most 24 loads within 25 um gets a buffer at its centroid.
set slew_master [$db findMaster BUFx6f_ASAP7_75t_L]
set slew_splits 0
dict for {net_name net} $slew_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set parts [bisect_loads $loads 24 25.0]
  if {[llength $parts] < 2} {
    puts "eco: $net_name has [llength $loads] loads in one part and is left to repair_design"
    continue
  }
  foreach part $parts {
    split_loads eco_${mode}_slew[incr slew_splits] $slew_master $net $part SIGNAL
  }
  puts "eco: [llength $loads] loads of $net_name split in [llength $parts] parts"
}

if {$slew_violations > 0 || $capacitance_violations > 0} {
  unset_case_analysis $scan_ports
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis $scan_value $scan_ports
}
if {$mode eq "func" && [sta::worst_slack_cmd max] * 1e12 < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
}
if {$mode eq "func" && [sta::worst_slack_cmd min] * 1e12 < $eco_hold_margin} {
  repair_hold $eco_hold_margin
}

# Repair shift-mode hold off the tight functional paths
# The nets of those paths are held while the repair runs. An endpoint that
# then still fails gets delay cells in front of the first pin of its path
# that no tight functional path uses.
if {$mode eq "shift"} {
  set critical {}
  set channel [open $critical_file]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set critical $name 1
    }
  }
  close $channel
  set held {}
  dict for {name flag} $critical {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set inst [get_cells -of_objects $pin]
    dict set held [get_full_name $inst] $inst
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set held net:[get_full_name $net] $net
    }
  }
  puts "eco: [dict size $held] cells and nets of tight functional paths held"
  set_dont_touch [dict values $held]
  repair_hold $eco_hold_margin
  unset_dont_touch [dict values $held]

  # Add delay cells where hold still fails
  set delay_cells 0
  foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 \
      -endpoint_path_count 1] {
    set end_pin [get_property $end endpoint]
    for {set step_count 0} {$step_count < 8} {incr step_count} {
      set path [lindex [find_timing_paths -to $end_pin -path_delay min] 0]
      if {[get_property $path slack] >= $eco_hold_margin} break
      set target ""
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && ![dict exists $critical [get_full_name $pin]]} {
          set target $pin
          break
        }
      }
      if {$target eq ""} break
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_nets -of_objects $target] \
        -load_pins [list $target] -buffer_name eco_hold -net_name eco_hold_net
      incr delay_cells
    }
  }
  puts "eco: $delay_cells delay cells on shift-mode hold paths"
}

puts [format "eco: %s mode setup WNS %.1f ps, hold WNS %.1f ps after repair, new nets without parasitics" \
  $mode [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Legalize only new and resized cells
# Every other cell is locked around the legalization, so that the routed
# wires of its neighbours stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find the nets whose pins changed or moved
# A change of threshold flavour keeps every pin shape, so the wires of such
# a cell stay.
set db [ord::get_db]
set new_cells 0
set resized_cells 0
set reroute {}
set changed_rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } else {
    set old_master [lindex [dict get $cells_before $name] 0]
    set old_place [lrange [dict get $cells_before $name] 1 end]
    if {$old_master ne [$master getName]} {
      incr resized_cells
    }
    if {$old_place eq $place
        && [pin_shapes [$db findMaster $old_master]] eq [pin_shapes $master]} continue
  }
  set box [$inst getBBox]
  dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set reroute $name [$block findNet $name]
  }
}
foreach net $trunk_nets {
  dict set reroute [$net getName] $net
}
puts "eco: $new_cells new cells, $resized_cells resized cells, [dict size $reroute] nets to reroute"

# Put the old fillers back
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $changed_rows $y]} {
    foreach span [dict get $changed_rows $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored of [llength $fillers] fillers put back"

# Reroute the changed nets globally
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
check_placement

# Refill ahead of the detailed route
# The decap cells carry M1 obstructions, which the router must see.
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

# Leave the functional round's changes to the shift round's detailed route
if {$mode eq "func"} {
  puts "eco: $new_cells new cells, $resized_cells resized cells, [dict size $reroute] nets to route in the shift round"
  write_db $build/7_eco_func.odb
  puts "eco: wrote $build/7_eco_func.odb"
  exit
}

# Route in detail
# The router keeps every remaining wire, but its first pass still checks the
# whole block and can stop with DRT-1231 on a pin of a net that the repair
# did not touch. That net's wire is then destroyed, pin_access rebuilds the
# router's copy of the design from the database, and the route starts over.
set drc_report $build/7_eco_drc.rpt
set route_options {-drc_report_iter_step 5 -verbose 1}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report {*}$route_options} message]
  set messages [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $messages -> pin]} {
    error $message
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "eco: $pin has no access point and no wire to remove"
  }
  set net [$iterm getNet]
  puts "eco: no access point on $pin, [$net getName] is rerouted"
  odb::dbWire_destroy [$net getWire]
  dict set reroute [$net getName] $net
  pin_access
  set route_options {-drc_report_iter_step 5 -verbose 1 -no_pin_access}
}

# Fail on violations
set violations 0
set channel [open $drc_report]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel
puts "eco: $new_cells new cells, $resized_cells resized cells, [dict size $reroute] nets rerouted,\
  $violations violations after detailed route"
if {$violations > 0} {
  error "eco: $violations violations after detailed route, see $drc_report"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

write_db $build/7_eco.odb
puts "eco: wrote $build/7_eco.odb"
